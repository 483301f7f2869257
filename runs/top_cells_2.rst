Top cells 2
===========

``scripts/top_cells.py`` on the routed top of route_unit_11 (DEF sha1 ``1351bbb543ef``), as in
top_cells_1::

  python3 scripts/top_cells.py build/vperm/flow/results/asap7/vperm/base/6_final.def

=========================================  ===============  ===============
kind                                       route_unit_10    route_unit_11
=========================================  ===============  ===============
synthesized, kept or resized               6,581            6,610
scan flops and chain-end buffers           2,406            2,406
rebuilt logic                              172              113
tie cells                                  398              398
clock (tree builder, pads, H-tree, SRAM)   133              103
port buffers                               704              855
hold buffers                               2,177            1,554
repair buffers                             10,130           5,344
all (without taps, fill and macros)        22,701           17,383
=========================================  ===============  ===============

The repair buffers fell by half once the design repair on the global routes was left out (it had
put 5,568 load-slew buffers on nets that broke no limit). 2,340 of the 5,326 repeaters that
timing repair placed sit on the window buses, the wire to lanes 0 and 3, and 681 on the source and
status buses back from them.

Hold buffers by path:

=======================  ===============  ===============
path                     route_unit_10    route_unit_11
=======================  ===============  ===============
ports to lanes (rf_*)    1,155            0
ports to the top         152              182
top to lanes             10               23
inside the top           622              1,087
scan                     238              262
=======================  ===============  ===============

The register-file inputs need no hold buffer now that the lanes take their data from 50 ps
before their mean arrival (port_budgets_2). Inside the top, 1,087 buffers sit mostly on the write
data and addresses of the transpose-buffer SRAMs, whose single view asks 50 ps of hold at every
corner, and whose write clock arrives after the source registers' (top_cells_1); the hold repair
on global-route estimates saw these paths at their routed clocks and padded more of them than the
tree-stage repair of route_unit_10, which had counted the SRAMs' clock late. The top's hold
buffers take 5.6% of its cell area.

Not checked: the hold buffers inside the top were not traced path by path as in top_cells_1.
