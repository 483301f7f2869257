Cell shares 5
=============

``scripts/cell_shares.py`` on the final DEFs of route_lane_7 and route_unit_15 (the top's own
cells, with the lanes as macros):

===========  ============  ===========  ==================  ==============
level        cells         SLVT share   hold buffer share   run
===========  ============  ===========  ==================  ==============
vperm_lane   21,400        6.2%         5.9% (176.7 um2)    route_lane_7
vperm        17,704        8.9%         7.4% (176.8 um2)    route_unit_15
===========  ============  ===========  ==================  ==============

Both levels are inside the limits of 32% SLVT and 8% of the cell area in hold buffers. Against
cell_shares_4 the lane has 2,196 hold buffers instead of 2,292, and the top 2,145 instead of
1,578, since the top now repairs hold at SS against the lane's budgets (top_cells_4).
