Route wide 1
============

The wide-pitch top of release 1.6 (``make PRODUCT=vperm_wide unit-gds``) against the views of
route_wide_lane_1: a 533.096 x 66.132 um die, a 92 um top region and a lane pitch of 109.248 um.
Beyond the current top's settings it keeps the reset trunk free of hold padding, routes the reset
nets at twice the spacing, and hangs the window's west and east gates on branches off the H-tree's
west and east arms (speed_wide_1). Its final DEF has sha1 ``2fb681854344``, and
``runs/route_wide_1.png`` shows it.

.. image:: route_wide_1.png
   :width: 600

=====================================  ===============  ===============
figure                                 route_unit_25    route_wide_1
=====================================  ===============  ===============
flow's func setup at SS, budget views  +13.0 ps         -28.3 ps
flow's func hold at FF, budget views   +9.1 ps          +8.9 ps
cells as placed (spares apart)         12,957           14,749
hold buffers, share of cell area       4.7%             5.8%
SLVT share of cells                    9.1%             10.8%
global-route overflow, router marks    3, 0             30, 0
=====================================  ===============  ===============

Global routing ended with 30 tracks over the adjusted capacity, in the south strip at the inner
corners of lanes 1 and 2, where the moved lane pins come down from M6 (trial_route_wide_1 found
the same place); detailed routing cleared them. Sign-off is signoff_wide_1 and the flat timing
flat_wide_1.
