Route lane 12
=============

The lane of release 1.4's base layers, built by ``make lane-gds lane-views NUM_CORES=8`` from
commit 9689f8d's sources and settings: SERIAL in the RTL, the SRAM clock gates, the dont-use list in
every session that sizes or adds cells (sub_x1_2), the repairs with each placement's ``lane_index``
held and the test ports at 0 (lane_margin_2), the SRAM clock lead of 20 ps, and the route trim of
setup on the routed wires. Its final DEF has sha1 ``4c7e85cfbe41``.

====================================  ===============  ===============
figure                                route_lane_9     route_lane_12
====================================  ===============  ===============
flow's setup at SS, hold at FF        +12.1, +4.9 ps   +18.9, +6.0 ps
cells as placed (spares apart)        21,386           21,369
hold buffers, share of cell area      6.3%             4.2%
SLVT share of cells                   4.3%             6.6%
listed (dont-use) cells               4,563            0
global-route overflow, router marks   1 edge, 0        0, 0
====================================  ===============  ===============

The route trim moved two cells one flavour faster (``hold4013`` to HB2xp67 LVT and ``hold4189``
to HB3xp67 SLVT, both with lane_index held at 0) and 34 hold buffers to LVT. The staging and
queue SRAMs' gates hang on leaf nets (``clknet_leaf_1_clk``, ``clknet_leaf_7_clk``), 22.8 and
13.8 ps from their targets. Global routing ends with no gcell over capacity; the tightest area is
107% of what detailed routing can fill, and detailed routing ends with no marker.

Flat timing of this lane in the top of route_unit_23 (flat_13): setup at SS in the four placements
+37.9, +44.6, +44.6 and +37.9 ps, hold at FF +10.9 ps. The lane's own sign-off checks slack and
electrical (``--only slack,electrical``) gave setup +28.2 ps and hold +5.2 ps. The whole sign-off
of this lane is in the release record.
