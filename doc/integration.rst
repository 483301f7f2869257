Integration notes
=================

The unit is closed at two levels. The lane partition ``vperm_lane`` is
synthesized, placed and signed off once with its own constraints, and the top
``vperm`` is then timed with the four lanes as macros described by the lane's
timing views. The unit's port budgets are locked. The lane's are not, so they
are derived here from the unit budgets and from the paths that cross the lane
boundary.

The unit comes in two speed grades, with one layout. It is signed off at
1.1 GHz (``clk`` 909 ps, ``axi_clk`` 1818 ps), for parts whose memory channels
run DDR5-8800. The 1.0 GHz grade (1.0 and 2.0 ns), for DDR5-8000 parts, is
the same layout timed flat at the longer periods, where every path gains the
91 ps and no check moves otherwise (grade_1000_5). Every port delay is the
same absolute number in both grades, and so are the hand-off views, which are
written at 909 ps: a core integrating the 1.0 GHz grade reads them with its
own clock period.

Lane port budgets
-----------------

Every signal between the top and a lane, or between two lanes, leaves one
level from a register and is captured by a register in the other, with no
logic on the way. Each such path is therefore one cycle of 909 ps shared by
the launching level, the wire between the levels and the capturing level.

The longest wires are those from the top region to lane 0, which cross lane 1
and a channel on M6. The top's window register sits about 130 um from lane
0's west pins, and the sequencer's command registers are no closer. The spill
link between lanes 1 and 2 crosses the top region (about 100 um). One such
path was timed at SS (0.63 V, 100 C) with the ASAP7 Liberty and a distributed
130 um M6 wire (11.9 ohm/um, 0.176 fF/um):

===================================  =======
stage                                ps
===================================  =======
DFFHQNx1 clock to QN                 65
BUFx4 driving the wire               69
wire and BUFx2 at the far end        67
DFFHQNx1 setup                       29
total                                230
===================================  =======

The budgets were first set at 1.0 GHz, where the 770 ps left over were shared
out so that each level keeps room for buffering inside it and the wire keeps
room for the clock. The launching level got 300 ps for its clock to output,
the buffering to its pin and its 30 ps of setup uncertainty, the wire 200 ps
(the 130 um run with a repeater, the 100 ps of clock skew allowed across the
unit, and the hold buffers on the lane 1 to lane 2 spill link), and the
capturing level 500 ps.

At 909 ps the 91 ps were taken where the routed levels had them. A lane input
driven by the top keeps its input delay of 500 ps (launch and wire), so the
lane's capturing paths, which had over 120 ps to spare at 1.0 GHz, give up the
cycle. A lane output captured by the top or by the next lane gets 650 ps in
place of 700, because the lane's paths from its output registers to its pins
missed by 23 and 5 ps at 700 while the top's capturing registers,
and the wire to the next lane, keep over 100 ps in flat timing
(speed_909_1, speed_909_2).

Ports that meet the unit's own pins take the unit's budget plus the top's
part of the path. The ``rf_`` pins of a lane lie straight below the unit's
north pins, so the top adds only its port buffer and a few microns of wire.
It is given 90 ps for that, 40 ps more than at 1.0 GHz, because the top's
flow times these paths against the budget views with its reference register
read late and the lane's clock pin early, about 45 ps more pessimistic than
the flat timing, and the lane's register-file paths keep over 50 ps. The
reset, lane number and test ports come from the south centre of the unit
across the top region, up to about 230 um with repeaters (150 ps). In shift
mode the top adds 400 ps to the unit's 3.0 ns, which leaves room for the scan
inputs that cross the die to lane 3 and for the hold padding on them.

======================================================  =====  ========  ========  ==============================
lane ports                                              dir    max (ns)  min (ns)  made of
======================================================  =====  ========  ========  ==============================
``rf_*``                                                in     0.44      -0.05     unit 0.35, top 0.09
``rf_*``                                                out    0.44      -0.04     unit 0.35, top 0.09
``seq_*``, ``win_*``                                    in     0.50      0         top launch 0.30, wire 0.20
``src_*``, ``stat_*``                                   out    0.65      -0.04     wire 0.20, top capture 0.45
``spill_*_rx_*``                                        in     0.50      0         lane launch 0.30, wire 0.20
``spill_*_tx_*``                                        out    0.65      -0.04     wire 0.15, lane capture 0.50
``rst_n``                                               in     0.65      -0.015    unit 0.50, top 0.15
``scan_in``                                             in     0.65      -0.05     unit 0.50, top 0.15
``lane_index``, ``scan_en``, ``test_mode``              in     0.65      0         unit 0.50, top 0.15
``scan_out``                                            out    0.65      -0.04     unit 0.50, top 0.15
every port in shift mode                                both   3.4       as func   unit 3.0, top 0.4
======================================================  =====  ========  ========  ==============================

Each input is driven by a BUFx4_ASAP7_75t_R and each output loaded with 5 fF,
as at the unit. In func mode ``scan_in`` is timed for hold alone: its setup is
signed off in shift mode, because every path from it ends at an SI pin, which
no func-mode cycle reads, and the hold padding that shift mode needs behind it
would miss a 909 ps cycle. The least delays split hold between the levels as
the largest delays split setup:

- Every output holds its value for 40 ps after the lane's mean clock arrival
  (a least output delay of -0.04 ns). The lane's own paths to its outputs
  give 55 to 90 ps at FF, so few of them need a hold buffer, and the top pads
  its capturing registers that clock later than that, as behind the
  transpose-buffer gate. A hold of 70 ps cost the lane 917 hold buffers at its
  outputs and 9.0% of its cell area in hold buffers, over the 8% allowed.
- Inputs take their data from the mean clock arrival on, but the
  register-file inputs and ``scan_in``, which come straight from the unit's
  pins, take it from 50 ps before. The unit's port delays count from the
  top's own registers, because the top is timed with the lanes as macros, and
  the clock balance that matches those registers to the lanes at SS leaves
  them early at FF, and more on their early clock paths. Without the early
  window the top had to pad these inputs for hold, and the padding spent the
  top's share of the ``rf_*`` budget (port_budgets_1) and of the ``scan_in``
  budget (port_budgets_3).
- ``rst_n`` also comes straight from the unit's pin, but clears several lane
  registers from the pin itself and so binds at both levels, in setup and in
  hold. Either level pads its hold on the reset's trunk, in front of every
  path that it feeds, and each ps of hold window cost about two of setup at
  SS. The lane takes the reset from 15 ps before its mean arrival, and the top
  delivers it by 650 ps after it, which leaves both levels at least 10 ps of
  setup (speed_909_2).

These budgets bind the top as well. Its flow therefore reads budget views of
the lane (``scripts/budget_views.py``) in place of the lane's own: copies of the
lane's views whose setup checks ask each input for its data by the budget, whose
hold checks take it from the least delay, and whose outputs switch at the
budget's latest and least times. They count from the lane's mean register
clock arrival, which the session that writes each view measures on the routed
lane, with 10 ps in hand for setup and 5 ps for hold (184.86 ps from the
``clk`` pin at SS and 103.98 ps at FF, route_lane_17). The views' clock tree
paths move to that mean
too, so that the top's clock balance aims at it. The top repairs
setup at SS, and hold at FF and at SS, each on its own view. Hold must be
repaired at SS as well, because the early and late arrivals of the top's tree
lie twice as far apart there: with hold repaired at FF alone, the source and
status outputs of lanes 1 and 2 were captured up to 13 ps after the lane
holds them (port_budgets_3). The top's repair then keeps its window, command,
source and report registers within their side of each path. Sign-off reads
the lane's own views.

The top's flow meets these budgets at its end: against the budget views, with
``scan_en`` and ``test_mode`` held at 0 as sign-off's func mode holds them, it
keeps +0.8 ps of setup at SS and +10.9 ps of hold at FF, and +31.5 ps of
hold at SS against the hold budgets (route_unit_28). Its repairs keep 25 ps
of setup in hand,
because the routed wires of the reset's path to the lanes can come out slower
than global routing estimates, and its route trim moves cells one flavour
slower where hold falls short and setup allows (speed_909_2).

``scripts/port_budgets.py`` checks every budget in each of the four
placements on the flat timing of both routed levels. Its worst pins for each
lane and group, in ps, as the script writes them with ``--rst`` for flat_18;
a hold figure is judged against the least delay beside it:

