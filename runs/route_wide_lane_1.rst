Route wide lane 1
=================

The wide-pitch lane of release 1.6 (``make PRODUCT=vperm_wide lane-gds lane-views``): the lane's
netlist and settings in a 99.306 x 62.1 um outline of 222 rows, the south-edge pin groups at the
inner corner, and the reset's split at 675 ps (constraints of the wide-pitch lane). Its final DEF
has sha1 ``62e4bd4fda3f``.

====================================  ===============  ===================
figure                                route_lane_14    route_wide_lane_1
====================================  ===============  ===================
flow's func setup at SS, placements   +17.0 ps         +5.8 ps
flow's func hold at FF, placements    +4.0 ps          +3.0 ps
cells as placed (spares apart)        21,383           21,509
hold buffers, share of cell area      4.0%             4.1%
SLVT share of cells                   10.8%            11.1%
nets at twice the spacing             434              430
global-route overflow, router marks   1,214, 0         0, 0
lane's mean clock insertion, SS       167.6 ps         185.5 ps
====================================  ===============  ===================

The wider, lower lane routes with less congestion: no gcell edge over capacity at the end of
global routing. Its clock tree is 18 ps deeper at SS and its registers' arrivals spread twice as
wide in flat timing (54 against 28 ps at SS). Sign-off (signoff_wide_lane_1) reads setup +8.6 ps
and hold +4.2 ps, under the targets of +10 and +5 ps, and passes.
