Reset split wide 1
==================

The wide-pitch product laid out again on the lane with the read engine's deferred retry, with
release 1.6's settings, missed at both levels. Each run below rebuilt the wide lane and top from
the changed stage with ``make PRODUCT=vperm_wide lane-gds lane-views unit-gds NUM_CORES=8``, and
the figures are the flow's own (lane with each placement's ``lane_index`` held, top against the
lane's budget views) and the flat timing of both levels at SS.

Cause
-----

The lane's worst path is ``rst_n`` into ``u_write.commit_count``, whose registers are clocked
47 ps before the lane's mean arrival. In the first run the reset's input buffer was a BUFx2 at
global route (57.1 ps at SS with 83.6 ps of slew on the 10 fF net from the south-edge pin), sized
down there by hold repair for the reset's 15 ps hold window::

   675.0  889.4 v input external delay
    35.1  926.5 v input90/Y (BUFx2_ASAP7_75t_SL)
   ...
  1028.1         data arrival time
   -13.5         slack (VIOLATED)

Repair leaves the flow's port buffers, and the paths behind it are port paths that its setup
repair does not take on. At the top, hold repair had made the reset's input buffer a 67 ps
HB2xp67 in front of all four lanes. The top's flow also counts the unit's port delays from the
mean arrival of its own registers and the lanes' clock pins (434.2 ps at SS), while the flat
timing counts from that of every register of the unit, most of them in the lanes (386.8 ps). An output
that the flow read +40.3 ps clear stood at -7.1 ps in flat timing, behind three delay cells.

Runs
----

========================================  ============  ============  =============  ==============
change                                    lane setup,   top against   flat setup at  reset into the
                                          hold (ps)     budget views  SS (ps)        lanes, flat
========================================  ============  ============  =============  ==============
release 1.6's settings                    -13.5, +3.0   -74.3         not run        not run
lane's reset input buffer BUFx6f, kept    -7.7, +3.8    not run       not run        not run
from repair
setup repair again after hold repair      -5.2, +3.9    -24.0         +6.8           +14.3
split moved to 660 ps                     +13.8, +2.2   -51.4         -5.5           -3.9
top's reset input buffer BUFx6f, kept     +13.8, +2.2   -25.4         -7.1           +39.8
output ports trimmed to 60 ps (final)     +13.8, +2.2   -25.4         +13.7          +39.8
========================================  ============  ============  =============  ==============

On the third run the top reached the lanes' reset pins by 650.5 ps at most, on the fourth by
672.8 ps, behind the delay cell at its input. The lane's DEFs were c6ee103071a1, be530c7ef704, 9ebb67ce7361 and a82c7b0ea793 (the last three
rows), the top's fc07928023e8, 8ab917e49d8c, 494ec7d63864, 6dec9753dce0 and 1417df5729dc.

Fix
---

- ``STRONG_PORT_BUFFERS`` (``rst_n`` at both wide levels) gives the input buffer
  ``STRONG_PORT_BUFFER_CELL`` (BUFx6f SLVT) at the start of the global-route stage and keeps it
  from repair, so that hold is padded on the branches that need it (grt_repair.tcl).
- ``SETUP_AFTER_HOLD`` runs the placements' setup repair again after the wide lane's hold repair.
- The split of the reset moves from 675 to 660 ps, because the top reached the lanes by 650.5 ps
  on the third run's layout while the lane stayed 5.2 ps short. The lane keeps 13.8 ps and
  the top 9.5 ps of that run's margin. The lane port-budget check takes the product's own reset
  budget from its SDC (``--reset-sdc``), where it had held the wide lane to 650 ps.
- ``TRIM_PORT_SETUP_MARGIN`` (60 ps at the wide top) trims the output ports to that margin on the
  routed wires, to cover the 47 ps between the two mean arrivals (route_trim.tcl).

The current product's levels, which take none of the new variables, rebuilt to the same DEFs
(d71e1654d68a, 5a5988db01bc) after each flow change.

Left open
---------

- The wide lane's hold is +2.2 ps at FF in the flow, on a status output against its least delay.
- The wide top's hold-buffer share is 6.1% with its 42 single-end pads (route_wide_2).
- Flat hold at SS is +0.2 ps on a scan hop inside the top (flat_wide_2).
- The two mean arrivals are bridged by a margin, not made equal in the flow.
