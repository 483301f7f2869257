Lane placement 1
================

This is the first full placement of ``vperm_lane``. It sets the lane's outline and runs the
floorplan, grid, pin placement, scan swap and stitching, global placement, repair and detailed
placement on the synthesized netlist: 16,921 cells, 3,370 registers, 2,374 um2 of cells and two
``fakeregfile_64x64`` SRAMs of 234 um2 each.

.. image:: place_lane_1.png
   :alt: placed lane

Outline
-------

The lane is sized for 54% utilization at the start, counting the SRAMs and counting each register as
the scan flop that replaces it after the floorplan (SDFHx1 is 0.073 um2 larger than DFFHQNx1). That
is 3,088 um2, so the core needs 5,719 um2. The height follows from the unit, which is about five to
one: four lanes, 9.96 um channels, 2.016 um strips at the die edges and a 68 um top region. A core
of 286 rows (77.22 um) by 1,372 sites (74.09 um) gives 5,721 um2, and with a 1.08 um margin the lane
is 76.248 x 79.38 um. The unit is then 416.864 x 83.412 um, 5.0 to 1.

The floorplan tool reports 49.7%, because it counts the netlist before the swap.

==========================  ======================  ================
figure                      plan estimate           this run
==========================  ======================  ================
lane outline (um)           78 x 80                 76.248 x 79.38
cells and SRAMs (um2)       3,350 (at 54%)          3,088 with scan
utilization at the start    54%                     54.0%
unit outline (um)           420 x 84                416.864 x 83.412
==========================  ======================  ================

Both SRAMs sit back to back on the north edge, their tops on the core edge: the staging SRAM R0 with
its pins facing the west half, the queue SRAM MY with its pins facing the east half. The read ports
(``rf_rd_*``) are placed on M5 west of the staging SRAM's pin side and the write ports east of the
queue SRAM's, between the M5 straps. The west edge holds 633 pins on M4, the east edge the outer
spill link, and ``clk`` is in the middle of the south edge.

Placement
---------

::

  [INFO FLW-0804] Swapped 3370 flops to scan flops.
  [INFO TAP-0005] Inserted 378 tapcells.
  [INFO GPL-1013] Total timing-driven delta area: 77.49 (+2.87%)
  [INFO GPL-1019] Final overflow: 0.0995
  [INFO FLW-0812] Stitched 3370 flops on clk into 16 chains of at most 211.
  [INFO RSZ-0038] Inserted 8 buffers in 8 nets.
  [INFO DPL-0009] Utilization: 57.4%

Timing is at SS with ideal clocks, 30 ps of setup uncertainty, 5% OCV and the SDC's own derate on
the SRAMs, with ``scan_en`` and ``test_mode`` free, as the flow reads them.

==========================  ============
figure                      result
==========================  ============
setup WNS                   +33.1 ps
setup TNS                   0
worst functional path       +45.9 ps
hold WNS (ideal clocks)     -8.6 ps
cells (without taps)        18,767
cell area                   2,782 um2
placement faults            0
floorplan check             passed
early sign-off              partial, all 5 run passed
==========================  ============

The worst setup paths run from the ``scan_en`` pin through its buffer tree to the SE pins of the
window register (7 buffers). Sign-off holds ``scan_en`` at 0, so the functional paths are listed
apart:

======  ======  ===============================================  ====================================
slack   stages  start                                            end
======  ======  ===============================================  ====================================
45.9    1       ``u_staging.src_data[49]``                       ``src_data[49]``
63.7    17      ``u_select.early_prefix[130]``                   ``u_select.select_hit[2]``
75.2    16      ``u_mask.spill_inner_tx_mask[40]``               ``u_mask.stat_mask_count[34]``
79.3    18      ``u_select.early_prefix[30]``                    ``u_select.select_hit[3]``
92.7    4       ``rst_n``                                        ``u_write.rf_wr_en``
114.8   20      ``lane_index[0]``                                ``u_select.select_hit[2]``
======  ======  ===============================================  ====================================

The select-hit and mask-count cones are the deepest logic in the lane (16 to 24 cells). Note that
``rst_n`` also feeds the write enable and the commit logic directly, besides the reset register.

The early sign-off run on the placed DEF (``signoff run signoff/vperm_lane.toml --early``) passed
the tap rule for all 18,767 cells, and the lock, SDC, constrained and exception checks.

Open
----

- Hold is not repaired before the clock tree. The -8.6 ps are scan inputs straight into the first
  flop of their chain.
- The netlist is from RTL still in progress. A change of more than 1.5 points of utilization at the
  start fails the floorplan check, and the outline is then derived again.
