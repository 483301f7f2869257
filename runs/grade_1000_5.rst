Grade 1000, 5
=============

``make flat-grade`` and ``make PRODUCT=vperm_wide flat-grade`` time each product's release 1.9
layout (route_unit_28 with route_lane_17, route_wide_4 with route_wide_lane_4) flat in func mode at
the 1.0 GHz grade's periods (clk 1000 ps, axi_clk 2000 ps), with every other constraint as the
1.1 GHz grade has it. Every figure must be 0 or more.

==================  ====================  ====================  ====================
figure              current               wide-pitch            release 1.8 (current,
                                                                wide), grade_1000_4
==================  ====================  ====================  ====================
setup at SS         +115.8 ps             +114.8 ps             +116.9, +113.1 ps
hold at FF          +10.7 ps              +9.3 ps               +10.4, +9.4 ps
hold at SS          +19.0 ps              +27.8 ps              +15.9, +7.4 ps
figures below 0     0 of 92               0 of 92               0 of 92 each
==================  ====================  ====================  ====================

Both runs end with ``1.0 GHz grade: 92 figures, 0 below 0``. The grade keeps every path of the
1.1 GHz grade's layout; its hold figures do not depend on the period and are those of flat_18 and
flat_wide_4.
