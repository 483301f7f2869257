Grade 1000, 3
=============

``make flat-grade`` and ``make PRODUCT=vperm_wide flat-grade`` time each product's release 1.7
layout flat in func mode at the 1.0 GHz grade's periods (clk 1000 ps, axi_clk 2000 ps), with every
other constraint as the 1.1 GHz grade has it. Every figure must be 0 or more.

==================  ====================  ====================  ====================
figure              current               wide-pitch            release 1.6 (current,
                                                                wide), grade_1000_wide_1
==================  ====================  ====================  ====================
setup at SS         +113.1 ps             +104.7 ps             +135.5, +104.4 ps
hold at FF          +9.4 ps               +8.9 ps               +10.6, +8.9 ps
hold at SS          +23.6 ps              +0.2 ps               +17.4, +7.5 ps
figures below 0     0 of 92               0 of 92               0 of 92 each
==================  ====================  ====================  ====================

Lines of the runs::

   1.0 GHz grade: 92 figures, 0 below 0
   overall          setup     113.1 ps  uop_data[18] -> u_issue.context_vs2[18]$_DFFE_PP_/D
   overall          setup     104.7 ps  u_wakeup.wakeup_tag[2]$_DFFE_PP_/QN -> wakeup_tag[2]
   overall          hold        0.2 ps  u_tbuf.win_data_east[53]$_DFF_P_/QN -> u_plan.plan_base[1]$_DFFE_PP_/SI

The grade keeps every path of the 1.1 GHz grade's layout. The wide-pitch product's hold at SS,
+0.2 ps on a scan hop inside the top, does not depend on the period and is the same at 909 ps
(flat_wide_2).
