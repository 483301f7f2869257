Route wide lane 4
=================

The wide-pitch lane of release 1.9, routed at 909 ps by ``make PRODUCT=vperm_wide lane-gds
lane-views NUM_CORES=8`` with the lane's settings of route_lane_17. Its final DEF has sha1
``108dc62d3fb1``; three rebuilds, after flow changes that leave the lane's steps as they were, gave
the same sha1.

The padding of scan hops whose own net and whose registers' clock nets run long (route_lane_17)
takes the wide lane too, so that the crosstalk bound's hold is kept in the wide-pitch product as
well.

====================================  ==================  ==================
figure                                route_wide_lane_3   route_wide_lane_4
====================================  ==================  ==================
flow's func setup at SS, placements   +16.0 ps            +18.0 ps
flow's func hold at FF, placements    +8.8 ps             +6.2 ps
cells as placed (spares apart)        21,809              21,817
hold buffers, share of cell area      3.8%                3.8%
single-end hold pads                  104 (7.6 um2)       112 (8.2 um2)
SLVT share of cells                   12.5%               12.5%
lane's mean clock arrival, SS and FF  186.2, 105.7 ps     186.2, 105.6 ps
router marks                          0                   0
====================================  ==================  ==================

The lane keeps 183 cells under the 22,000 allowed. The flow's hold at FF fell from +8.8 to +6.2 ps
on the lane alone; sign-off and the flat timing judge it in the unit. The global router's last pass left 26 tracks
over the adjusted capacity on 23 gcell edges, which detailed routing cleared. The lane's sign-off is
signoff_wide_lane_4.
