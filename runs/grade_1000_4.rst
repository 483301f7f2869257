Grade 1000, 4
=============

``make flat-grade`` and ``make PRODUCT=vperm_wide flat-grade`` time each product's release 1.8
layout (route_unit_27 with route_lane_16, route_wide_3 with route_wide_lane_3) flat in func mode at
the 1.0 GHz grade's periods (clk 1000 ps, axi_clk 2000 ps), with every other constraint as the
1.1 GHz grade has it. Every figure must be 0 or more.

==================  ====================  ====================  ====================
figure              current               wide-pitch            release 1.7 (current,
                                                                wide), grade_1000_3
==================  ====================  ====================  ====================
setup at SS         +116.9 ps             +113.1 ps             +113.1, +104.7 ps
hold at FF          +10.4 ps              +9.4 ps               +9.4, +8.9 ps
hold at SS          +15.9 ps              +7.4 ps               +23.6, +0.2 ps
figures below 0     0 of 92               0 of 92               0 of 92 each
==================  ====================  ====================  ====================

Lines of the runs::

   1.0 GHz grade: 92 figures, 0 below 0
   overall          setup     116.9 ps  u_lane3/u_select.command_op[0]$_DFF_P_/QN -> u_lane3/u_select.early_prefix[108]$_DFF_P_/D
   overall          setup     113.1 ps  u_plan.row_count_q[19]$_DFFE_PP_/QN -> u_plan.plan_total[6]$_DFFE_PP_/D
   overall          hold        7.4 ps  u_tbuf.win_data_east[41]$_DFF_P_/QN -> u_load.source_word[5]$_DFF_P_/SI

The grade keeps every path of the 1.1 GHz grade's layout; its hold figures do not depend on the
period and are those of flat_17 and flat_wide_3.
