Unit route 1
============

This is the first run of the top ``vperm`` past placement, around the routed lane of
``route_lane_2`` and its views. The stages are the same make targets as the lane's (``unit-cts``,
``unit-grt``, ``unit-route``, ``unit-gds``), with the top's own clock hooks, routing on M2 to M7,
and the lanes' GDS merged into the top's. The top was synthesized and placed again first, because
the RTL and the lane's views had changed. From the placed top to the GDS the flow takes about six minutes.

The lane's results are not rebuilt from here. Every call passed them to make as old files::

  L=build/vperm_lane/flow/results/asap7/vperm_lane/base
  make unit-gds NUM_CORES=6 -o $L/6_final.def -o $L/6_final.gds -o build/vperm_lane/synth/vperm_lane.v

.. image:: route_unit_1.png
   :alt: routed unit, M4 and M5 signal wiring and the macros

Clock tree
----------

The top's clock is an H-tree built by ``flow/vperm/clock_tree.tcl`` before the tree builder runs.
It finds the lanes, the channels and the ``clk`` pin by query and places these buffers:

=====================  ==================  ===============================================
buffer                 cell                place and load
=====================  ==================  ===============================================
``clk_root``           BUFx16f             above the ``clk`` pin at mid-height, drives the trunk
``clk_branch_west``    BUFx12f             centre of the lane 0/1 channel, arms to lanes 0 and 1
``clk_branch_east``    BUFx12f             centre of the lane 2/3 channel, arms to lanes 2 and 3
``clk_branch_own``     BUFx12f             beside the root, the top's own registers
``clk_branch_gated``   BUFx4               beside the root, the three transpose-buffer clock gates
=====================  ==================  ===============================================

The tree builder is then given only the fifth branch, the three gated nets and ``axi_clk``
(``-clk_nets``), so the trunk and the arms are kept as placed. The router laid the trunk on M6
(252 um), and each branch's arms on M7 down the channel (40 um) and M6 along the lanes' south
edge (43 and 45 um).

The clock gates have a branch of their own. On the first attempt they hung on the fifth branch
with the registers, and the builder clocked their pins with the registers and then built a
130 ps tree behind each gate, so the gated registers came 130 ps after the others.

After the tree, ``flow/vperm/clock_balance.tcl`` pads each branch at its input with BUFx2 cells
until its registers' mean late arrival at SS meets the lanes' sinks (the arrival at a lane's
``clk`` pin plus the mean of the lane view's shortest and longest clock tree path at that pin's
slew), and pads ``axi_clk`` at its pin up to the top's ``clk`` registers. It writes the tap
report, and ``flow/cts_repair.tcl`` then hangs the SRAMs on the leaves, reads the constraints
again and repairs setup and hold at SS and FF::

  [INFO CTS-0901]  Latency 118.0 - 124.2 ps, skew 6.2 ps, largest slew at a register 37.6 ps, wire 2042 um
  Padded clk_branch_own with 6 buffers: sinks at 402.9 ps, target 402.6 ps
  Padded clk_branch_gated with 4 buffers: sinks at 414.2 ps, target 402.6 ps
  Padded axi_clk with 13 buffers: sinks at 402.3 ps, target 406.6 ps
  [INFO RSZ-0032] Inserted 1418 hold buffers.

The routed tree, with extracted parasitics and each corner in a session of its own
(``build/vperm/clock_taps.txt``), late rising arrivals in ps:

=======================================  ==============  ==============
point                                    SS              FF
=======================================  ==============  ==============
tap at the lanes' ``clk`` pins           135.7 - 138.5   79.3 - 81.5
lanes' sinks (tap and lane insertion)    340.4 - 344.0   192.3 - 195.1
top's ``clk`` registers, mean            386.6           198.0
top's ``clk`` registers, range           375.1 - 413.2   190.5 - 214.6
``axi_clk`` registers, mean              405.9           201.2
spread over the unit                     72.8            24.1
=======================================  ==============  ==============

The lanes' sinks count the lane view's mean insertion, so the lanes' own skew comes on top.
The taps are within 2.8 ps of each other, the longest insertion is 413 ps, the spread over the
unit is under 100 ps at both corners, and ``axi_clk`` is within 20 ps of the top's ``clk``
registers. The top's own registers are 44 ps later than the lanes' sinks at SS, and 4 ps later at
FF. The balance was struck on placement estimates, which put the taps at 184 ps at SS, against
137 ps once the trunk and arms were routed on M6 and M7. The own tree lost only 19 ps in the same step, so
the lanes gained on the top.

Routing
-------

