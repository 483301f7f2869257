Top cells 1
===========

The top ``vperm`` is synthesized to 9,160 cells and ends at 22,701 in the routed layout of
``route_unit_10`` (cells without taps, fill and macros). ``scripts/top_cells.py`` puts every
instance of a placed or routed DEF of the top into one kind and one place, traces each hold buffer
from its launching register, lane pin or port to its capturing ones, and groups the repair buffers
by the bus they sit on. It fails on a name that none of its patterns knows. It ran on copies of
the routed DEF (sha1 ``0b52dc252739``) and the placed DEF (sha1 ``00921aadfed6``) of that run,
with the synthesized netlist ``build/vperm/synth/vperm.v``::

  python3 scripts/top_cells.py build/vperm/flow/results/asap7/vperm/base/6_final.def
  python3 scripts/top_cells.py build/vperm/placed.def

Kinds
-----

Synthesized cells keep their names through the flow, so a cell is counted as synthesized when its
name is in the synthesized netlist, and as resized when its drive or flavour changed. Every other
kind is told by the name that the flow step gives it.

======================  ==================================  ========  ========  ==========
kind                    detail                              placed    routed    um2 routed
======================  ==================================  ========  ========  ==========
synthesized             as synthesized                      3,422     3,743     422.4
synthesized             resized or flavour swapped          3,163     2,838     175.9
scan                    flops swapped to scan flops         2,394     2,394     873.8
scan                    chain end buffers                   12        12        0.9
rebuilt logic           gates of cones rebuilt by repair    177       172       14.0
tie                     at the lanes' tied pins             141       141       6.2
tie                     at SRAM pins                        255       255       11.2
tie                     from synthesis                      2         2         0.1
clock                   H-tree root and branches            0         5         1.2
clock                   balance pads                        0         17        1.2
clock                   SRAM clock buffers                  0         4         1.0
clock                   tree builder                        0         107       22.1
port buffer             input and output                    842       704       49.7
hold                    hold buffers                        0         2,177     177.3
repair                  load slew (design repair)           8         5,568     506.3
repair                  rebuffer (timing repair)            4,640     4,207     416.1
repair                  wire (design repair)                0         284       29.8
repair                  long wire (design repair)           22        71        7.2
cells                                                       15,078    22,701    2,716.4
tap                     taps, row ends, north strip taps    4,397     4,397     128.2
fill                    decap and filler                    0         28,968    5,089.7
macro                   lanes and SRAMs                     8         8         25,609.5
======================  ==================================  ========  ========  ==========

Of the 9,160 synthesized cells, 6,581 keep their name in the routed DEF, 2,394 are the flops
swapped to scan flops, 2 are tie cells and 183 are gone: 12 buffers that placement removed and 171
other gates, most of them in the cones that timing repair rebuilt into the 172 ``remap`` gates. The
growth of 13,541 cells is made of 10,130 repair buffers, 2,177 hold buffers, 704 port buffers, 133
clock buffers, 396 added tie cells and 12 chain end buffers, less the 11 cells that the rebuilt
cones saved. The cell area is the 2,716.4 um2 of ``route_unit_10``.

Places
------

The places come from the lanes' boxes in the DEF. The channel width is the gap between lanes 0
and 1 (9.942 um), the top region lies one channel inside lanes 1 and 2, and the strips are what
lies outside the lanes' boxes at the die edges. A cell is placed by its centre. Counts in the
routed DEF:

==============  =====  =====  =======  ======  =======  =====  ======  ======  ==========
kind            west   ch.    ch.      top     ch.      ch.    east    north   south
                strip  0|1    1|top    region  top|2    2|3    strip   strip   strip
