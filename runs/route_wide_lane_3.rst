Route wide lane 3
=================

The wide-pitch lane of release 1.8 (``make PRODUCT=vperm_wide lane-gds lane-views NUM_CORES=8``),
from the RTL whose read engine asks again for a refused word in flight. It takes the lane's flow
(route_lane_16) and the lane's constraints, its reset budget among them. Its final DEF has sha1
``df0525a58410``; rebuilds after flow changes that leave the lane's steps as they were gave the same
sha1.

Runs
----

Figures are the flow's own, with each placement's ``lane_index`` held; cells are counted as placed,
spares apart.

=========================================================  ==========  ========  =======
run                                                        func setup  func      cells
                                                           at SS       hold at
                                                                       FF
=========================================================  ==========  ========  =======
new RTL, route_wide_lane_2's settings (reset at 660 ps)    +7.7 ps     +4.5 ps   21,425
outputs padded for 10 ps more hold, reset still at 660 ps  +2.2 ps     +7.8 ps   21,435
the lane's reset budget of 650 ps                          +22.4 ps    +4.4 ps   21,719
single-end pads under 15 ps                                +20.3 ps    +6.0 ps   21,826
no setup repair after hold, scan hops across long clock    +25.5 ps    +5.4 ps   21,909
nets padded to 20 ps (not kept)
no scan-hop padding (final)                                +16.0 ps    +8.8 ps   21,809
=========================================================  ==========  ========  =======

On the first run sign-off read +5.9 ps of setup at SS, on the reset into the commit counter, and
+4.0 ps of hold at FF, on ``stat_mask_count[10]`` against its least output delay, both short of the
project's +10 and +5 ps. In release 1.7 the wide product's reset was split at 660 ps because the
top reached the lanes by 650.5 ps on one layout, while on the final layout the flat timing gave the
reset +39.8 ps into the lanes (flat_wide_2). The lane now takes the lane's 650 ps: on this layout
the reset reaches the lanes' registers with +29.5 ps to spare at SS
(flat_wide_3). The setup repair after hold, which release 1.7 added for the reset at 660 ps, is
dropped. The second run kept the 660 ps by mistake: the build took the stage's old constraints,
because the new list of constraint files was older than the stage's copy, and a clean build
would not; it is listed for its figures only. The fourth run's scan-hop padding was dropped, as
in route_lane_16.

Final layout
------------

====================================  ===================  ===================
figure                                route_wide_lane_2    route_wide_lane_3
====================================  ===================  ===================
reset budget (largest input delay)    660 ps               650 ps
flow's func setup at SS, placements   +13.8 ps             +16.0 ps
flow's func hold at FF, placements    +2.2 ps              +8.8 ps
cells as placed (spares apart)        22,560               21,809
hold buffers, share of cell area      3.8%                 3.8%
single-end hold pads                  none                 104 (7.6 um2)
SLVT share of cells                   16.2%                12.5%
lane's mean clock arrival, SS and FF  187.2, 104.3 ps      186.2, 105.7 ps
router marks                          0                    0
====================================  ===================  ===================

The lane holds 751 fewer cells than route_wide_lane_2 and is within the 22,000 that the 1.1 GHz
grade allows a lane. The global router's last pass left 4 tracks over the adjusted capacity on 4
gcell edges, which detailed routing cleared. Sign-off is signoff_wide_lane_3.