=======  ====================================================  ===  ===========================  ======  ======  ===========================  =====  =====
lane     ports                                                 dir  setup, worst pin             ps      budget  hold, worst pin              ps     least
=======  ====================================================  ===  ===========================  ======  ======  ===========================  =====  =====
u_lane0  ``rf_*``                                              in   ``rf_rd_data[51]``           +397.0  440     ``rf_rd_data[20]``           -3.9   -50
u_lane0  ``rf_*``                                              out  ``rf_rd_req``                +389.3  440     ``rf_rd_addr[4]``            +15.0  -40
u_lane0  ``seq_*``, ``win_*``                                  in   ``seq_beat_addr[6]``         +371.8  500     ``win_data[203]``            +42.7  0
u_lane0  ``src_*``, ``stat_*``                                 out  ``stat_mask_valid``          +586.6  650     ``stat_staged_word[5]``      -18.2  -40
u_lane0  ``spill_*_rx_*``                                      in   ``spill_inner_rx_mask[53]``  +251.9  500     ``spill_inner_rx_mask[3]``   +53.7  0
u_lane0  ``spill_*_tx_*``                                      out  ``spill_inner_tx_lane[1]``   +354.1  650     ``spill_inner_tx_mask[0]``   +18.6  -40
u_lane0  ``rst_n``, ``lane_index``, ``scan_*``, ``test_mode``  in   ``rst_n``                    +610.9  650     ``rst_n``                    +30.8  -15
u_lane0  ``rst_n``, ``lane_index``, ``scan_*``, ``test_mode``  out  ``scan_out[0]``              +619.9  650     ``scan_out[12]``             +39.0  -40
u_lane1  ``rf_*``                                              in   ``rf_rd_data[51]``           +397.1  440     ``rf_rd_data[26]``           -3.8   -50
u_lane1  ``rf_*``                                              out  ``rf_rd_req``                +389.4  440     ``rf_rd_addr[4]``            +15.1  -40
u_lane1  ``seq_*``, ``win_*``                                  in   ``win_cmd_total[5]``         +341.0  500     ``seq_pf_reg[4]``            +50.8  0
u_lane1  ``src_*``, ``stat_*``                                 out  ``stat_mask_valid``          +541.7  650     ``stat_refused``             -12.5  -40
u_lane1  ``spill_*_rx_*``                                      in   ``spill_inner_rx_lane[1]``   +302.0  500     ``spill_outer_rx_mask[41]``  +52.6  0
u_lane1  ``spill_*_tx_*``                                      out  ``spill_inner_tx_lane[1]``   +448.9  650     ``spill_outer_tx_mask[9]``   +31.8  -40
u_lane1  ``rst_n``, ``lane_index``, ``scan_*``, ``test_mode``  in   ``rst_n``                    +604.1  650     ``rst_n``                    +25.1  -15
u_lane1  ``rst_n``, ``lane_index``, ``scan_*``, ``test_mode``  out  ``scan_out[0]``              +577.8  650     ``scan_out[7]``              +30.8  -40
u_lane2  ``rf_*``                                              in   ``rf_rd_data[51]``           +398.5  440     ``rf_rd_data[2]``            -2.3   -50
u_lane2  ``rf_*``                                              out  ``rf_wr_data[10]``           +413.7  440     ``rf_rd_addr[4]``            +14.1  -40
u_lane2  ``seq_*``, ``win_*``                                  in   ``seq_beat_last``            +315.7  500     ``seq_beat_addr[5]``         +41.0  0
u_lane2  ``src_*``, ``stat_*``                                 out  ``stat_mask_valid``          +493.1  650     ``stat_mask_valid``          -10.9  -40
u_lane2  ``spill_*_rx_*``                                      in   ``spill_inner_rx_lane[1]``   +283.4  500     ``spill_outer_rx_mask[41]``  +52.3  0
u_lane2  ``spill_*_tx_*``                                      out  ``spill_inner_tx_lane[1]``   +453.3  650     ``spill_outer_tx_mask[9]``   +31.4  -40
u_lane2  ``rst_n``, ``lane_index``, ``scan_*``, ``test_mode``  in   ``rst_n``                    +609.0  650     ``rst_n``                    +27.4  -15
u_lane2  ``rst_n``, ``lane_index``, ``scan_*``, ``test_mode``  out  ``scan_out[11]``             +557.9  650     ``scan_out[5]``              +21.9  -40
u_lane3  ``rf_*``                                              in   ``rf_rd_data[51]``           +398.8  440     ``rf_rd_data[2]``            -2.0   -50
u_lane3  ``rf_*``                                              out  ``rf_wr_data[20]``           +413.6  440     ``rf_rd_addr[4]``            +13.8  -40
u_lane3  ``seq_*``, ``win_*``                                  in   ``seq_beat_addr[5]``         +458.9  500     ``win_data[181]``            +55.6  0
u_lane3  ``src_*``, ``stat_*``                                 out  ``stat_mask_valid``          +533.8  650     ``stat_mask_count[0]``       -27.3  -40
u_lane3  ``spill_*_rx_*``                                      in   ``spill_inner_rx_mask[53]``  +324.7  500     ``spill_inner_rx_mask[3]``   +54.7  0
u_lane3  ``spill_*_tx_*``                                      out  ``spill_inner_tx_lane[1]``   +354.1  650     ``spill_inner_tx_mask[0]``   +18.7  -40
u_lane3  ``rst_n``, ``lane_index``, ``scan_*``, ``test_mode``  in   ``rst_n``                    +617.6  650     ``rst_n``                    +34.5  -15
u_lane3  ``rst_n``, ``lane_index``, ``scan_*``, ``test_mode``  out  ``scan_out[1]``              +622.6  650     ``scan_out[9]``              +38.1  -40
=======  ====================================================  ===  ===========================  ======  ======  ===========================  =====  =====

Outline
-------

The outline follows from the first synthesized areas at 54% partition
utilization. Each register counts as the scan flop that replaces it after
the floorplan, and both SRAMs.

=================================  =====================================
item                               value
=================================  =====================================
lane cells and SRAMs, with scan    3,149 um2
lane core at 54%                   5,831 um2 (1,399 sites x 286 rows)
lane core                          75.55 x 77.22 um
lane outline (1.08 um margin)      77.706 x 79.38 um
top region                         68 um wide
channels                           9.94 um, the widest under 10 um that
                                   keeps every lane on the M5 pitch
die edge strips                    2.016 um at every edge
unit die                           422.696 x 83.412 um (5.07 to 1)
=================================  =====================================

The height of 286 rows holds the strip near five to one with four lanes and
the top region side by side. The top region is wider than its own cells need
at 54% (about 57 um), because placement adds about 650 um2 of repeaters on
the window and command buses that cross lanes 1 and 2 to reach lanes 0 and
3, and these sit in the top region and the channels.

With this outline lane 0's centre lies 170.5 um from the unit's centre and
its centre-facing pins 131.6 um, against the plan's estimate of 171 and 132
um, so the budgets above stand. A lane whose
starting utilization moves by more than 1.5 points fails the floorplan check,
and the outline is then derived again.

Wide-pitch outline
------------------

The wide-pitch product places the same lane four times at a pitch of
109.248 um, in a strip 66.132 um high. The lane is hardened again as
``vperm_wide_lane`` from the same netlist (module ``vperm_lane``), and the top
``vperm_wide`` is built from the same top netlist. The unit's ports, RTL and
constraints are those of the current product, and the wide lane adds one line
of its own (Port budgets of the wide lane). Lanes 0 and 1 are placed MY and
lanes 2 and 3 R0, as before.

=================================  =====================================
item                               value
=================================  =====================================
lane core, the current lane's      5,823 um2 (1,799 sites x 222 rows)
area on the wider pitch
lane core                          97.146 x 59.94 um
lane outline (1.08 um margin)      99.306 x 62.1 um (6,166.9 um2)
lane utilization at the start      54.4%
channels                           9.942 um, as in the current product
lane pitch                         109.248 um
top region                         92 um wide
die edge strips                    2.016 um at every edge
unit die                           533.096 x 66.132 um (8.06 to 1),
                                   35,254 um2
=================================  =====================================

The lane's width follows from the pitch less one channel, and its 222 rows
give it the current lane's core area within 0.2%. The top region is 92 um
wide so that the unit keeps the current product's area (35,254 against
35,258 um2), and with it the top's area outside the lanes, where the top's
cells start at 24.2% against 24.1%. The floorplan check holds both levels to
these figures (outline_check_1). Lane 0's centre lies 214.8 um from the
unit's centre and its centre-facing pins 165.2 um, against 170.5 and
131.6 um in the current product, and the top's reset runs up to 264 um, to
lane 3's outer edge.

Pins of the wide lane
~~~~~~~~~~~~~~~~~~~~~

Positions are given in the lane's own frame (R0), from its south-west
corner, and are those of route_wide_lane_2 (``6_final.def`` sha1
``a82c7b0ea793``); the pin script and the lane's ports have not changed
since, and route_wide_lane_4 (``108dc62d3fb1``) takes the same script. In lanes 0 and 1, which are mirrored, the inner edge is
the east edge of the lane in the unit.

