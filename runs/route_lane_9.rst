Lane route 9
============

The lane rebuilt from the clock tree (``make lane-gds lane-views``, ``NUM_CORES=8``) with the spare
flops moved to the nearest leaf of ``clk``: after the tree is built, a spare flop whose leaf buffer
lies more than 2 um further from its clock pin than the nearest leaf buffer of ``clk`` moves to
that leaf (``flow/spare_procs.tcl``). Here ``spare_g08_01`` moved from ``clknet_leaf_41_clk``,
6.04 um from its buffer, to ``clknet_leaf_40_clk``, 3.19 um. It is the lane's current layout; its
final DEF has sha1 ``601746466f6b``.

.. image:: route_lane_9.png
   :alt: routed lane with its nine spare groups

==============================  ================  ================
figure (flow)                   route_lane_8      route_lane_9
==============================  ================  ================
setup WNS at SS                 +12.9 ps          +12.1 ps
hold WNS at FF                  +6.8 ps           +4.9 ps
cells (without taps and fill)   22,199 and 360    21,386 and 360
                                spares            spares
cell area (um2)                 3,059.4 and 39.9  3,024.4 and 39.9
                                of spares         of spares
hold buffers                    2,318             2,320
repair buffers                  1,503             700
hold buffers, share of area     6.2%              6.3%
SLVT share of cells             7.0%              4.3%
global-route overflow           1 track           1 track
router markers                  0                 0
==============================  ================  ================

The one moved flop changed the repair that follows the tree: it ended with 803 fewer repair
buffers and 641 fewer SLVT cells. Every placed cell lies within 16.1 um of a group, and every
spare passes the integrity check, the nearest leaf among its tests (``scripts/spares.py``).

The views session measured the lane's mean register clock arrival at 189.34 ps at SS, 136.43 ps
at TT and 106.81 ps at FF, over 3,464 register clock pins (route_lane_8: 189.13 ps and 106.71
ps at SS and FF).
