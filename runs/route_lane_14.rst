Route lane 14
=============

The lane of release 1.6, routed at 909 ps by ``make lane-gds lane-views NUM_CORES=8`` with the
crosstalk fix of xtalk_bound_3 in the global-route stage: signal nets whose pins span more than
35 um keep twice the layers' spacing (``LONG_NET_SPACING_UM``), and their drivers take the next
drive of their family (``LONG_NET_STRONG_UM``). Its final DEF has sha1 ``28d1ade82fc8``. The
wide-pitch lane (route_wide_lane_1) takes the same settings.

====================================  ===============  ===============
figure                                route_lane_13    route_lane_14
====================================  ===============  ===============
flow's func setup at SS, placements   +17.2 ps         +17.0 ps
flow's func hold at FF, placements    +4.5 ps          +4.0 ps
cells as placed (spares apart)        21,894           21,383
hold buffers, share of cell area      4.1%             4.0%
SLVT share of cells                   12.6%            10.8%
nets at twice the spacing             clock only       clock and 434
drivers one drive up                  x1 to x2: 49     x1 to x2: 38,
                                                       then 248 up
global-route overflow, router marks   8, 0             1,214, 0
====================================  ===============  ===============

The doubled spacing takes two tracks a net in the global router's count, which left 1,214
tracks over the adjusted capacity at the end of global routing, mostly on M2 and M4 among the
select logic. Detailed routing cleared them and ended with no marker. The cell count fell by 511,
because the select logic's paths met the repair margin with fewer repair buffers once their long
nets were driven harder. The lane's sign-off is signoff_lane_9.
