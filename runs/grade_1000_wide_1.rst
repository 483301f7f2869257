Grade 1000, wide 1
==================

``make flat-grade`` and ``make PRODUCT=vperm_wide flat-grade`` time each product's release 1.6
layout flat in func mode at the 1.0 GHz grade's periods (clk 1000 ps, axi_clk 2000 ps), with every
other constraint as the 1.1 GHz grade has it. Every figure must be 0 or more.

==================  ====================  ====================
figure              current               wide-pitch
==================  ====================  ====================
setup at SS         +135.5 ps             +104.4 ps
hold at FF          +10.6 ps              +8.9 ps
hold at SS          +17.4 ps              +7.5 ps
figures below 0     0 of 92               0 of 92
==================  ====================  ====================

The current product's row stands for its run grade_1000_2 as well.
