Unit placement 3
================

The top is placed again, unchanged in flow and netlist, around the lane of ``place_lane_3`` and with
that lane's views.

.. image:: place_unit_3.png
   :alt: placed unit

::

  [INFO GPL-1013] Total timing-driven delta area: 701.52 (+46.53%)
  [INFO GPL-1019] Final overflow: 0.0996
  [INFO RSZ-0051] Resized 7446 instances: 3422 up, 0 up match, 2529 down, 1495 VT
  [INFO DPL-0009] Utilization: 80.3%

==========================  ================  ================
figure                      place_unit_2      this run
==========================  ================  ================
setup WNS                   +52.0 ps          +69.9 ps
worst functional path       +72.3 ps          +69.9 ps
setup TNS                   0                 0
hold WNS (ideal clocks)     -10.1 ps          -9.6 ps
cells (without taps)        15,308            15,596
cell area (um2)             2,195             2,166
SLVT share                  3.0%              3.4%
placement faults            0                 0
==========================  ================  ================

The floorplan check passes. The ``scan_en`` and ``test_mode`` paths into the lanes keep +77 ps or
more, and the worst paths are functional, all in the compress planning cone:

======  ======  ===============================================  ====================================
slack   stages  start                                            end
======  ======  ===============================================  ====================================
69.9    17      ``u_plan.row_count_q[31]``                       ``u_plan.plan_total[7]``
80.4    19      ``u_plan.row_count_q[12]``                       ``u_plan.plan_beat[23]``
81.9    3       ``rst_n``                                        ``u_lane3/rst_n``
======  ======  ===============================================  ====================================
