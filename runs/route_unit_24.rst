Route unit 24
=============

The top of release 1.5 on route_lane_13, routed at 909 ps by ``make unit-gds NUM_CORES=8``: the
func figures of its flow hold the test ports at 0, its repairs keep 25 ps of setup in hand, a
register input left short of hold gets a buffer of its own, scan inputs are padded for 15 ps more
hold, the route trim moves cells one flavour faster or slower where setup or hold is short, the
window branch stays within 20 ps of the lanes at SS, and the clock and status nets route at twice
the spacing. Its final DEF has sha1 ``be86165052af``.

====================================  ===============  ===============
figure                                route_unit_23    route_unit_24
====================================  ===============  ===============
clock period                          1000 ps          909 ps
flow's setup at SS (budget views)     -10.6 ps         +8.5 ps
flow's hold at FF (budget views)      -3.8 ps          +5.4 ps
flow's setup and hold at SS against   not read         +35.6, +19.1 ps
the hold budgets (slowhold)
cells as placed (spares apart)        12,772           12,939
repair buffers                        1,230            1,311
hold buffers                          1,084, 4.4%      1,061, 4.3%
SLVT share of cells                   8.7%             6.4%
listed (dont-use) cells               0                0
global-route overflow, router marks   0, 0             0, 0
====================================  ===============  ===============

Both columns are the flow's own final report against the lane's budget views; route_unit_24's
are its func figures, with ``scan_en`` and ``test_mode`` at 0 as sign-off's func mode has them.
Left free, as the stock figures of the same report read them, the test ports give -32.8 ps on
``test_mode`` into the lanes' views, a path that no mode times. The route trim moved 261 cells one
flavour faster and none slower. 303 x1 drivers of nets spanning over 30 um took x2 at global
route, and 240 status nets route at twice the spacing.

runs/runs.csv lists the func figures of both route runs from here on.

Clock at the taps (the tap report, one corner a session): the lanes' taps spread 0.9 ps at SS and
0.8 ps at FF; the top's ``axi_clk`` sinks lie 14.1 ps from its own ``clk`` sinks at SS and 1.8 ps
at FF. Flat timing and the other own checks are in flat_14 and xtalk_bound_2; the top's sign-off
in signoff_unit_10.
