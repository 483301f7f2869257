Cell shares 6
=============

``scripts/cell_shares.py`` on the final DEFs of route_lane_9 and route_unit_18 (the top's own
cells, with the lanes as macros), as ``make signoff`` ran it in signoff_all_4. The spare groups
are counted on a line of their own and left out of the cells, the SLVT share and the area:

===========  ============  ===========  ==================  ====================  ==============
level        cells         SLVT share   hold buffer share   spares                run
===========  ============  ===========  ==================  ====================  ==============
vperm_lane   21,386        4.3%         6.3% (191.4 um2)    360 cells, 39.9 um2   route_lane_9
vperm        18,213        8.4%         7.5% (182.8 um2)    350 cells, 37.7 um2   route_unit_18
===========  ============  ===========  ==================  ====================  ==============

Both levels are inside the limits of 32% SLVT and 8% of the cell area in hold buffers. Against
cell_shares_5 (release 1.1) the lane's cell area grew from 3,010.4 to 3,024.4 um2 and its hold
buffers from 176.7 to 191.4 um2; the top's area grew from 2,388.5 to 2,437.6 um2 and its hold
buffers from 176.8 to 182.8 um2. The spares are 1.66% of the lane's placed cells and 1.89% of the
top's.
