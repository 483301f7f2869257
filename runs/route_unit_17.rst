Unit route 17
=============

The top rebuilt from placement on the views of route_lane_8 (``make unit-gds``, ``NUM_CORES=8``)
with its spare groups: nine groups of 17 spares (two of them flops) and 3 tie cells on a three by
three grid over the top region, two gate-only groups in each channel, one small group in each edge
strip beside the outer lanes' tie cells, and small groups in the strips over and under the lanes
where the design has cells that no other group reaches (ten of sixteen sites). The 18 spare flops
sit in the top region alone, so that the top's clock tree keeps to it (route_unit_16). The chains
on ``clk`` now hold at most 214 flops. Its final DEF had sha1 ``e48fa9d1d57e``;
route_unit_18 replaces it.

.. image:: route_unit_17.png
   :alt: routed unit

==============================  ================  ================
figure (flow)                   route_unit_15     route_unit_17
==============================  ================  ================
setup WNS at SS                 -20.6 ps          -17.7 ps
hold WNS at FF                  +6.7 ps           -0.2 ps
hold WNS at slowhold            +18.0 ps          +16.3 ps
cells (without taps and fill)   17,704            18,237 and 350 spares
cell area (um2)                 2,388.5           2,380.1 and 37.7 of spares
hold buffers                    2,145             2,156
hold buffers, share of area     7.4%              7.4%
repair buffers                  5,026             5,583
global-route overflow           1 track           1 track
router markers                  0                 0
==============================  ================  ================

The flow's figures read the lane's budget views. Its hold miss at FF is ``test_mode`` into
``u_lane0`` by 0.2 ps, against the budget view's hold check on that pin; sign-off holds
``test_mode`` at 0 in func mode and times the lane from its own views. The SRAM clock buffers
hang on first-level nets again, and the top's own sinks arrive between 355.1 and 377.1 ps at SS
(route_unit_15: 353.6 to 381.9). Every placed cell lies within 20.5 um of a group.

``make signoff`` passed all 22 steps on route_unit_17 and route_lane_8 (signoff_all_3). The spare
integrity check then gained a test that each spare flop hangs on the nearest leaf of its clock,
within 2 um. On route_unit_17 it fails once: ``spare_g05_01`` is clocked from
``clkbuf_leaf_3_clk_branch_own_out``, 27.84 um away, where ``clkbuf_leaf_42_clk_branch_own_out``
lies 7.21 um away; route_lane_8 passes it. The flow now moves such a flop after the tree is built
(route_lane_9, route_unit_18).
