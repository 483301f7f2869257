Route unit 23
=============

The top of release 1.4's base layers on route_lane_12, built by ``make unit-gds NUM_CORES=8``:
SERIAL from the RTL, the four transpose banks' clock gates on their own H-tree branch ahead of the
registers that feed them (hold_buffers_1), the window registers' gates on a branch padded at FF
(hold_buffers_2), the router's crosstalk cures off (top_cells_6), the dont-use list everywhere
(sub_x1_2), the spare group on ``axi_clk`` (spares_2) and the route trim against the lane's budget
views. Its final DEF has sha1 ``1a48f2d9a909``.

====================================  ===============  ===============
figure                                route_unit_18    route_unit_23
====================================  ===============  ===============
flow's setup at SS (budget views)     -18.4 ps         -10.6 ps
flow's hold at FF (budget views)      +0.2 ps          -3.8 ps
cells as placed (spares apart)        18,213           12,772
repair buffers                        5,468            1,230
hold buffers                          2,234, 7.5%      1,084, 4.4%
hold buffers on the banks' wdata      1,104            140
SLVT share of cells                   8.4%             8.7%
listed (dont-use) cells               4,488            0
global-route overflow, router marks   1 edge, 0        0, 0
====================================  ===============  ===============

The flow's own figures read the lane through its budget views, which hold the top to its side of
each port budget; the route trim moved 124 cells one flavour faster on the paths that missed them,
which brought lane 2's register-file inputs back within their 400 ps. Its remaining misses are
against those views alone.

Own checks on this top and route_lane_12: flat timing (flat_13) setup +9.6 ps at SS
(``u_plan.row_count_q[2]`` to ``u_plan.plan_cross[7]``) and hold +10.9 ps at FF, insertion
406.1 ps and skew 89.9 ps at SS (61.4 ps at FF), tap spread 0.8 ps, ``axi_clk`` sinks 17.1 ps from
the top's ``clk`` sinks, clock targets 16 of 16, lane port budgets 32 of 32, the lane in its
placements 32 of 32, spare integrity and coverage, and no listed cell. Repair buffers by bus:
277 on the source buses, 267 on the status buses, 65 on the spill links and 60 on the window buses.
