Cell shares of the routed levels
================================

``scripts/cell_shares.py`` on the final DEFs of ``route_lane_2`` and
``route_unit_1`` (the top's own cells, with the lanes as macros):

===========  ============  ===========  ==================  ==============
level        cells         SLVT share   hold buffer share   run
===========  ============  ===========  ==================  ==============
vperm_lane   20,938        2.3%         4.4% (129.7 um2)    route_lane_2
vperm        20,992        6.6%         5.2% (140.5 um2)    route_unit_1
===========  ============  ===========  ==================  ==============

Both levels are inside the limits of 32% SLVT and 8% of the cell area in
hold buffers. The top's hold buffers are mostly on the paths from the top
into the lanes, which the H-tree and the balance of the top's own branch
leave about 44 ps apart at SS (route_unit_1).
