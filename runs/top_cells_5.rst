Top cells 5
===========

``scripts/top_cells.py`` on the routed top of route_unit_18 (DEF sha1 ``c7c12affb771``), against
top_cells_4 on route_unit_15 (release 1.1)::

  python3 scripts/top_cells.py build/vperm/flow/results/asap7/vperm/base/6_final.def

The spare groups are a kind of their own, apart from the design's cells. By place, from the
script's first table: 7 in each edge strip, 36 in each channel between the outer lanes, 180 in
the top region, 56 over the lanes and 28 under them (350 cells, 37.7 um2).

Hold buffers by path, from the script's table of that name:

======================  ================  ================
path                    route_unit_15     route_unit_18
======================  ================  ================
top to lane             62                28
lane to top             310               311
lane to lane            127               39
port to top             162               116
port to lane            3                 4
port to lane and top    0                 0
port and top to top     54                54
top to port             153               170
inside top              992               1,161
scan                    136               162
lane and top to top     146               189
all                     2,145             2,234
======================  ================  ================

======================  ================  ================
figure                  route_unit_15     route_unit_18
======================  ================  ================
cells                   17,704            18,213 and 350 spares
hold buffers            2,145             2,234
hold buffers, area      176.8 um2, 7.4%   182.8 um2, 7.5%
repair buffers          5,026             5,468
clock balance pads      24                24
======================  ================  ================

The hold buffers stay under the 8% of cell area allowed, with 0.5 points to spare. Most of the
growth is inside the top (169 more); 1,104 of the top's hold buffers pad the transpose banks'
write data, against 921 in route_unit_17.

Of the 5,468 repair buffers, 1,686 sit on the window buses (``win_*``), 493 on the source buses,
492 on the spill links and 484 on the status buses, from the script's table of repair buffers by
bus.