==========================================  ====  =====  =====  ==========================
ports                                       pins  edge   layer  position (um)
==========================================  ====  =====  =====  ==========================
``spill_inner_*``                           134   W      M4     y 1.98 to 17.34
``win_*``                                   305   W      M4     y 17.48 to 52.57
``src_*``                                   65    W      M4     y 52.72 to 60.11
``rst_n``                                   1     S      M5     x 1.020
``test_mode``, ``scan_en``, ``lane_index``  4     S      M5     x 1.164 to 1.596
``scan_in``                                 16    S      M5     x 1.740 to 4.332
``scan_out``                                16    S      M5     x 4.476 to 6.636
``seq_*``                                   32    S      M5     x 6.780 to 11.580
``stat_*``                                  60    S      M5     x 11.724 to 20.940
``clk``                                     1     S      M5     x 49.644, the middle
``rf_rd_*``                                 74    N      M5     x 22.57 to 38.32
``rf_wr_*``                                 82    N      M5     x 61.02 to 78.64
``spill_outer_*``                           134   E      M4     y 21.04 to 41.05
==========================================  ====  =====  =====  ==========================

The inner edge of the wide lane leaves 58 um of M4 between its 2 um corner
keep-outs, where pins at a pitch of two tracks fit 604, and the current lane has
633 pins on its inner edge. The 129 pins that the sequencer in the south half
of the top region serves were therefore moved to the south edge, on M5 within
21 um of the inner corner, with ``rst_n`` at the corner, nearest the unit's
reset pin. The top reaches them on M6 over the lane with a via drop at each
pin, because the 2 um south strip cannot carry 129 nets. The register-file
pins stay straight below the unit's north pins, and the window, source and
inner spill pins stay on the inner edge facing the transpose buffer.

Pins of the wide top
~~~~~~~~~~~~~~~~~~~~

The wide top does not move the unit's pins. It has the same 963 signal pins
on M5, in the same groups and order and on the same edges as the pin table
of Pins and scan chains gives, and it is timed with the unit's own SDCs,
whose port delays that table lists. Only their positions follow the outline:
the south pins keep their order around ``clk`` and the same span of 44.35 um,
53.1 to 55.8 um further east, and each lane's ``rf_*`` pins stand above that
lane's own. From the top's ``6_final.def`` of route_wide_2 (sha1
``1417df5729dc``); the top's pin script has not changed since, and
route_wide_4 (``e19ebe7b41cc``) takes the same script:

================  =====  ====  ============  =====  ==================================================
ports             dir    pins  edge          layer  position (um)
================  =====  ====  ============  =====  ==================================================
``rf_*``, lane 0  in     66    N             M5     x 22.7 to 76.9
``rf_*``, lane 0  out    90    N             M5     x 22.9 to 78.8
``rf_*``, lane 1  in     66    N             M5     x 132.0 to 186.1
``rf_*``, lane 1  out    90    N             M5     x 132.2 to 188.0
``rf_*``, lane 2  in     66    N             M5     x 347.0 to 401.1
``rf_*``, lane 2  out    90    N             M5     x 345.1 to 401.0
``rf_*``, lane 3  in     66    N             M5     x 456.3 to 510.4
``rf_*``, lane 3  out    90    N             M5     x 454.3 to 510.2
every south pin   both   339   S             M5     x 240.972 to 285.324 (``clk`` at 266.556)
``VDD``           inout  1     over the die  M9     49 straps, x 9.6 to 528.0, 3.2 wide, every 10.8
``VSS``           inout  1     over the die  M9     49 straps, x 4.2 to 522.6, 3.2 wide, every 10.8
================  =====  ====  ============  =====  ==================================================

Port budgets of the wide lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The wide lane takes every budget of Lane port budgets, from the same
constraints, the reset's 650 ps among them. In this outline the top's reset
runs up to 264 um, to lane 3's outer edge. At both levels the reset's input
buffer is a BUFx6f that repair leaves alone, and at the top the net that it
drives takes no hold padding either, from the clock tree stage on, with the
top's own loads of that net behind a buffer of their own, so hold is padded
only on the branches that need it. The lane's reset paths into its commit counter, whose
registers are clocked early, keep +18.0 ps of setup at SS in the lane's flow
(route_wide_lane_4), and in flat timing the reset reaches the lanes'
registers with +23.8 ps to spare at SS (flat_wide_4). Release 1.7 had split
the reset at 660 ps, after one layout on which the top reached the lanes by
650.5 ps (reset_split_wide_1).

The worst pins of each lane and group on the flat timing of both routed
levels, in ps, as ``scripts/port_budgets.py`` writes them with ``--rst`` for
flat_wide_4. Every group meets its budget in all four placements:

=======  ====================================================  ===  ===========================  ======  ======  ===========================  =====  =====
lane     ports                                                 dir  setup, worst pin             ps      budget  hold, worst pin              ps     least
=======  ====================================================  ===  ===========================  ======  ======  ===========================  =====  =====
u_lane0  ``rf_*``                                              in   ``rf_rd_data[28]``           +425.0  440     ``rf_rd_data[45]``           -0.3   -50
u_lane0  ``rf_*``                                              out  ``rf_rd_addr[4]``            +390.7  440     ``rf_wr_data[63]``           +17.5  -40
u_lane0  ``seq_*``, ``win_*``                                  in   ``win_cmd_base[3]``          +405.6  500     ``win_cmd_total[6]``         +67.9  0
u_lane0  ``src_*``, ``stat_*``                                 out  ``stat_mask_valid``          +596.5  650     ``src_data[47]``             +24.1  -40
u_lane0  ``spill_*_rx_*``                                      in   ``spill_inner_rx_valid``     +266.9  500     ``spill_inner_rx_mask[44]``  +60.3  0
u_lane0  ``spill_*_tx_*``                                      out  ``spill_inner_tx_lane[1]``   +381.6  650     ``spill_inner_tx_mask[23]``  +26.3  -40
u_lane0  ``rst_n``, ``lane_index``, ``scan_*``, ``test_mode``  in   ``rst_n``                    +645.5  650     ``rst_n``                    +50.3  -15
u_lane0  ``rst_n``, ``lane_index``, ``scan_*``, ``test_mode``  out  ``scan_out[1]``              +641.6  650     ``scan_out[10]``             +54.0  -40
u_lane1  ``rf_*``                                              in   ``rf_rd_data[27]``           +408.2  440     ``rf_rd_data[14]``           -1.8   -50
u_lane1  ``rf_*``                                              out  ``rf_rd_addr[4]``            +392.1  440     ``rf_wr_data[46]``           +18.4  -40
u_lane1  ``seq_*``, ``win_*``                                  in   ``win_cmd_buf``              +331.4  500     ``win_data[137]``            +44.1  0
u_lane1  ``src_*``, ``stat_*``                                 out  ``stat_mask_valid``          +523.8  650     ``stat_mask_count[29]``      -25.4  -40
u_lane1  ``spill_*_rx_*``                                      in   ``spill_inner_rx_mask[14]``  +327.8  500     ``spill_outer_rx_mask[6]``   +56.0  0
u_lane1  ``spill_*_tx_*``                                      out  ``spill_inner_tx_lane[0]``   +483.3  650     ``spill_outer_tx_mask[39]``  +40.6  -40
u_lane1  ``rst_n``, ``lane_index``, ``scan_*``, ``test_mode``  in   ``rst_n``                    +633.5  650     ``rst_n``                    +40.9  -15
u_lane1  ``rst_n``, ``lane_index``, ``scan_*``, ``test_mode``  out  ``scan_out[4]``              +588.1  650     ``scan_out[14]``             +34.4  -40
u_lane2  ``rf_*``                                              in   ``rf_rd_data[47]``           +397.0  440     ``rf_rd_data[2]``            -4.9   -50
u_lane2  ``rf_*``                                              out  ``rf_rd_addr[4]``            +390.3  440     ``rf_wr_data[53]``           +17.0  -40
u_lane2  ``seq_*``, ``win_*``                                  in   ``seq_stg_kind[1]``          +329.7  500     ``win_data[255]``            +50.5  0
u_lane2  ``src_*``, ``stat_*``                                 out  ``stat_mask_valid``          +516.9  650     ``stat_mask_count[28]``      -25.8  -40
u_lane2  ``spill_*_rx_*``                                      in   ``spill_inner_rx_mask[11]``  +320.1  500     ``spill_outer_rx_mask[49]``  +58.9  0
u_lane2  ``spill_*_tx_*``                                      out  ``spill_inner_tx_lane[0]``   +489.7  650     ``spill_outer_tx_mask[13]``  +37.1  -40
u_lane2  ``rst_n``, ``lane_index``, ``scan_*``, ``test_mode``  in   ``rst_n``                    +622.1  650     ``rst_n``                    +32.2  -15
u_lane2  ``rst_n``, ``lane_index``, ``scan_*``, ``test_mode``  out  ``scan_out[4]``              +572.8  650     ``scan_out[7]``              +31.2  -40
u_lane3  ``rf_*``                                              in   ``rf_rd_data[3]``            +398.3  440     ``rf_rd_data[0]``            -3.6   -50
u_lane3  ``rf_*``                                              out  ``rf_rd_addr[4]``            +387.5  440     ``rf_wr_data[63]``           +15.0  -40
u_lane3  ``seq_*``, ``win_*``                                  in   ``seq_beat_addr[4]``         +418.3  500     ``seq_beat_addr[1]``         +68.1  0
u_lane3  ``src_*``, ``stat_*``                                 out  ``stat_mask_valid``          +599.7  650     ``src_data[33]``             +28.1  -40
u_lane3  ``spill_*_rx_*``                                      in   ``spill_inner_rx_mask[29]``  +226.3  500     ``spill_inner_rx_mask[51]``  +62.1  0
u_lane3  ``spill_*_tx_*``                                      out  ``spill_inner_tx_valid``     +383.1  650     ``spill_inner_tx_mask[61]``  +29.5  -40
u_lane3  ``rst_n``, ``lane_index``, ``scan_*``, ``test_mode``  in   ``rst_n``                    +622.8  650     ``rst_n``                    +43.4  -15
u_lane3  ``rst_n``, ``lane_index``, ``scan_*``, ``test_mode``  out  ``scan_out[1]``              +632.5  650     ``scan_out[14]``             +60.1  -40
=======  ====================================================  ===  ===========================  ======  ======  ===========================  =====  =====