Global routing left 1,296 tracks of overflow, almost all on M6 (1,172), over the lanes along
the north strip where the register file buses run to the lane pins. The tightest spot was at
(326.0, 63.8) um, 107% of what the detailed router can fill. Repair after global routing
buffered 1,550 long wires with 5,852 buffers and took 1,403 out again in timing repair.
Detailed routing still ended clean after its fifth optimization pass::

  [INFO GRT-9038] Overflow: 1296 tracks on 1112 gcell edges, 0 edges short of tracks.
  [INFO RSZ-0038] Inserted 5852 buffers in 5553 nets.
  [INFO RSZ-0032] Inserted 291 hold buffers.
  [INFO DRT-0199]   Number of violations = 0.

==========================  ================  ================  ================
figure                      place_unit_4      after the tree    routed
==========================  ================  ================  ================
setup WNS at SS             +53.7 ps          +2.8 ps           +21.6 ps
setup WNS at FF                               +214.7 ps         +215.0 ps
hold WNS at SS              -7.8 ps           +24.6 ps          +25.0 ps
hold WNS at FF                                +10.2 ps          +11.2 ps
TNS                         0                 0                 0
cells (without taps)        15,280            15,993            20,992
cell area (um2)             2,226.3           2,139.0           2,697.3
router markers                                                  0
==========================  ================  ================  ================

The placed column has ideal clocks and is from the placement of ``place_unit_4``. This run's own
placement, against the lane views of ``route_lane_2``, gave +69.6 ps and -8.0 ps. The column
after the tree uses placement estimates.

Sign-off
--------

The whole sign-off ran on this layout (``signoff run signoff/vperm.toml --out build/signoff/vperm
-j 6``) in 44 minutes, most of them in ``mutants`` and ``drc``, which ran side by side. It ended ``SIGNOFF FAIL`` with 24
checks passed. Its verdict lines are in ``signoff_unit_1.txt``. Timing, clocks, routing and LVS
pass:

==========================  ================  ================  ================
figure                      SS                TT                FF
==========================  ================  ================  ================
setup slack                 +27.3 ps          +160.9 ps         +220.7 ps
hold slack                  +24.0 ps          +16.1 ps          +10.8 ps
mean ``clk`` arrival        354.5 ps          244.1 ps          182.7 ps
mean ``axi_clk`` arrival    372.9 ps          254.6 ps          186.3 ps
==========================  ================  ================  ================

Sign-off gives a clock latency of 373 ps, skew of 36 ps and a clock slew of 41 ps over the
top's own registers, and a port skew of 15 ps. The router's checker finds no marker, and power
is 37.8 mW. These checks failed:

- ``structure``: 57 inputs are never read. They are ``s_axi_wdata[31:2]``, because the mode
  register takes bits 1 and 0, and the reserved ``uop_data`` bits 31 to 29 and 63 to 40. This is
  true of the RTL and needs an ``[[allow]]`` entry with that reason.
- ``electrical``: 42 ports have no port buffer (``rf_rd_req[3:0]``, ``rf_wr_addr[11]`` and 37
  more). The top is placed with ``DONT_BUFFER_PORTS = 1``, so the ``rf_`` ports that run straight
  to lane pins and the AXI and micro-op ports that meet logic keep none unless a later repair
  put one in.
- ``ir``: the drop is 2.94% on VDD and 2.69% on VSS against 2%, worst at the transpose-buffer
  banks. The standard cells at the south edge drop 1.6%, so the top region's grid needs more
  metal, not only the banks.
- ``drc``: 263 markers of ``M6.W.2`` and 18 of ``V7.M7.EN.1`` in the 78 windows that the deck
  ran. They lie in the top grid's M5 to M8 via stacks, over the top region and over the lanes,
  where the M6 pads take the 1.6 um height of the M8 straps against a limit of 0.64 um. A further 41,889
  markers are in rules that stock blocks break too, which sign-off does not judge.
- ``levels``: the lane's own whole run was in progress beside this one. Once it had finished,
  the same lane GDS and RTL gave ``PASS`` (``--only levels``), so no row was written for it.
- ``record``: ``runs/signoff.csv`` has no row for the top yet. It will be written with
  ``--record`` once the layout passes.

The other failures stand in ``signoff/pending``. The RTL changed just before the run
(assertions gained ``rst_n``), so the checks judged that RTL against a netlist synthesized from
the one before. ``rtl``, ``equiv`` and ``gatesim`` passed on it.

The next run places the top with port buffers, narrows the M5 to M8 via stacks under the M8
straps, adds metal to the top region's grid, and balances the fifth branch on the routed trunk
rather than on the placement estimate.