==============  =====  =====  =======  ======  =======  =====  ======  ======  ==========
synthesized     0      0      281      5,825   470      0      0       0       5
scan            0      0      112      2,060   231      0      0       0       3
rebuilt logic   0      0      0        168     0        0      0       0       4
tie             67     2      2        256     2        2      67      0       0
clock           0      1      2        123     6        1      0       0       0
port buffer     0      23     58       145     45       28     0       384     21
hold            0      10     239      899     155      3      0       870     1
repair          0      825    980      4,951   1,070    838    0       1,157   309
tap             611    613    305      1,156   403      613    611     40      45
fill            615    2,593  2,610    15,462  2,973    2,613  341     438     1,323
==============  =====  =====  =======  ======  =======  =====  ======  ======  ==========

Cell area in um2:

==============  =====  =====  =======  ======  =======  =====  ======  ======  ==========
kind            west   ch.    ch.      top     ch.      ch.    east    north   south
                strip  0|1    1|top    region  top|2    2|3    strip   strip   strip
==============  =====  =====  =======  ======  =======  =====  ======  ======  ==========
synthesized     0.0    0.0    12.7     557.5   27.8     0.0    0.0     0.0     0.3
scan            0.0    0.0    40.8     748.5   84.2     0.0    0.0     0.0     1.1
rebuilt logic   0.0    0.0    0.0      13.6    0.0      0.0    0.0     0.0     0.3
tie             2.9    0.1    0.1      11.2    0.1      0.1    2.9     0.0     0.0
clock           0.0    0.3    0.4      23.3    1.3      0.3    0.0     0.0     0.0
port buffer     0.0    1.9    4.0      11.0    3.0      2.2    0.0     25.7    2.0
hold            0.0    0.7    19.6     74.7    12.1     0.2    0.0     69.9    0.1
repair          0.0    76.4   131.4    403.1   146.6    75.2   0.0     98.6    28.2
tap             17.8   17.9   8.9      33.7    11.8     17.9   17.8    1.2     1.3
==============  =====  =====  =======  ======  =======  =====  ======  ======  ==========

All 870 hold buffers in the north strip are on the ``rf_*`` inputs, between their ports and the
lane pins below.

Repair buffers
--------------

A repair buffer is put on the bus of the lane pin or port at either end of its path, traced
through buffers and logic, and otherwise on the top modules whose registers launch it. The scan
and test ports are ``scan_en``, ``scan_in``, ``scan_out`` and ``test_mode``, and the other ports
``uop_*``, ``s_axi_*`` and ``rst_n``.

=============================  ========  =========  =====  =====  ======  =====
bus                            rebuffer  load slew  wire   long   all     um2
                                                           wire
=============================  ========  =========  =====  =====  ======  =====
``win_*``                      1,870     775        65     25     2,735   333.9
``src_*``                      219       790        94     13     1,116   94.5
``stat_*``                     302       277        9      4      592     68.0
``rf_*``                       38        422        114    0      574     46.1
``spill_*``                    136       366        0      0      502     38.0
``seq_*``                      160       107        0      6      273     22.7
scan and test ports            340       256        0      21     617     60.2
other ports                    30        46         0      0      76      6.1
inside the top                 1,112     2,529      2      2      3,645   290.0
all                            4,207     5,568      284    71     10,130  959.5
=============================  ========  =========  =====  =====  ======  =====

The window and command buses carry 3,008 repeaters (356.6 um2), inside the 650 um2 that the
integration notes (Outline) set aside for them. These come from the wire to lanes 0 and 3.
The load-slew buffers are another matter. The design repair after global routing inserted 6,585
buffers in 6,226 nets, yet on the tree-stage database, global-routed and timed at SS with the lane's
slow view, no net breaks a slew, capacitance or fanout limit. They answer the repair's own margins
(around the lanes and on long nets), not a limit of the constraints or the libraries. They were not
traced further.

Hold buffers
------------

The script follows each hold buffer back to the registers, lane pins and ports that launch its
path and forward to the register pins, SRAM pins, lane pins and ports that capture it. A capture
on a flop's SI pin, or a path from or to a scan port or a lane's scan pin, counts as scan.

