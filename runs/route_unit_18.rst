Unit route 18
=============

The top rebuilt from synthesis on the views of route_lane_9 (``make unit-gds``, ``NUM_CORES=8``)
with the spare groups of route_unit_17 and the spare flops moved to the nearest leaf of ``clk``,
as in route_lane_9. Here ``spare_g01_02`` moved from ``clknet_leaf_5_clk_branch_own_out``, 11.71
um from its buffer, to ``clknet_leaf_3_clk_branch_own_out``, 7.56 um. It is the top's current
layout; its final DEF has sha1 ``c7c12affb771``.

.. image:: route_unit_18.png
   :alt: routed top with the lanes as blocks

==============================  ================  ================
figure (flow)                   route_unit_17     route_unit_18
==============================  ================  ================
setup WNS at SS                 -17.7 ps          -18.4 ps
hold WNS at FF                  -0.2 ps           +0.2 ps
hold WNS at slowhold            +16.3 ps          -2.1 ps
cells (without taps and fill)   18,237 and 350    18,213 and 350
                                spares            spares
cell area (um2)                 2,380.1 and 37.7  2,437.6 and 37.7
                                of spares         of spares
hold buffers                    2,156             2,234
hold buffers, share of area     7.4%              7.5%
repair buffers                  5,583             5,468
global-route overflow           1 track           1 track
router markers                  0                 0
==============================  ================  ================

The flow's figures read the lane's budget views and leave ``scan_en`` and ``test_mode`` free. Its
hold miss at SS, -2.1 ps in the slow and the slowhold corner, is ``scan_en`` into the SE pins of
``u_window.pointer[0]`` and ``[1]``; sign-off holds ``scan_en`` at 0 in func mode and at 1 in
shift mode. Every placed cell lies within 20.5 um of a group, and every spare passes the integrity
check.

A first build of this change moved every spare flop that was not on its nearest leaf, with no
margin (five at the top, four in the lane). Its top had 2,571 hold buffers, 8.8% of the cell
area against the 8% allowed, with 1,291 on the transpose banks' write data against 921 in
route_unit_17, and its latest ``clk`` sinks arrived at 417.5 ps at SS against 402.4 ps in flat
timing. It was not
adopted, and the flow now keeps a flop whose leaf lies within 2 um of the nearest.

Clock arrivals
--------------

From the top's tap reports of the extracted layout (``build/vperm/clock_taps.txt``), one corner a
session, in ps:

===========================  ========================  ========================
point                        SS                        FF
===========================  ========================  ========================
lane taps                    138.7 to 140.0            81.3 to 82.5
lanes' sinks, mean           351.3 to 353.1            200.8 to 202.3
top's ``clk`` sinks, mean    361.1 (353.8 to 372.9)    188.7 (184.2 to 197.9)
top's ``axi_clk`` sinks      387.6 (386.7 to 388.2)    194.9 (194.1 to 195.6)
===========================  ========================  ========================

The taps spread 1.3 ps at SS and 1.2 ps at FF. The top's own ``clk`` sinks arrive 8.9 ps after
the lanes' mean at SS, where the balance is made, and 13.0 ps before it at FF (route_unit_15:
12.8 ps after and 9.0 ps before). The ``axi_clk`` sinks arrive 26.5 ps after the top's own
``clk`` sinks at SS and 6.2 ps after them at FF, within the 30 ps allowed (route_unit_15: 15.1
and 0.4 ps).

Sign-off's mean arrival at the port registers, from which the port delays count (the clocks check
of signoff_unit_8): ``clk`` 334.4 ps at SS, 232.3 ps at TT, 175.9 ps at FF; ``axi_clk`` 358.2,
245.9 and 181.2 ps.
