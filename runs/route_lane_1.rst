Lane route 1
============

This is the first run of ``vperm_lane`` past placement, on the placement of ``place_lane_3``. The
new stages are the clock tree, setup and hold repair at SS and FF together, global and detailed
routing on M2 to M5, fill cells, extraction, the GDS and the lane's views. Every stage is a make
target of its own (``lane-cts``, ``lane-grt``, ``lane-route``, ``lane-gds``, ``lane-views``) and
is redone only when its settings or hooks change. The whole run takes about three minutes.

Clock tree
----------

The tree starts at the south-edge ``clk`` pin, and its wires are estimated on M5 rather than with
the platform's 51 ohm/um. The constraints are read again once the tree is built, so that the port
delays count from the registers' mean arrival, and the repair then runs with a 10 ps hold margin.

The first build hung the SRAMs' clock pins straight on the nearest leaf net after the tree. Each pin loads
25 fF, as much as a whole leaf of registers, so the SRAMs were clocked 100 ps after the registers
(285 ps against 181 ps) and hold repair put in 2,161 buffers. Each SRAM now gets a buffer of its
own, of the leaf drivers' size and driven from the net above the nearest leaf, and the tree stays
as built:

::

  [INFO CTS-0901]  Latency 203.7 - 219.3 ps, skew 15.6 ps, largest slew at a register 44.9 ps, wire 5230 um
  [INFO RSZ-0032] Inserted 1475 hold buffers.
  [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 0 edges short of tracks.
  [INFO RSZ-0032] Inserted 248 hold buffers.
  [INFO DRT-0199]   Number of violations = 0.

Global routing uses 35% of the tracks on M2 to M5, and detailed routing ends clean after five
passes.

==========================  ================  ================  ================
figure                      placed            after the tree    routed
==========================  ================  ================  ================
setup WNS at SS             +50.2 ps          +11.1 ps          +22.7 ps
setup WNS at FF                               +121.0 ps         +143.0 ps
hold WNS at SS              -7.9 ps           +22.7 ps          +26.6 ps
hold WNS at FF                                +9.9 ps           +1.3 ps
cells (without taps)        18,993            20,584            20,835
cell area (um2)             2,789.6           2,938.9           2,964.2
router markers                                                  0
==========================  ================  ================  ================

The placed column has ideal clocks. After the tree, and for hold at FF after routing, the worst
paths run from ``test_mode`` into the SRAMs' enables, which sign-off holds at 0.

Sign-off
--------

Sign-off passed timing (setup +32.0 ps, hold +8.6 ps), clocks, routing, DRC and LVS, but failed
four checks on the scan outputs:

- ``structure``: ``scan_out[0]`` had two drivers.
- ``equiv`` and ``rtl``: ``u_mask.stat_mask_count[29]`` and ``u_select.early_prefix[54]`` had
  another next state, and so did the output ``stat_mask_count[29]``.
- ``power`` and ``ir``: the workload failed on the final netlist.
- ``electrical``: 13 scan outputs had no port buffer.

The cause is in the scan stitch. The RTL ties ``scan_out`` low, and synthesis shares that tie net
with constant register inputs. The stitch moved each port to its chain's last flop but left the tie
net under the port's name, so a netlist read back from the DEF joins the two. The flow's own netlist
was sound: the equivalence check proves ``6_final.v`` equal to the RTL. The flow had also buffered
the ports before the stitch, while the scan outputs were still constant, so they got no buffer.
``route_lane_2`` mends both in the stitch.

``gatesim`` failed on the synthesized netlist as much as on the routed one, and ``mutants`` on the
RTL, so neither was a matter of the layout. In ``gatesim`` the checks judged the random start
before the first reset, and in ``mutants`` the run without mutants stopped on the bench's watchdog.
Both pass on the later bench and RTL (``route_lane_2``).
``record`` failed because ``runs/signoff.csv`` had no row for the lane yet.