=======================  =====  ======
path                     count  um2
=======================  =====  ======
top to lane              10     0.7
lane to top              0      0.0
lane to lane (spill)     0      0.0
port to lane             1,155  92.5
port to top              95     7.9
port to lane and top     5      0.5
port and top to top      52     3.9
inside the top           622    52.5
scan                     238    19.3
all                      2,177  177.3
=======================  =====  ======

Of the ports to lanes, 1,146 buffers are on ``rf_*`` (about four a bit) and 9 on ``test_mode``
and ``rst_n``. Inside the top, 620 are on the data and address pins of the transpose-buffer SRAMs,
597 of them on the write data from ``u_tbuf.source``. Of the scan buffers, 102 lie between the
``scan_in`` ports and the lanes' ``scan_in`` pins, 48 between ``scan_in`` ports and SI pins of the
top, and 88 between a top flop and the SI pin of the next. The paths from the top to the lanes
have 10 and those from the lanes to the top none. The spill links, where the plan expected hold
delay at the top, have none either.

To find the causes, the hold path through every hold buffer was timed at FF in three sessions of the
router's timer, with the func constraints and ``scan_en`` free, as placement and repair read them:
the tree-stage database on placement estimates with the clock wires taken on M5 (as the hold repair
that inserted 2,033 of the buffers saw it), the routed top on its SPEF with the lane's fast view,
and both routed levels flat with their own SPEFs (as ``flow/flat_timing.tcl`` reads them). The
sessions read copies of the files in ``build/flat/inputs``, with the sha1 that ``flat_2`` gives.
For each path the table takes its slack and the delay of the hold buffers on it. Slack in ps, minimum and
median:

===========================  =====  =============  =============  =============  =====  =============  =============  =========
group                        count  tree stage     routed top     flat           hold   routed top     flat           still
                                                                                 delay  without hold   without hold   needed,
                                                                                                                      top/flat
===========================  =====  =============  =============  =============  =====  =============  =============  =========
``rf_*`` ports to lanes      1,146  +8.6 / +15.3   +48.5 / +61.3  +71.3 / +84.1  63.1   -12.0 / +1.1   +10.8 / +23.9  275 / 0
top registers to SRAMs       620    +21.9 / +29.4  +31.6 / +54.2  +31.6 / +54.2  49.1   -35.6 / +5.0   -35.6 / +5.0   179 / 179
``scan_in`` ports to lanes   102    +10.8 / +12.9  +44.7 / +49.6  +67.4 / +72.1  47.2   -10.4 / +1.4   +12.4 / +24.1  30 / 0
flop to SI in the top        88     +13.9 / +21.3  +13.0 / +25.1  +13.0 / +25.1  16.2   -4.8 / +6.5    -4.8 / +6.5    64 / 64
``uop_*`` ports to top       76     +8.1 / +12.7   +15.7 / +20.3  +38.7 / +43.2  28.3   -11.7 / -7.5   +11.2 / +15.4  74 / 0
``scan_in`` ports to SI      48     +8.9 / +12.1   +12.3 / +22.8  +17.4 / +45.7  63.9   -43.4 / -39.9  -41.1 / -17.0  43 / 24
AXI ports to top             47     +10.8 / +13.8  +12.2 / +15.7  +12.2 / +15.7  23.3   -10.8 / -8.4   -10.8 / -8.4   40 / 40
reset and test ports         38     +10.0 / +16.0  +14.4 / +34.1  +14.4 / +57.0  41.0   -44.3 / -8.7   -26.6 / +14.1  32 / 11
top to lanes                 10     +19.3 / +27.2  +51.8 / +59.8  +51.7 / +59.7  14.9   +37.2 / +44.3  +37.1 / +44.2  0 / 0
===========================  =====  =============  =============  =============  =====  =============  =============  =========

