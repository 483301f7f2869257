Route unit 25
=============

The top of release 1.6, routed at 909 ps by ``make unit-gds NUM_CORES=8`` against the views of
route_lane_14. The top's settings are those of route_unit_24. Its final DEF has sha1
``512c4e7bfa39``, and ``runs/route_unit_25.png`` shows it.

=====================================  ===============  ===============
figure                                 route_unit_24    route_unit_25
=====================================  ===============  ===============
flow's func setup at SS, budget views  +8.5 ps          +13.0 ps
flow's func hold at FF, budget views   +5.4 ps          +9.1 ps
cells as placed (spares apart)         12,939           12,957
hold buffers, share of cell area       4.3%             4.7%
SLVT share of cells                    6.4%             9.1%
global-route overflow, router marks    0, 0             3, 0
=====================================  ===============  ===============

Global routing ended with three M7 tracks over the adjusted capacity at lane 1's inner edge, which
detailed routing cleared. The top's sign-off is signoff_unit_11 and the flat timing flat_15.
