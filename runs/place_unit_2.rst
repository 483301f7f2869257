Unit placement 2
================

The top is placed again from the netlist of the committed RTL (9,147 cells, 2,394 registers)
around the wider lane of ``place_lane_2``, with its views rewritten from that placement. The unit's
outline follows from the lane's by the settings of ``flow/vperm/config.mk``: 422.696 x 83.412 um.
The channels come out at 9.942 um, since the mirrored lanes are moved onto the M5 tracks, and the
west strip at 2.046 um.

Without repair the top missed by -65.0 ps, on ``scan_en`` from its south pin to lane 0, whose own
``scan_en`` tree counts as 270 ps of setup in the lane's view. The setup repair that now runs
between global and detailed placement (``place_lane_2``) rebuilds that branch, and the pin reaches
lane 0 through four buffers in 133 ps:

::

  [INFO GPL-1013] Total timing-driven delta area: 690.51 (+45.80%)
  [INFO RSZ-0051] Resized 6670 instances: 3275 up, 0 up match, 2491 down, 904 VT
  [INFO DPL-0009] Utilization: 80.4%

==========================  ================  ================
figure                      no repair         repair
==========================  ================  ================
setup WNS                   -65.0 ps          +52.0 ps
setup TNS                   -65.0 ps          0
worst functional path       +36.6 ps          +72.3 ps
hold WNS (ideal clocks)     -9.7 ps           -10.1 ps
cells (without taps)        14,811            15,308
cell area (um2)             2,190             2,195
overflow                    0.0999            0.0987
placement faults            0                 0
==========================  ================  ================

The floorplan check passes, including the north pins straight above the lane pins and the lanes'
orientations. SLVT cells are 3.0% of the top.

The early sign-off run on the placed DEF passed the tap rule for all 15,308 cells, and the lock,
SDC, constrained and exception checks.

Worst paths
-----------

The worst setup path is still ``scan_en`` into the lanes (+52.0 ps to ``u_lane3``). Sign-off holds
``scan_en`` at 0 in the functional mode. The worst functional paths:

======  ======  ===============================================  ====================================
slack   stages  start                                            end
======  ======  ===============================================  ====================================
72.3    17      ``u_plan.row_count_q[3]``                        ``u_plan.plan_beat[23]``
74.0    3       ``rst_n``                                        ``u_lane3/rst_n``
84.1    17      ``u_plan.row_count_q[7]``                        ``u_plan.plan_total[7]``
94.5    12      ``uop_valid``                                    ``u_counters.uops[31]``
======  ======  ===============================================  ====================================

The compress planning cone (``row_count_q`` to ``plan_beat``, ``plan_total`` and ``plan_cross``,
15 to 17 cells) is the deepest logic of the top.

Open
----

- The lane views come from the placed lane with ideal clocks, so the lane's clock insertion and the
  top's H-tree arms are not yet in the paths between the levels.
- Hold is not repaired before the clock tree.
