Unit route 8
============

This run rebuilds the top from its floorplan with the M5-to-M8 stacks limited to two rows of cuts
(``make unit-gds unit``, ``NUM_CORES=8``), on the views of ``route_lane_3``. The rest is as in
``route_unit_7``: rows over the lanes four sites short of their neighbours, the strip's own
supply, M8 0.48 um wide every 2.7 um for each net and M9 3.2 um wide.

Global routing ended with 626 tracks over the adjusted capacity on 576 gcell edges, all with free
tracks, and detailed routing with no marker in 4 min 52 s for the whole rebuild. The flow's report
gives +18.3 ps of setup at SS (on ``scan_en``) and +11.6 ps of hold at FF.

Sign-off ran ir, slack, electrical, clocks and routing on it (``--only
ir,slack,electrical,clocks,routing -j 6``, run vperm_u8)::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  routing      6 of 6 items passed
  FAIL  ir           1 of 2 items passed
          fail drop/VDD: 2.1747 % (at most 2), 15.2 mV at u_tbuf.u_bank2.u_macro (221.521, 68.784)

VSS read 1.92% at bank 1. Setup is +29.2 ps at SS and hold +11.0 ps at FF. The row pieces that had
lost their vias are fed again: the worst point is now an SRAM, not a row. With two rows of cuts,
each stack from M5 to M8 is worth a third of one of v3's, which put 3.7 mV back at bank 2.

The drop check draws an SRAM's whole current (5.5 mW) at its centre. With the column's M5 straps
every 2.7 um, the nearest strap of a net could stand up to 1.35 um from the centre, along a 0.096 um
M4 pin of the SRAM. ``flow/vperm/pdn.tcl`` now lays three pairs of M5 straps over each SRAM in
its macro grid, 2.7 um apart with the middle pair on the centre, with their own stacks to M8
(``route_unit_9``).

With the grid of this run, the lane's drop, fed at the top's 580 VDD and 560 VSS landings, is
0.48% on each rail (``signoff run signoff/vperm_lane.toml --only ir``, run vperm_lane_ir2).