The 148 buffers that global routing added are missing from the tree-stage column. "Still needed"
estimates the buffers that each path needs to reach +10 ps (the flow's hold margin) without its
hold buffers, at their average delay, once for each pair of start and end. Of 2,177 buffers, about
737 are needed by the routed top in its own timing and about 318 in flat timing. Two more buffers,
between registers of ``u_axi`` and ``u_issue``, stand at +68.6 ps and are left out.

The lane's view is not the cause. On the 2,648 lane pins whose paths start and end at registers
(``win_*``, ``seq_*``, ``src_*``, ``stat_*``, ``spill_*``), the routed top with the fast view and
the flat session give the same hold slack within 1 ps (-0.7 to +1.0 ps). At ``rf_rd_data[0]`` of
lane 0 the view asks for data 74.3 ps after the lane's clk pin (84.3 ps), and the flat path to
``u_lane0/u_read.data[0]`` needs it at 168.4 ps, against the view's 168.6 ps. The worst hold slack
at these pins is +42.8 ps into a lane (``seq_pf_reg``), +49.6 ps out of one (``src_data``) and
+86.9 ps on the spill links, with no hold buffer on any of these worst paths.

Causes
------

None of the large groups comes from the wire. The ``rf_*`` ports lie straight above their lane
pins (``rf_rd_data[0]``: port at (66.1, 83.4) um, lane 0's pin at (66.1, 81.4) um), its input and
hold buffers sit within 10 um of both, and the wire into the pin takes 0.3 ps.
``u_tbuf.source[134]`` lies 34 um from bank 1, with 4.3 ps of wire on its path to ``wdata_in[6]``.
``uop_data[24]`` is 11 um from its register, and the scan link below joins flops 1.4 um apart. Line
numbers below are those of commit ``b0c8c9c``. The causes are these:

- **Tree-stage estimates.** The hold repair of the clock-tree stage (2,033 buffers) runs on
  placement estimates (``flow/cts_repair.tcl``, lines 61 and 65, with the clock wires on M5 from
  ``flow/cts_prepare.tcl``, line 4). There the H-tree arm from ``clk_branch_west`` to lane 0's clk
  pin (39.6 um on M7 and 44.5 um on M6) takes 40.0 ps, against 14.6 ps extracted, so lane 0's clk
  pin arrives at 120.5 ps instead of 84.3 ps at FF, and the lane's hold arc at ``rf_rd_data[0]``
  grows from 74.3 to 84.0 ps with the slower clock edge. The path then needed 57 ps and got four
  buffers (64 ps). It stood at +17.6 ps then and stands at +58.6 ps routed. Every group stood near
  the 10 ps margin at that stage (+8.1 ps at worst), and their medians gained 2 to 46 ps on the
  routed layout. The clock balance already reads its arrivals from a global route for this reason
  (``flow/vperm/clock_balance.tcl``, lines 4 to 7), but the repair that it then sources does not.
  A hold repair that saw the routed parasitics would have left about 305 of the 1,248 buffers from
  ports to lanes, none of the 10 from the top to the lanes, and about 179 of the 620 at the SRAMs.
- **Port budgets.** Every input has a min delay of 0 from a reference register near the mean
  clock arrival (``constraints/vperm_func.sdc``, lines 31 and 32, 38, 46, 54, 63 and 65). The
  sign-off command's ``at_mean_arrival`` leaves macros out, so at the top the reference is one of
  the top's own registers (``u_tbuf.win_data_east[53]``), which launches at 146.6 ps at FF on its
  early, derated clock path. On their late paths the lanes' registers clock at about 190 ps, and
  ``u_issue.context_amount[11]`` on the own branch at 169.9 ps. The reference's clock path gets no
  reconvergence credit against the capturing register's (0.0 ps on each port path that was read,
  also on the AXI paths that share all eleven ``axi_clk`` pads, 127.6 ps early and 146.1 ps late).
  In flat timing the reference is a lane register (169.6 ps), the port paths gain about 23 ps, and
  no ``rf_*`` or ``scan_in`` path into a lane needs a hold buffer. The lanes also close hold on
  these inputs themselves, with the same min delay of 0 at their own mean arrival
  (``constraints/vperm_lane_func.sdc``, lines 34 and 59). Lane 1, for one, has three hold buffers
  of its own on ``scan_in[2]`` behind the top's four. The ``uop_*``, AXI, reset and test groups
  come from the same budget inside the top. A min input delay for the real clock to output of the
  register file and the tester, or a reference at the capturing registers, would remove most of
  them.
- **SRAM clock and model.** The SRAMs' write clock reaches bank 1 at 190.4 ps, 44.2 ps after the
  ``u_tbuf.source`` registers on the capture gate's tree (146.2 ps). Its buffer hangs on
  ``clkbuf_1_2__f_clk_branch_own_out`` 58 um away (16.9 ps of wire) and drives the two clock pins
  (50.6 fF) in 31.5 ps (``flow/cts_repair.tcl``, SRAM CLOCK PINS). On top of that the placeholder
  SRAM's typical view asks 50 ps of hold on every data and address pin at every slew and corner
  (``fakeregfile_64x64.lib``, ``hold_rising`` 0.050 ns). With these models the routed layout still
  needs about 179 of these buffers, and most of the others come from the tree-stage estimate. A
  write clock taken nearer the source registers' leaves, and an SRAM view with a hold figure for
  FF, would remove most of the 179.
- **Scan.** A link between flops on different gate trees meets the skew between the trees, as from
  ``u_tbuf.source[15]`` (capture gate's tree, 147.1 ps early) to ``u_tbuf.win_data_west[111]``
  (west gate's tree, 179.3 ps late, 11.4 ps of reconvergence credit). With 37.5 ps from clock to
  QN and a direct wire to SI, that link needs one buffer and has two (31.5 ps, +28.6 ps of slack).
  About 64 of these 88 buffers are needed on the routed layout. Chains are stitched by location
  across the gate trees (``flow/scan_stitch.tcl``). The ``scan_in`` ports follow the port budget
  above. The shift constraints give ``scan_in`` the same min delay of 0 at the mean arrival
  (``constraints/vperm_shift.sdc``, lines 36 and 44) and the same 10 ps of hold uncertainty (line
  5), and the repair sees the shift paths through the func constraints with ``scan_en`` free
  (``constraints/vperm_func.sdc``, lines 9 to 15). A tester's hold window on ``scan_in`` in both
  files, and chains kept within one gate's tree, would address them.

No constraint or flow file was changed.

Check of the script
-------------------

The script fails when an instance name matches no pattern, when a name's kind does not fit its
master, when a master is in no LEF, when a cell lies inside a lane, or when a file is missing or
a DEF ends early. On a copy of the routed DEF with ``load_slew13160`` renamed ``split13160``, on a
copy cut off after 20 MB, and on a missing file::

  FAIL unknown instance name pattern: split13160 (BUFx2_ASAP7_75t_R)
  FAIL bad/truncated.def ends inside NETS
  FAIL missing DEF bad/missing.def

each with exit status 1. A tap cell renamed ``hold999999``, a buffer moved into lane 0 and a master
that no LEF holds failed too::

  FAIL hold999999 is named as hold but is a TAPCELL_ASAP7_75t_R
  FAIL rebuffer2002 (BUFx2_ASAP7_75t_R) lies inside a lane at (30.000, 30.000)
  FAIL masters in no LEF: FOOx2_ASAP7_75t_R

Not checked
-----------

- The timing sessions ran at FF only, where hold binds. The flow repairs at SS and FF together, and
  its reference register is picked over both corners.
- The session scripts are not part of the repository, and "still needed" is an estimate. It counts
  the worst path through each buffer and takes no account of buffers shared by several paths or of
  the loads that they change. No buffer was removed to confirm it.
- The flow's logs count 2,181 hold buffers inserted (2,033 and 148), and the final DEF holds 2,177.
  The four missing ones were not traced.
- The load-slew buffers were checked only against the limits, on a separate global route of the
  tree-stage database at SS. The rebuffers of placement (4,640, and 4,207 routed) were not traced.
- A path through a buffer is labelled by its ends through buffers and logic, and a buffer whose
  paths end at several kinds of pins is counted once, under the mixed group (5 and 52 buffers).