The top's own flow ends at -17.3 ps of setup at SS against the lane's budget
views, on the reset into lane 0 and then by up to 6.9 ps on lane 0's
register-file inputs, and at +9.7 ps of hold at FF and +28.0 ps at SS
(route_wide_4). The flow counts the unit's port delays from the mean arrival
of the top's own registers, and the flat timing from that of every register
of the unit, which is earlier at SS; in flat timing both groups meet their
budgets. The top's output ports are therefore trimmed to 75 ps of setup at SS
on the routed wires, and the inputs that reach the top's own registers are
padded for 15 ps more hold (route_wide_3). The buffers and inverters on the
scan and reset paths between the ports and the lanes take at least a drive of
4 (route_wide_4).

Clocking of the wide top
~~~~~~~~~~~~~~~~~~~~~~~~

The H-tree is that of Clocking. The root sits above the ``clk`` pin, the
trunk runs to the west and east branch buffers at the centres of the
channels (x 106.3 and 426.8 um), and each branch drives two M6 arms to the
south ``clk`` pins of its lanes. In this product the window's clock gates do
not hang on a branch from the root. The west gate hangs on
``clk_branch_window`` and the east gate on ``clk_branch_window_east``,
branches of their own fed from the west and east arms' net, whose buffers
sit beside their arm's buffer, so that each arm reaches its two lanes over
equal wires and both arms carry the same load. At the clock tree stage each
was sized toward the lanes' sinks at FF (223.8 ps), the west branch to
223.7 ps and the east branch to 225.9 ps, their registers then estimated at
395.5 and 395.3 ps at SS against a ceiling of 402.1 ps (route_wide_4).

