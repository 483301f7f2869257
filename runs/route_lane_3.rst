Lane route 3
============

This run rebuilds the lane from its floorplan to the GDS and its views with the second set of M5
straps over the SRAMs (``lane_ir_1``), with ``make lane-gds lane-views NUM_CORES=8``. The RTL and
the netlist are those of ``route_lane_2``.

.. image:: route_lane_3.png
   :alt: routed lane, M4 and M5

The extra straps stand half a pitch from the others, from 2.7 um west of the SRAMs to 5.4 um east
of them: the lane has 20 M5 straps of each net, against 14. Global routing ended with 13 tracks
over the adjusted capacity on 12 gcell edges, none short of tracks, and detailed routing with no
marker.

==============================  ================  ================
figure                          route_lane_2      route_lane_3
==============================  ================  ================
setup WNS at SS (flow)          +22.0 ps          +20.0 ps
hold WNS at FF (flow)           +7.4 ps           +3.9 ps
setup slack (sign-off)          +33.7 ps          +36.6 ps
hold slack (sign-off)           +9.5 ps           +9.0 ps
router markers                  0                 0
cells (without taps and fill)   20,938            21,095
cell area (um2)                 2,973.6           2,988.4
power (sign-off)                18.20 mW          18.28 mW
static drop, fed at landings    1.29% (VDD)       0.48%
==============================  ================  ================

The flow's worst hold at FF is ``test_mode`` into the queue SRAM, which sign-off holds by case
analysis in both modes; its worst register path has +9.2 ps. Sign-off's worst hold is +9.0 ps at
FF, inside the select stage on its scan path.

Sign-off
--------

The whole run (``signoff run signoff/vperm_lane.toml --record -j 6``, run signoff_lane_2, 20
minutes) gives SIGNOFF PASS with 27 checks passed; ``signoff_lane_2.txt`` has its lines. The drop is
fed at the 580 VDD and 560 VSS points where the top's stacks of ``route_unit_8`` land; the top of
``route_unit_9`` lands on the same points. The run renewed the lane's rows of ``runs/signoff.csv``.
