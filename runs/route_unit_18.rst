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