The clock tree stage and the repairs read their wire estimates from global
routes with the clock nets' wire capacitance scaled to what extraction gives
(0.83, and 0.72 on the H-tree's arms), since the clock nets keep twice the
layers' spacing, which the estimates do not model. Without the scaling the
lanes' taps were estimated 40 to 48 ps later than they route, hold repair
padded the lanes' register-file inputs for that much, and the ``axi_clk``
tree was padded 34 ps past the top's ``clk`` sinks (route_wide_4).

==========================================  ===============  ===============  ==============
sinks                                       SS               FF               run
==========================================  ===============  ===============  ==============
``clk`` to the lanes' ``clk`` pins (taps)   159.6 to 162.5   95.3 to 98.4     route_wide_4
``clk`` to the lanes' registers, mean       367.7 to 372.1   212.0 to 215.8   route_wide_4
``clk`` to the top's registers, mean        379.5            198.0            route_wide_4
``clk`` to the top's registers, range       372.7 to 384.5   186.3 to 215.7   route_wide_4
``axi_clk`` to its registers, mean          385.1            190.7            route_wide_4
``clk`` to the lanes' sinks, flat           337.2 to 394.7   197.5 to 235.0   flat_wide_4
``clk`` to the top's sinks, flat            334.0 to 384.4   164.4 to 215.6   flat_wide_4
``axi_clk`` to its sinks, flat              384.2 to 385.8   189.4 to 191.7   flat_wide_4
``clk`` to every sink, flat                 334.0 to 394.7   164.4 to 235.0   flat_wide_4
==========================================  ===============  ===============  ==============

The unit's insertion is 394.7 ps (SS) and 235.0 ps (FF) and its skew 60.7 ps
and 70.6 ps, against 595 ps and 100 ps allowed (flat_wide_4). The taps spread
2.9 ps at SS and 3.1 ps at FF, and the ``axi_clk`` sinks arrive 5.6 ps after
the top's ``clk`` sinks at SS and 7.3 ps before them at FF, within the 10 ps
and 30 ps allowed (route_wide_4; ``scripts/clock_targets.py``).

Grades, crosstalk and power of the wide product
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 909 ps grade is timed flat on both routed levels. In func mode:

========================  ==========  ==========  ==========  ==========  ==================
check                     909 ps, SS  909 ps, FF  1.0 ns, SS  1.0 ns, FF  runs
========================  ==========  ==========  ==========  ==========  ==================
setup, whole unit         +23.8       +161.7      +114.8      +252.7      flat_wide_4,
                                                                          grade_1000_5
setup inside each lane    +24.9       +364.9      +115.9      +455.9
setup inside the top      +24.5       +408.1      +115.5      +499.1
hold, whole unit          +27.8       +9.3        +27.8       +9.3
skew                      60.7        70.6        60.7        70.6
========================  ==========  ==========  ==========  ==========  ==================

The unit's worst setup path at 909 ps is the reset into lane 0's commit
counter, then the top's source words into transpose bank 0. Its worst hold
is +9.3 ps at FF on a scan hop inside lane 3 and +27.8 ps at SS on a scan hop
from the window registers into the issue queue; hold does not depend on the
period. At 1.0 ns every setup figure gains exactly the 91 ps, and hold and
skew do not move.

The crosstalk bound of Crosstalk fails in setup on these layouts
(xtalk_bound_6): -9.3 ps at SS, on a path from lane 3's source data to the
unit's ``scan_out[62]``, when the clock nets' couplings count as the data
nets'. Hold under the bound is +2.8 ps at FF. Every bus between the levels
keeps over 37 ps of setup and 58 ps of hold under the bound.

Both levels pass sign-off, the wide lane with +21.4 ps of setup at SS and
+5.5 ps of hold (signoff_wide_lane_4), and the wide top with +17.1 ps of
setup at SS and +12.7 ps of hold (signoff_wide_4). Workload power at TT, at
1.1 GHz, counted as in Power:

=====================  ======  ===================  ======  =====  ======  ===================
level and layout       total   SRAMs                lanes   cells  a rail  run
                       (mW)    (mW)                 (mW)    (mW)   (mA)
=====================  ======  ===================  ======  =====  ======  ===================
wide lane,             11.01   6.47, two SRAMs      none    4.54   15.7    signoff_wide_lane_4
route_wide_lane_4
unit, route_wide_4     73.00   20.37, four SRAMs    44.05   8.58   104.3   signoff_wide_4
=====================  ======  ===================  ======  =====  ======  ===================

The unit draws 0.70 mW more than the current product (72.30 mW,
signoff_unit_14): 0.77 mW more in the top's cells and 0.06 mW less in the
four lanes, with the SRAMs the same. The static drop:

=====  ==============================  ==============================  =====
rail   lane share (1% allowed)         top share (2% allowed)          sum
=====  ==============================  ==============================  =====
VDD    0.23%, 1.58 mV, staging SRAM    1.13%, 7.89 mV, bank 2          1.35%
VSS    0.23%, 1.60 mV, staging SRAM    1.14%, 8.01 mV, bank 0          1.37%
run    signoff_wide_lane_4             signoff_wide_4                  signoff_all_10
=====  ==============================  ==============================  =====

The lane's share is fed at the 720 points a rail where the top's via stacks
land, and the top's at the bumps of the specification's map over the wider
die (288 points on VDD and 279 on VSS).

Open in the wide product
~~~~~~~~~~~~~~~~~~~~~~~~

- The top's flow ends 17.3 ps short of setup against the budget views, on
  the reset into lane 0, counting from its own registers' mean arrival; flat
  timing meets every lane port budget (route_wide_4, flat_wide_4).
- The crosstalk bound fails by 9.3 ps of setup (xtalk_bound_6).
- The pin table and the chain check of Pins and scan chains were not run on
  the wide top.

Hand-off views
--------------

The core integrates the unit as one hard block. ``make handoff`` builds its
views into ``build/handoff`` (``HANDOFF_DIR``) from the final files of both
routed levels, and ``make handoff-check`` reads them back. The layouts, the
lane's views, the top's tap reports and the flat timing must be made first
(``make unit-gds lane-views flat-inputs flat-timing``), because the hand-off
rules never start a layout stage. ``make signoff`` runs the flat timing and
``make handoff`` after the layouts and before the sign-off command.

=====================  ================================================  ==========================
file or folder         contents                                          made from
=====================  ================================================  ==========================
``vperm.gds``          routed top with the four lanes merged             top's final GDS
``vperm.lef``          outline, signal pins, obstructions on M1 to M7,   top's final database
                       VDD and VSS on M8 and M9
``vperm_*.lib``        timing model of the unit at SS (``slow``), TT     both netlists and SPEFs
                       (``typical``) and FF (``fast``)
``netlist/``           ``vperm.v`` (top) and ``vperm_lane.v`` (lane)     final netlists
``spef/``              ``vperm.spef`` (top) and ``vperm_lane.spef``,     final SPEFs
                       read for each of ``u_lane0`` to ``u_lane3``
``sdc/``               unit constraints, func and shift, and the         constraints/
                       variant's own after func
``lane/``              lane budget SDCs, ``budgets.csv``, lane LEF and   constraints/, this note,
                       timing views                                      lane's views
``htree/``             H-tree scripts, tap reports at SS and FF          flow/vperm/, top's reports
``flat/``              flat timing summaries and paths                   flat timing
``spares_*.csv``       every spare cell of the top (``vperm``) and of    both levels' final DEFs
                       the lane (``vperm_lane``, also at its place in
                       each of ``u_lane0`` to ``u_lane3``)
``spares_*.rst``       the same tables as Spare cells shows them         both levels' final DEFs
``notes.txt``          corners, SPEF paths, what the SDCs need           hand-off rules
``manifest.csv``       sha1, source layouts and runs of every file       hand-off rules
``readback.txt``       record of the read-back                           ``make handoff-check``
=====================  ================================================  ==========================

The LEF, the three Liberty files and the two spare tables in RST are
committed as well, in views/, so the integrator gets them from the
repository. Each begins with a comment that
names its generator and the route runs of the layouts it comes from, with
their DEF sha1s, and ``make views`` copies the ones just built into views/.
The top's sign-off run holds each committed view equal to the one just built
(``rebuilt``). The LEF must match as text, header included, and the Liberty
files within 1% or 0.5 ps on each figure, with comments left out.

The Makefile passes both targets to a make of ``handoff.mk`` alone. That make
holds no layout rule, so a final file that is missing stops it, and a source
that looks newer than the layouts (as after a checkout) starts no synthesis or
placement. The sessions run on four threads.

The LEF starts from the router's abstract of the top's final database. The
abstract gives the supply pins on M9 alone and obstructs M8 and M9 over the
whole die, which would hide them. ``scripts/handoff_lef.py`` therefore adds
the M8 straps of the top's grid as VDD and VSS ports and drops the M8 and M9
obstructions. It fails if a signal pin lies off the die edge, if a layer from
M1 to M7 is not obstructed over the die, or if the top's DEF routes a signal
on M8 or M9.

Each Liberty file is written in a session of its own, since with a second
corner loaded the model takes the first corner's delays. The session links
the top netlist with the lane netlist and reads the top SPEF and the lane SPEF
on each lane instance, as the flat timing does. The constraints are the func
SDC without its ``set_driving_cell`` line, which would add the clock port's
driver to every arc. As for the lane's views, ``scan_en`` and ``test_mode``
stay free, so the scan arcs are kept, and the SDC's derates are in the arcs.
The TT corner reads the kit's ``_TT_`` cell libraries. ``fakeregfile_64x64``
has one Liberty view, which every corner reads.

``budgets.csv`` is taken from the table of lane ports in Lane port budgets and
checked against both lane SDCs, value by value. The script finds the table by
its first three column titles (lane ports, dir, max (ns)). For the wide-pitch
product the table comes from Port budgets of the wide lane, and the func
delays are those of the lane's func SDC with the wide lane's own read after
it, a later line replacing an earlier one for the same port as in SDC.

The manifest lists every file with its size, sha1, origin and the sha1 of
each level's ``6_final.def`` it comes from, the route runs whose records in
runs/ name those DEFs (``unrecorded`` for a layout built since the last
record), and the commit, marked ``+modified`` when the work tree differs
from it. It is written only if the
layout files are unchanged since the start of the build, the flat timing read
the same two DEFs, the tap reports are newer than the top's DEF and every
copy equals its source.

The read-back runs in fresh sessions and fails on any read that fails:

- the manifest, file by file, against the folder and the current layouts
- the top netlist linked with the lane's LEF and Liberty views and the SRAM,
  beside the unit's LEF and its three Liberty files, the top SPEF and the func
  SDC, where the ports must match the LEF pins and each Liberty cell's pins
- both netlists linked as one, with the lane SPEF on each lane, and the shift
  SDC
- the GDS cell tree in KLayout: one top cell ``vperm``, four lanes and as many
  SRAMs as the netlists hold (four in the top, two in each lane)
- the three Liberty files, with the same arcs and their clock-to-output
  delays falling from SS to FF
- ``budgets.csv`` against the lane SDCs in the folder, the wide lane's own
  func SDC after the lane's for the wide-pitch product
- each spare table against its level's netlist: the same spare instances,
  and for the lane a place in each of the four lanes

A driver without parasitics fails the SPEF reads only if its net has a load.
The record in ``readback.txt`` lists what was read and what was not.

Spare cells
-----------

Both levels hold spare groups for a later metal-only change (the
specification, Spare cells). Their inputs are tied low through tie cells of
the group and their outputs are open, so they need nothing from the core.
The spare flops are stitched into the scan chains and clocked from the
nearest leaf of their own clock's tree, so the chain lengths and the scan
figures in Pins and scan chains count them. Four of the top's spare flops
run on ``axi_clk``, in a group at the centre of the AXI slave's registers
(the farthest of those registers lies 7.6 um from one, signoff_all_9), so that a
change of an AXI register needs no crossing. The spare tables give each
flop's clock. A change that uses a spare is made as a variant of the routed
level (``make unit-eco``, with an edit script named by ``ECO_EDITS_vperm``),
with a sign-off configuration of its own that holds the base layers, pins
and outline of the signed-off layout.

The lane's spares lie at four places in the unit: the lane table gives each
spare in the lane's own frame and in the unit's frame for each of
``u_lane0`` to ``u_lane3`` (lanes 0 and 1 are mirrored, MY). The tables
below are the committed copies of ``spares_vperm.rst`` and
``spares_vperm_lane.rst`` (views/), which ``make views`` writes from the
routed DEFs; their first lines name the layout runs.

Top (``vperm``)
~~~~~~~~~~~~~~~

.. include:: ../views/spares_vperm.rst

Lane (``vperm_lane``)
~~~~~~~~~~~~~~~~~~~~~

.. include:: ../views/spares_vperm_lane.rst

Pins and scan chains
--------------------

The unit has 963 signal pins, all on M5 and on two edges. The register-file
ports of each lane stand on the north edge straight above that lane's own
pins, and every other signal pin lies on the south edge below the top region,
on either side of the ``clk`` pin. VDD and VSS are pins on M9 over the whole
die (Power). The wide-pitch product has the same pins at the places of its
own outline (Pins of the wide top).

The tables below are generated by ``scripts/pin_table.py`` from the top's
final DEF of route_unit_28 (sha1 ``1e3808a1822b``), the unit's func and shift
SDCs, the locked limits and the chain reports of route_unit_28 and
route_lane_17, and are pasted here unchanged. The script fails on a pin that
falls into no bus group or into two, on a signal pin that does not lie on
exactly one edge of the die or lies on another edge than its group's, on a
port without a largest and a least delay in either mode, on a delay that the
locked limits do not allow, on a func clock period longer than the limits'
or out of their ratio to ``clk``, on an SDC line that it cannot read, and on a
chain that the DEF stitches otherwise than the chain reports say (pin_table_1,
pin_table_2). For the final layout it is run again with::

  python3 scripts/pin_table.py --def build/vperm/flow/results/asap7/vperm/base/6_final.def \
    --func-sdc constraints/vperm_func.sdc --shift-sdc constraints/vperm_shift.sdc \
    --limits signoff/vperm.limits.toml --chains build/vperm/scan_chains_routed.txt \
    --lane-chains build/vperm_lane/scan_chains_routed.txt

Port delays count from the mean clock arrival at the unit's registers
(Clocking). An input's largest delay is what the core may spend from its
launching edge to the pin, and an output's is what the core needs from the pin
to its capturing edge. The least delays of 0 ask every input to hold until the
unit's mean arrival, and promise that no output changes before it. The SDCs
and the limits agree on every port. A position is the pin's centre along its
edge, measured from the die's south-west corner.

The scan chains are stitched by location in the layout. The script traces each
of the 76 chains in the same DEF, through buffers and inverters, and requires
chain ``16l+j`` to pass chain ``j`` of ``u_lane<l>`` and to hold the flops that
the routed chain reports give. Every chain of both routed levels, 16 in the
lane and 76 in the unit, passes the scan shift step of ``make signoff`` on
the layouts of both products (signoff_all_9, signoff_all_10). Shift runs at 10 ns on both clock pins with ``scan_en`` and
``test_mode`` at 1 and both resets held at 1. Chain 75 shifts on ``axi_clk``
with the AXI slave, and the others on ``clk``.

.. Generated by scripts/pin_table.py from build/vperm/flow/results/asap7/vperm/base/6_final.def (sha1 1e3808a1822b),
   constraints/vperm_func.sdc, constraints/vperm_shift.sdc, signoff/vperm.limits.toml, build/vperm/scan_chains_routed.txt and build/vperm_lane/scan_chains_routed.txt.

================  =====  ====  ============  =====  ===============================================  ================  =============  =============  ==============
ports             dir    pins  edge          layer  position (um)                                    clock             func max (ns)  func min (ns)  shift max (ns)
================  =====  ====  ============  =====  ===============================================  ================  =============  =============  ==============
``rf_*``, lane 0  in     66    N             M5     x 11.9 to 66.1                                   clk               0.35           0              3.00
``rf_*``, lane 0  out    90    N             M5     x 12.1 to 68.0                                   clk               0.35           0              3.00
``rf_*``, lane 1  in     66    N             M5     x 99.6 to 153.7                                  clk               0.35           0              3.00
``rf_*``, lane 1  out    90    N             M5     x 99.8 to 155.6                                  clk               0.35           0              3.00
``rf_*``, lane 2  in     66    N             M5     x 269.0 to 323.1                                 clk               0.35           0              3.00
``rf_*``, lane 2  out    90    N             M5     x 267.1 to 323.0                                 clk               0.35           0              3.00
``rf_*``, lane 3  in     66    N             M5     x 356.7 to 410.8                                 clk               0.35           0              3.00
``rf_*``, lane 3  out    90    N             M5     x 354.7 to 410.6                                 clk               0.35           0              3.00
``uop_*``         in     65    S             M5     x 212.5 to 220.4                                 clk               0.50           0              3.00
``uop_*``         out    1     S             M5     x 220.332                                        clk               0.50           0              3.00
``wakeup_*``      out    9     S             M5     x 220.5 to 221.9                                 clk               0.50           0              3.00
``s_axi_*``       in     65    S             M5     x 197.2 to 210.2                                 axi_clk           1.10           0              3.00
``s_axi_*``       out    41    S             M5     x 198.9 to 209.7                                 axi_clk           1.10           0              3.00
``rst_n``         in     1     S             M5     x 212.364                                        clk               0.50           0              held 1
``axi_rst_n``     in     1     S             M5     x 210.252                                        axi_clk           0.50           0              held 1
``scan_en``       in     1     S             M5     x 221.964                                        clk               0.50           0              held 1
``test_mode``     in     1     S             M5     x 222.060                                        clk               0.50           0              held 1
``scan_in``       in     75    S             M5     x 187.2 to 197.0                                 clk               0.50           0              3.00
``scan_in``       in     1     S             M5     x 197.100                                        axi_clk           0.50           0              3.00
``scan_out``      out    75    S             M5     x 222.2 to 231.4                                 clk               0.50           0              3.00
``scan_out``      out    1     S             M5     x 231.516                                        axi_clk           0.50           0              3.00
``clk``           in     1     S             M5     x 211.356                                        clk (source)      none           none           none
``axi_clk``       in     1     S             M5     x 210.348                                        axi_clk (source)  none           none           none
``VDD``           inout  1     over the die  M9     39 straps, x 9.6 to 420.0, 3.2 wide, every 10.8  none              none           none           none
``VSS``           inout  1     over the die  M9     39 straps, x 4.2 to 414.6, 3.2 wide, every 10.8  none              none           none           none
================  =====  ====  ============  =====  ===============================================  ================  =============  =============  ==============

- ``axi_rst_n`` is held at 1 in shift.
- ``rst_n`` is held at 1 in shift.
- ``scan_en`` is held at 0 in func (sign-off only) and 1 in shift.
- ``test_mode`` is held at 0 in func (sign-off only) and 1 in shift.
- ``s_axi_wdata[2]`` has a multicycle path, setup 2 to clk, hold 1 at the end to clk in func.
- ``s_axi_wvalid`` has a multicycle path, setup 2 to clk, hold 1 at the end to clk in func.
- ``scan_in[0..75]`` have no setup check in func mode (a false path from the port).
- Every input is driven by BUFx4_ASAP7_75t_R and every output loaded with 5 fF.

========  =======  ===============================  =======  ===================  ========
chains    ports    level                            clock    flops                inverted
========  =======  ===============================  =======  ===================  ========
0 to 15   [0:15]   ``u_lane0``, its chains 0 to 15  clk      15 of 217, 1 of 211  16
16 to 31  [16:31]  ``u_lane1``, its chains 0 to 15  clk      15 of 217, 1 of 211  16
32 to 47  [32:47]  ``u_lane2``, its chains 0 to 15  clk      15 of 217, 1 of 211  16
48 to 63  [48:63]  ``u_lane3``, its chains 0 to 15  clk      15 of 217, 1 of 211  16
64 to 74  [64:74]  top                              clk      10 of 214, 1 of 210  0
75        [75]     top                              axi_clk  1 of 68              0
========  =======  ===============================  =======  ===================  ========

The lane's 16 chains hold 3,466 flops, 18 of them spares. The unit's 76
chains hold 16,282, the four lanes' flops and 2,418 in the top, of which 22
are spares, four of them on the ``axi_clk`` chain. The spare flops left every lane chain with an odd number
of flops, and each link runs from ``QN`` to the next ``SI``, so the 64 lane
chains end inverted at their ``scan_out`` pins.

Clocking
--------

``axi_clk`` is ``clk`` divided by two outside the unit and comes in on its own
pin, edge-aligned with ``clk``. The unit holds no synchronizer, because every
path between the two clocks is timed on their common rising edges. The lanes
see only ``clk``. Inside the unit, ``clk`` drives a scripted H-tree on M6 and
M7. Its root sits above the ``clk`` pin, a branch buffer in each lane channel
drives the south ``clk`` pins of its two lanes, and a fifth branch feeds the
top's own registers, which are balanced to the lane sinks at SS. Two more
branches serve the transpose banks, whose clock gates are padded to arrive
40 ps ahead of the registers that feed them at SS, and the clock gates of the
window registers, padded to the lanes' sinks at FF, where the window pins'
hold binds. Every SRAM port's clock passes a clock gate (ICGx8DC) that its
enable opens, so an idle port draws no clock power. The ``axi_clk`` tree
starts at its own pin and is padded to the top's ``clk`` sinks.

Insertion from each clock pin, in ps:

==========================================  ===============  ===============  ==============
sinks                                       SS               FF               run
==========================================  ===============  ===============  ==============
``clk`` to the lanes' ``clk`` pins (taps)   150.4 to 152.0   88.1 to 89.4     route_unit_28
``clk`` to the lanes' registers, mean       354.7 to 356.6   201.6 to 203.0   route_unit_28
``clk`` to the top's registers, mean        381.3            196.3            route_unit_28
``clk`` to the top's registers, range       345.0 to 396.5   172.7 to 203.0   route_unit_28
``axi_clk`` to its registers, mean          384.0            190.2            route_unit_28
``clk`` to the lanes' sinks, flat           334.6 to 376.0   189.5 to 212.5   flat_18
``clk`` to the top's sinks, flat            314.0 to 396.5   154.0 to 203.0   flat_18
``axi_clk`` to its sinks, flat              383.1 to 384.6   188.9 to 190.8   flat_18
``clk`` to every sink, flat                 314.0 to 396.5   154.0 to 212.5   flat_18
``clk``, mean as sign-off takes it          341.3            175.2            signoff_unit_13 (1.8)
``axi_clk``, mean as sign-off takes it      354.1            179.5            signoff_unit_13 (1.8)
==========================================  ===============  ===============  ==============

The first five rows come from the tap reports of the extracted top, one
corner a session. A lane's mean there is its tap plus the lane's mean
register arrival, which the session that writes the lane's views measures.
The taps spread 1.6 ps at SS and 1.3 ps at FF, against 10 ps allowed. The
top's own registers behind the fifth branch arrive about 26 ps after the
lanes' mean at SS, where the balance is made on the estimates of the clock
tree stage. The gated registers, the window registers among them, are the
top's latest sinks, up to 396.5 ps at SS. The
window branch, padded to the lanes at FF, is sized so that its registers'
mean at SS stays within 20 ps of the lanes'.

The flat rows come from the flat timing of both routed levels. Each lane has
3,472 clock sinks and the top's ``clk`` 2,354, and 18 of the sinks at each
level are spare flops. The unit's insertion is 396.5 ps (SS) and 212.5 ps
(FF), and its skew 82.5 ps and 58.4 ps, against 595 ps and 100 ps allowed
(flat_18). The clock nets of both levels route at twice the layers' spacing,
which the crosstalk bound asked for (xtalk_bound_2). The earliest top sinks are the transpose banks' SRAM pins, which
lead the registers that feed them by design (the specification, Clocking).

The last two rows are the sign-off's own mean arrivals at the port
registers, from which the port delays count, as read on release 1.8's
layout; they were not read again on route_unit_28. At TT they are 234.6 ps and
243.4 ps (signoff_unit_13).

The core treats each clock pin as one sink. It must balance the registers that
launch into the unit and capture from it to its own arrival at the unit's pin
plus the sign-off's mean latency of that pin, corner by corner. A difference
goes straight into the budgets of the pin table. Because every least delay is
0, a core register that launches early or captures late must cover the
difference with its own clock to output or its own hold margin. The hand-off
timing models hold these latencies in their arcs from the clock pins.

The two clock pins must also see the same edge at the same time. The unit
places its ``axi_clk`` sinks 2.7 ps after its own ``clk`` sinks at SS and
6.1 ps before them at FF (route_unit_28), against the 30 ps that the
specification allows, and any offset between the two pins adds to that on
every path between the clocks.

Resets
------

Both resets are active low and synchronous to their own clock, and either may
be asserted alone. Each level registers its reset pin and resets its logic from
that copy. The outputs are defined once ``rst_n`` has been low for two ``clk``
cycles and ``axi_rst_n`` for two ``axi_clk`` cycles, and the core must ignore
them before that, because the registers start in any state. Both resets are
timed as data, with the budgets of the pin table, and are held at 1 in shift.

==========================  ==================================  ==================================
event                       ``rst_n`` alone                     ``axi_rst_n`` alone
==========================  ==================================  ==================================
sampled low at an edge      ``uop_ready``, ``wakeup_valid``,    AXI ready and response valid
                            ``rf_rd_req`` and ``rf_wr_en`` low  signals low from the next
                            from the next cycle. Micro-ops in   ``axi_clk`` cycle. A held address
                            flight are dropped with no wakeup,  or data and pending responses are
                            and a slot offered in the cycle     dropped, and MODE returns to 0
                            before is not committed
while low                   returned reads and offered slots    micro-ops, counters and the
                            ignored, counters cleared, MODE     register-file ports are not
                            kept. AXI works, and a counter      affected. In-flight micro-ops
                            read is answered SLVERR with        keep the mode they were taken
                            STATUS[0] at 1                      with
first sampled high          at the edge that ends cycle ``d``:  ready signals high from the
                            ``uop_ready`` high in ``d+2``, so   second ``axi_clk`` cycle after
                            a micro-op offered in ``d+1`` is    that edge, and the first access
                            taken in ``d+2``                    is taken then
==========================  ==================================  ==================================

Note that in the eight cycles after a cycle with ``rst_n`` low, ``rf_wr_addr``,
``rf_wr_data`` and ``rf_wr_be`` may hold the values of a write that the reset
cut, while ``rf_wr_en`` stays low. The bench checks each reset alone in
mid-traffic with an access in the first cycle after it, and the four-state
check holds the control outputs known after reset in the unit's RTL and the
placed lane.

SERIAL
------

Release 1.3's top adds MODE bit 2, SERIAL, for a core that can not track
register hazards between its permute micro-ops. The core sets it with a
write of MODE and reads it back at MODE. While it is set, the core sees
``uop_ready`` fall in the cycle after each acceptance and stay low until the
second cycle after that micro-op's ``wakeup_valid``, so it never has more
than one micro-op in the unit and needs no dependence check of its own. The
core must still hold every register a micro-op reads until its wakeup, as
without SERIAL. A write reaches the issue logic two ``clk`` cycles after
OOB_KEEP and TAIL_KEEP do: micro-ops taken up to two cycles after the write's
``axi_clk`` edge still go under the old SERIAL, so a core that needs the bit
in effect should wait for the write's response and two more ``clk`` cycles
before it relies on it. A core reset keeps SERIAL and the AXI reset clears
it. The exact cycles are in the interface specification (SERIAL).

With SERIAL set, every read granted and a slot offered every cycle, a
micro-op is taken every 26 cycles (no-op) to 95 (gather), against 16 and 64
without it (signoff_serial_1). The hand-off's ``sdc/vperm_func.sdc`` holds
the multicycle path from ``s_axi_wvalid`` and ``s_axi_wdata[2]`` to ``clk``
(section SERIAL). Release 1.2's top has no SERIAL: MODE bit 2 reads 0 there.

Crosstalk
---------

Sign-off times every coupling as a capacitance to ground, and the router's
crosstalk cures are off. An own check bounds crosstalk instead
(``make xtalk-bound``): the flat timing of both routed levels, extracted with
every coupling kept, with the couplings of every net whose routed length
exceeds 50 um counted twice at SS and not at all at FF, and the long clock
nets at both factors in turn. The clock nets of both levels and the top's
status nets route at twice the layers' spacing, and x1 drivers of nets
spanning over 30 um are x2 (speed_909_2). In the lane, signal nets whose pins
span more than 35 um also keep twice the spacing, and their drivers take the
next drive of their family (route_lane_16).

In the lane, scan hops whose own net the global route takes over 50 um and
whose registers take their clock through different clock nets over 50 um are
padded to 35 ps of hold at FF (route_lane_17), and at the top the reset's
paths to its own registers get 15 ps more hold padding than the other ends
(route_unit_28). On route_lane_17 and route_unit_28 the bound keeps +12.0 ps
of setup at SS, from ``rst_n`` into lane 3's commit counter, against +24.8 ps
as extracted, and +5.2 ps of hold at FF, from ``uop_data[6]`` into the issue
queue, against +10.7 ps (xtalk_bound_6). Every bus between the levels keeps
over 100 ps of setup and over 53 ps of hold under the bound:

==========  ========  ============  ========================================  =================
bus         long      worst share   worst net at SS (lane pin)                setup at SS (ps)
            nets      of coupling
==========  ========  ============  ========================================  =================
window      609       0.852         ``win_data[191]`` of lane 0               +316.4 > +270.7
source      117       0.827         ``src_data[52]`` of lane 0                +413.6 > +331.4
spill       177       0.768         ``spill_inner_tx_mask[26]`` of lane 1     +229.7 > +180.9
status      68        0.592         ``stat_mask_count[29]`` of lane 3         +142.2 > +100.7
result      0         0.684         none long                                 +117.2 > +113.0
==========  ========  ============  ========================================  =================

A core that places long wires of its own beside the unit's pins, or that
needs crosstalk timed with timing windows, must do so with its own tools; the
bound takes no timing windows and leaves nets of 50 um or less as extracted.

Power
-----

The unit has one supply domain, VDD and VSS. The lanes carry their own rails
and M5 straps and nothing above M5, and the top lays M8 and M9 over the whole
die and joins its M8 straps to every lane strap that they cross.

=======  =====  ==================================================================
layer    level  shapes
=======  =====  ==================================================================
M1, M2   both   rails along the rows, 0.018 um wide
M5       lane   0.12 um straps in VDD and VSS pairs every 5.4 um, and a second set
                half a pitch apart over the SRAMs. They are the lane's supply pins
                (21 of each net)
M5       top    0.12 um straps over the top's own rows, every 2.7 um in the top
                region and 5.4 um in the channels, three pairs over each
                transpose-buffer SRAM, and stubs in the edge strips above each
                lane strap pair
M8       top    0.48 um straps running east to west, one of each net every 2.0 um
                (40 VDD and 41 VSS), and 0.24 um pieces along the edge strips
M9       top    3.2 um straps running north to south, one of each net every
                10.8 um (39 of each net), VSS 5.4 um west of VDD
=======  =====  ==================================================================

Via stacks join M5 to M8 wherever an M8 strap crosses a lane's M5 strap, 780
landings a rail in each lane (route_unit_15, and the 780 points a rail at
which the lane's drop run of signoff_lane_11 is fed), and M8 to M9 at every
crossing. The M9 straps are the unit's supply pins in the DEF, and the
hand-off LEF adds the M8 straps as further ports, 44 of VDD and 43 of VSS
(handoff_1, and the same in the LEF of route_unit_27).

The drop runs assume the bump map of the specification (Floorplan and sizes).
Each 16 um square pad joins the one or two M9 straps of its net that lie under
it, and the top's drop run takes each such strap as fed every 2 um along the
pad. ``scripts/bump_sources.py`` writes these points from the top's DEF, 24
straps and 216 points a rail on route_unit_27, where the top's drop run of
signoff_unit_13 is fed.

==========================  ======  ==============================  ==============================
row                         y (um)  VDD bumps, x (um)               VSS bumps, x (um)
==========================  ======  ==============================  ==============================
south, quarter height       20.853  23.848 to 373.848, every 50     48.848 to 398.848, every 50
north, three quarters       62.559  48.848 to 398.848, every 50     23.848 to 373.848, every 50
==========================  ======  ==============================  ==============================

That makes eight bumps of each net a row and 16 a rail, 25 um apart along a row
with the nets alternating. A core with other bump positions must run the top's
drop again at its own points.

Workload power at TT (0.70 V, 25 C), in func mode with the activity of the
workload run, at 1.1 GHz:

======================  ======  ===================  ==========  =========  ======  ==============
level and layout        total   SRAMs                lanes       cells      a rail  run
                        (mW)    (mW)                 (mW)        (mW)       (mA)
======================  ======  ===================  ==========  =========  ======  ==============
lane, route_lane_17     11.03   6.47, two SRAMs      none        4.55       15.8    signoff_lane_12
unit, route_unit_28     72.30   20.37, four SRAMs    44.11       7.81       103.3   signoff_unit_14
======================  ======  ===================  ==========  =========  ======  ==============

The unit row is the top's run, which counts each lane at the power of the
lane's own run. Each SRAM counts its Liberty power plus the 1.5 mW that the
locked limits give for it, since the sign-off adds that figure to each
instance. Every SRAM port's clock is gated with its enable, and the macro's
Liberty puts 1.345 pJ on every edge of ``rclk`` and ``wclk``, so an SRAM
draws 3.24 mW in a lane and 5.09 mW at the top (with the 1.5 mW). The 1.5 mW
does not scale with the clock. In the workload the staging SRAMs' ports are
enabled in 32.9% of the cycles, the queue SRAMs' in 20.3%, and the transpose
banks' in 93.6% (read) and 22.9% (write) (sram_duty_1). The current a rail is
the total at 0.70 V, which VDD brings in and VSS takes back.

The SRAM clock gates are ICGx8DC cells inside the SRAM wrapper, two a macro
and 24 in the unit. A core that reads the hand-off netlist sees them between
the tree and each macro clock pin. In shift mode they pass every edge, and
the SRAMs' enables are held low by ``test_mode``.

The static drop is shared between the levels, each fed at ideal points, at
the power of route_lane_17 and route_unit_28 above:

=====  ==============================  ==============================  ==============
rail   lane share (1% allowed)         top share (2% allowed)          sum (3%)
=====  ==============================  ==============================  ==============
VDD    0.28%, 1.94 mV, leaf clock      1.24%, 8.68 mV, bank 2          1.52%
VSS    0.23%, 1.62 mV, leaf clock      1.25%, 8.72 mV, bank 1          1.48%
run    signoff_lane_12                 signoff_unit_14                 signoff_all_9
=====  ==============================  ==============================  ==============

The lane's share is fed only at the top's 780 landings a rail, and the top's at
the bumps. The sum adds the worst point of each level, and the two lie at
different places. In the lane both rails are worst at a leaf clock buffer
(``clkbuf_leaf_0_clk``), and at the top at the transpose banks.

Figures on the SRAM's typical view
----------------------------------

``fakeregfile_64x64`` has one Liberty view, typical (0.7 V, 25 C), which every
corner reads, with twice the cells' derate on its arcs (0.90 early, 1.10 late).
It has no layout. The GDS holds an empty cell there, and DRC and LVS see only
its LEF pins. These figures rest on the view and are estimates:

=========================================  ==========================================  ==============
figure                                     value                                       run
=========================================  ==========================================  ==============
power of one SRAM                          3.24 mW in a lane and 5.09 mW at the top,   signoff_lane_11,
                                           each with the 1.5 mW added, against the     signoff_unit_13
                                           1.5 mW that the drop budget assumes
unit power                                 72.3 mW, 46.3 mW of it in the 12 SRAMs      signoff_unit_14
static drop of both levels                 worst points at the banks in the top        signoff_lane_11,
                                                                                       signoff_unit_13
timing at the SRAM pins at SS and FF       typical arcs with the derate above          signoff_lane_11,
                                                                                       signoff_unit_13,
                                                                                       flat_17
hold buffers at the transpose banks        111 of the top's 1,232 hold buffers, on     route_unit_27 (1.8)
                                           the banks' write data (the hold buffers
                                           of ``scripts/top_cells.py`` on paths that
                                           end at ``wdata_in``), the banks' clock
                                           pins being the top's earliest sinks
                                           (Clocking)
hand-off timing models at SS, TT and FF    SRAM arcs from the one view                 the release
                                                                                       record
=========================================  ==========================================  ==============

Open and not checked
--------------------

- The lane port budgets hold in all 32 groups of the four placements
  (flat_18, signoff_all_9).
- Hold buffers take 4.3% of the lane's cell area, its 148 single-end pads
  included, and 3.8% of the top's, against the 6% asked (route_lane_17,
  route_unit_28).
