Route lane 13
=============

The lane of release 1.5, routed at 909 ps by ``make lane-gds lane-views NUM_CORES=8`` from
synthesis at 909 ps, with the lane budgets of speed_909_2, the clock nets at twice the layers'
spacing, x1 drivers of long nets taken to x2, and the route trim's setup step on output ports too.
Its final DEF has sha1 ``afc877191f74`` (run 16 of speed_909_2, rebuilt byte for byte as run 20).

====================================  ===============  ===============
figure                                route_lane_12    route_lane_13
====================================  ===============  ===============
clock period                          1000 ps          909 ps
flow's func setup at SS, placements   +18.9 ps         +17.2 ps
flow's func hold at FF, placements    +6.0 ps          +4.5 ps
cells as placed (spares apart)        21,369           21,894
hold buffers                          1,647, 4.2%      1,653, 4.1%
repair buffers                        not counted      1,754
SLVT share of cells                   6.6%             12.6%
listed (dont-use) cells               0                0
global-route overflow, router marks   0, 0             0, 0
====================================  ===============  ===============

The lane's tree builder drove the upper levels through an INVx8 and a CKINVDCx10 pair this time,
which the spare checks and the flow's clock leaves now follow (spares_3). Global routing ended with
8 gcell edges over their adjusted capacity, each with free tracks, and detailed routing with no
marker. The route trim moved 10 cells one flavour faster.

The flow's func figures hold each placement's ``lane_index`` and the test ports as sign-off's func
mode does. The lane's sign-off (signoff_lane_8) reads setup +16.2 ps and hold +9.1 ps, on
``spill_outer_tx_mask`` outputs and the reset. The SLVT share rose from 6.6% to 12.6%, since the
repairs and the trim work to a cycle 91 ps shorter; 32% is allowed.
