Unit placement 1
================

This is the first placement of the top ``vperm`` around the four lanes. The lanes are hard macros
from the abstract of the first lane placement (``place_lane_1``): its LEF, with every layer up to M5
blocked, and timing views of the placed lane at SS, TT and FF, each written in a session of its own
from the lane's SDC without ``set_driving_cell``. The top reads the SS view. The top's netlist has
9,204 cells, 2,394 registers and four ``fakeregfile_64x64`` banks of the transpose buffer.

.. image:: place_unit_1.png
   :alt: placed unit

Outline
-------

From west to east the die holds a 2.016 um strip, lanes 0 and 1 (MY), a 9.96 um channel on each
side of a 68 um top region, lanes 2 and 3 (R0) and another strip, with the same strips at north and
south. The channel widths are the largest under 10 um that keep every lane on the M5 pitch, so that
the mirrored lanes' pins land on the top's tracks. The die is 416.864 x 83.412 um.

The top region is wider than its own cells need at 54% (57 um), because timing-driven placement
spends about 650 um2 on repeaters for the window and command buses that cross lanes 1 and 2 on
their way to lanes 0 and 3, and these sit in the top region and the channels.

The four banks lie along the north edge of the top region, pins towards its centre: banks 0 and 1
MY, banks 2 and 3 R0, with 6 um beside each pin side. Every north pin (``rf_*``) is placed by query
straight above the lane pin on its net, and the other 339 pins are centred on the south edge of the
top region, ``clk`` in the middle.

The grid has M1 and M2 rails, M5 straps over the top's own rows only (the strips above and below
the lanes hold the north and south pins), and M8 and M9 over the whole die, which carry the unit's
supply pins. M8 joins the lanes' M5 straps by via stacks wherever they cross.

Placement
---------

::

  [INFO MPL-0035] Macro u_lane1 placed. Bounding box (88.224um, 2.016um), (164.472um, 81.396um). Orientation MY
  [INFO MPL-0035] Macro u_lane2 placed. Bounding box (252.384um, 2.016um), (328.632um, 81.396um). Orientation R0
  [INFO FLW-0804] Swapped 2394 flops to scan flops.
  [INFO GPL-1013] Total timing-driven delta area: 645.41 (+42.72%)
  [INFO GPL-1019] Final overflow: 0.0994
  [INFO FLW-0812] Stitched 2330 flops on clk into 11 chains of at most 212.
  [INFO FLW-0812] Stitched 64 flops on axi_clk into 1 chains of at most 64.

==========================  ============
figure                      result
==========================  ============
setup WNS                   +36.8 ps
setup TNS                   0
worst functional path       +47.5 ps
hold WNS (ideal clocks)     -8.3 ps
cells (without taps)        15,170
cell area                   2,176 um2
placement faults            0
floorplan check             passed
early sign-off              partial, all 5 run passed
==========================  ============

As in the lane, the worst setup path is ``scan_en`` into the lanes (+36.8 ps to ``u_lane0``). The
worst functional paths:

======  ======  ===============================================  ====================================
slack   stages  start                                            end
======  ======  ===============================================  ====================================
47.5    5       ``u_lane3/scan_out[11]``                         ``scan_out[59]``
66.3    20      ``u_wakeup.last_q[3]``                           ``u_wakeup.done[13]``
71.4    20      ``u_wakeup.last_q[3]``                           ``u_issue.tag_count[4]``
91.7    13      ``uop_valid``                                    ``u_counters.uops[31]``
======  ======  ===============================================  ====================================

The wakeup cone from ``last_q`` (18 to 20 cells) is the deepest logic of the top. Paths between
the top and the lanes keep wide margins against the lane views, since those count only the lane's
own side: the window to lane 0 across lane 1 has +518 ps, the spill link from lane 1 to lane 2
across the top region +397 ps, and the staging slices back from lane 0 +460 ps.

The early sign-off run on the placed DEF passed the tap rule for all 15,170 cells and found no
unconstrained endpoint once the lane views were in place. Without them, the 640 endpoints fed by
the lanes (the unit's ``rf_`` outputs and the top's status and source registers) were unconstrained.

Open
----

- The lane views are from the placed lane with ideal clocks, so the lane's clock insertion is not
  yet in the top's paths.
- Hold is not repaired before the clock tree.
