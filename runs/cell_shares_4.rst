Cell shares 4
=============

``scripts/cell_shares.py`` on the final DEFs of route_lane_5 and route_unit_12 (the top's own
cells, with the lanes as macros):

===========  ============  ===========  ==================  ==============
level        cells         SLVT share   hold buffer share   run
===========  ============  ===========  ==================  ==============
vperm_lane   21,914        4.6%         6.2% (188.3 um2)    route_lane_5
vperm        16,959        8.1%         5.4% (126.8 um2)    route_unit_12
===========  ============  ===========  ==================  ==============

Both levels are inside the limits of 32% SLVT and 8% of the cell area in hold buffers. The trial
lane of route_lane_4, whose outputs held 70 ps past its mean clock arrival, failed the second
limit with 9.0% (281.9 um2 of 3,122.8 um2).
