Cell shares 3
=============

``scripts/cell_shares.py`` on the final DEFs of ``route_lane_3`` and ``route_unit_10`` (the top's
own cells, with the lanes as macros):

===========  ============  ===========  ==================  ==============
level        cells         SLVT share   hold buffer share   run
===========  ============  ===========  ==================  ==============
vperm_lane   21,095        3.8%         4.4% (132.0 um2)    route_lane_3
vperm        22,701        5.3%         6.5% (177.3 um2)    route_unit_10
===========  ============  ===========  ==================  ==============

Both levels are inside the limits of 32% SLVT and 8% of the cell area in hold buffers.
