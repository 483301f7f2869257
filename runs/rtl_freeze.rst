RTL freeze
==========

The RTL of both levels is frozen at commit ``4c546e7``, the last commit that
changed ``rtl/``. That commit only moved the start of the assertions to after
both resets have acted. Every layout, sign-off run and own check in ``runs/``
after ``48a793a`` was built from this RTL. From here on, an RTL change needs a
reason from a report, a review or a failing test, named in its commit
message.

No run before the freeze called for an RTL change. The lane passes every
check of the sign-off command (signoff_lane_1). The top's misses are in the
layout and its configuration, not in the logic: port buffers, static drop and
two DRC rules of the grid (signoff_unit_1 to signoff_unit_3).

Coverage at freeze
------------------

The bars are 90% of lines and 90% of branches at each level. The figures come
from the sign-off command's coverage check: runs signoff_lane_1 (lane) and
signoff_unit_1 (unit). From the freeze on, CI runs this check at both levels
in its function steps (``scripts/ci.sh``).

==========  ======  ========  ======================
level       lines   branches  mutants caught
==========  ======  ========  ======================
vperm_lane  100%    97.8%     96.7%
vperm       100%    99.1%     90.0% (100% control)
==========  ======  ========  ======================

No line or branch is excluded. The same three branches are uncovered at
both levels: the implied ``else`` (hold) of the registers in
``rtl/vperm_lane_mask.sv`` line 133, ``rtl/vperm_lane_result.sv`` line 78 and
``rtl/vperm_lane_staging.sv`` line 130. Each of these registers sits behind
its own clock gate, whose enable is the same condition as the ``if``. In
functional mode the gated clock has an edge only when that condition holds,
so the hold branch runs only when ``scan_en`` opens the gate, which the bench
does not do. The three surviving unit mutants are unobservable at the ports;
The verification plan gives the reason for each.

Outline for the limits
----------------------

The outline comes from the first synthesized areas at 54% partition
utilization. The integration notes (section Outline) give the derivation.
The sign-off command measured these figures on the routed layouts
(signoff_lane_1, signoff_unit_1).

================  ====================  =============  ==============
level             die (width x height)  die area       core area
================  ====================  =============  ==============
vperm_lane        77.706 x 79.38 um     6,168.3 um2    5,833.7 um2
vperm (the unit)  422.696 x 83.412 um   35,257.9 um2   34,884.3 um2
================  ====================  =============  ==============

The lane's starting utilization is 54.0% of its core (place_4). The channels
between lanes 0 and 1, and between lanes 2 and 3, are 9.94 um wide.

Changes after the freeze
------------------------

- ``rtl/vperm_lane_write.sv``, the assertion ``committed slot not written six
  cycles after its offer``: its antecedent now also asks for ``rst_q`` at the
  checked edge. ``make sim`` failed ``reset_core`` on it (mutants_2,
  mutants_3), because the project's simulator evaluates ``disable iff`` with
  the values after the edge where ``rst_q`` rises, and Verilator with those
  before it, so a write cut by a one-cycle reset counted as a miss. Synthesis
  ignores the assertion, and the lane's synthesized netlist is byte-identical
  with and without the change (sha1 ``b33ea65d4835``). ``make sim`` then
  passes all 10 runs, the sign-off command's design and bench checks pass 14
  of 14 each, and with one write dropped from a copy the assertion still fires.
