Lane placement 2
================

The lane is placed again from the netlist of the committed RTL: 17,364 cells, 3,444 registers and
2,421 um2 of cells besides the two SRAMs. On the outline of ``place_lane_1`` this netlist starts at
55.1%, so the outline is derived again, and a setup repair is added between global and detailed
placement.

Outline
-------

With every register counted as its scan twin, cells and SRAMs take 3,149 um2, which at 54% need a
core of 5,831 um2. The height stays at 286 rows, which holds the unit near five to one, and widen
the core to 1,399 sites (75.55 um). The lane is now 77.706 x 79.38 um and the unit 422.696 x 83.412
um (5.07 to 1). The SRAMs, pins and grid follow the new width by query, with no change to their
scripts.

Repair
------

Without repair, the wider lane came out at +12.2 ps, on the mask-count cone, and the unit at
-65.0 ps, on ``scan_en`` into lane 0. The stock flow only repairs slew, load and fanout before the
clock tree, so ``flow/place_repair.tcl`` now runs ``repair_timing -setup`` on the globally placed
design, before the detailed placer legalizes it:

::

  [INFO RSZ-0094] Found 6 endpoints with setup violations.
  [INFO RSZ-0051] Resized 9062 instances: 3853 up, 0 up match, 1901 down, 3308 VT
  [INFO RSZ-0032] Inserted 1 hold buffers.
  [INFO DPL-0009] Utilization: 56.7%

Repair also sized down where slack allowed, so the cell area fell by 1.4%. SLVT cells are 5.2% of
the lane.

==========================  ================  ================  ================
figure                      outline 1         outline 2         outline 2, repair
==========================  ================  ================  ================
lane outline (um)           76.248 x 79.38    77.706 x 79.38    77.706 x 79.38
utilization at the start    55.1%             54.0%             54.0%
setup WNS                   +29.1 ps          +12.2 ps          +34.7 ps
setup TNS                   0                 0                 0
hold WNS (ideal clocks)     -10.4 ps          -10.0 ps          -10.1 ps
cells (without taps)        19,291            19,258            19,103
cell area (um2)             2,836             2,848             2,802
overflow                    0.0994            0.0993            0.0993
placement faults            0                 0                 0
==========================  ================  ================  ================

The floorplan check passes, and the 3,444 scan flops form 16 chains of 204 to 216.

The early sign-off run on the placed DEF passed the tap rule for all 19,103 cells, and the lock,
SDC, constrained and exception checks.

Worst paths
-----------

The worst setup paths are all functional now, and the ``scan_en`` tree follows at +55.0 ps.

======  ======  ===============================================  ====================================
slack   stages  start                                            end
======  ======  ===============================================  ====================================
34.7    24      ``u_select.command_target[2]``                   ``u_select.early_prefix[158]``
38.9    21      ``lane_number[0]``                               ``u_select.select_hit[1]``
43.9    18      ``u_select.early_ew[0]``                         ``u_select.select_hit[4]``
47.0    20      ``u_select.command_op[0]``                       ``u_select.early_prefix[144]``
======  ======  ===============================================  ====================================

The byte select's first stage (``early_prefix``, 20 to 25 cells from the command register) and its
hit stage (``select_hit``, 18 to 21 cells) hold the deepest logic of the lane. Cutting the prefix
cone is where the RTL has most to give back.

Open
----

- Hold is not repaired before the clock tree. The -10.1 ps are scan inputs straight into the first
  flop of their chain.
