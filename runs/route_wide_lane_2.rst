Route wide lane 2
=================

The wide-pitch lane of release 1.7 (``make PRODUCT=vperm_wide lane-gds lane-views``), from the RTL
with the read engine's deferred retry. Beyond route_wide_lane_1's settings its reset input buffer
is a BUFx6f kept from repair, the placements' setup repair runs again after the hold repair, and
the reset's split is at 660 ps (reset_split_wide_1). Its final DEF has sha1 ``a82c7b0ea793``.

====================================  ===================  ===================
figure                                route_wide_lane_1    route_wide_lane_2
====================================  ===================  ===================
reset budget (largest input delay)    675 ps               660 ps
flow's func setup at SS, placements   +5.8 ps              +13.8 ps
flow's func hold at FF, placements    +3.0 ps              +2.2 ps
cells as placed (spares apart)        21,509               22,560
hold buffers, share of cell area      4.1%                 3.8%
single-end hold pads                  none                 none
SLVT share of cells                   11.1%                16.2%
lane's mean clock arrival, SS and FF  185.5 ps, not kept   187.2, 104.3 ps
router marks                          0                    0
====================================  ===================  ===================

The worst setup is the reset into the commit counter, whose registers are clocked 47 ps before
the mean arrival. The worst hold, +2.2 ps at FF, is ``stat_mask_count[31]``'s output against its
least delay of -40 ps. The lane holds 1,051 more cells than route_wide_lane_1 and 5.1 points more
SLVT. The first layout of this RTL with route_wide_lane_1's settings held 21,577 cells, so most
of the rise comes with the changes of reset_split_wide_1. The global router's last pass left 2 tracks
over the adjusted capacity, which detailed routing cleared. Sign-off is signoff_wide_lane_2.
