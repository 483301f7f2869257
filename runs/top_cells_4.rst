Top cells 4
===========

``scripts/top_cells.py`` on the routed top of route_unit_15 (DEF sha1 ``43c7592b2c74``), against
top_cells_3 on route_unit_12::

  python3 scripts/top_cells.py build/vperm/flow/results/asap7/vperm/base/6_final.def

Hold buffers by path, from the script's table of that name:

======================  ================  ================
path                    route_unit_12     route_unit_15
======================  ================  ================
top to lane             143               62
lane to top             54                310
lane to lane            0                 127
port to top             140               162
port to lane            2                 3
port to lane and top    1                 0
port and top to top     52                54
top to port             0                 153
inside top              925               992
scan                    243               136
lane and top to top     18                146
all                     1,578             2,145
======================  ================  ================

The hold repair at SS against the lane's budgets (the slowhold corner of route_unit_15) added the
buffers from the lanes: 280 on the source slices into ``u_tbuf.source``, 30 on the staging status
into ``u_load.staged_word_q``, and 127 on the spill links, whose least output time and least input
delay the views now also check at SS. The 66 buffers between the unit's ``scan_in`` pins and the
lanes' are gone, since the lanes take ``scan_in`` from 50 ps before their clock. The AXI read
data registers end chain 75, and the repair padded their shift hold on the net that also drives
``s_axi_rdata`` (98 of the 153 buffers from the top to the ports) where route_unit_12 padded the
chain's own branch, so the same buffers count under another path. 146 buffers now sit on paths
that start both at a lane and in the top.

======================  ================  ================
figure                  route_unit_12     route_unit_15
======================  ================  ================
cells                   16,959            17,704
hold buffers            1,578             2,145
hold buffers, area      126.8 um2, 5.4%   176.8 um2, 7.4%
repair buffers          4,863             5,026
clock balance pads      19                24
======================  ================  ================

The hold buffers stay under the 8% of cell area allowed, with 0.6 points to spare.