- Sign-off takes a register's clock arrival midway between its early and
  late clock paths, with the derates of 0.95 and 1.05, and over the top's
  own registers alone, since the lanes are macros there. Its mean therefore
  lies below the late arrivals of the tap report and the flat timing, which
  also count the lanes' registers. The port delays count from the sign-off
  figure.
- The paths between ``clk`` and ``axi_clk`` were timed only with both pins
  arriving at the same time. No offset between the pins was tried.
- The flat setup margin at SS is +26.1 ps inside each of the four lanes,
  each within 3 ps of the lane alone at its ``lane_index``, +24.8 ps inside
  the top, and +24.8 ps over the whole unit (flat_18). The 1.0 GHz grade
  gives +115.8 ps over the whole unit (grade_1000_5).
- Sign-off meets hold by +7.9 ps in the lane and +10.6 ps in the top
  (signoff_lane_12, signoff_unit_14), and the flat timing by +10.7 ps at FF
  and +19.0 ps at SS (flat_18).
  Sign-off's setup margins are +14.4 ps in the lane and +29.2 ps in the top.
- The top's flow ends at +0.8 ps of setup and +10.9 ps of hold against the
  lane's budget views, with the test ports held at 0 (route_unit_28).
- The crosstalk bound passes with +12.0 ps of setup at SS and +5.2 ps of hold
  at FF (xtalk_bound_6). It takes no timing windows and leaves nets of 50 um
  or less as extracted (Crosstalk).
- The SRAM clock gates pass every edge in shift mode, where the timer passes
  none through a gate whose SE is held at 1; only sign-off times the SRAM
  pins in shift mode.
- The drop is static only. Dynamic drop and current density were not checked,
  and the bump map is the specification's assumption, not a package's.
- Global routing ends with two tracks over the adjusted capacity in the
  lane and five in the top. Detailed routing clears them and ends with no
  marker at either level (route_lane_17, route_unit_28).
- The four-state reset check runs on the unit's RTL and the placed lane, not
  on the routed netlists.
- The unit SDCs take ``at_mean_arrival`` from the sign-off command's own
  script, which the hand-off folder does not hold (handoff_1).
- The pin table checks groups, edges, budgets and chains. It does not check
  the layer, and it covers the unit's pins, not the lane's.
