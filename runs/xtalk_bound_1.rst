Crosstalk bound 1
=================

Sign-off and the flat timing count every coupling capacitance as a capacitance to ground, so a
net's delay is timed as if its neighbours never switched. The router's crosstalk cures are off at
both levels (top_cells_6), and the buses into and over the lanes are long M6 wires. No timer here
computes crosstalk delay, so an own check bounds it: the flat timing of both routed levels is
repeated with the couplings of every long net counted twice at SS and not at all at FF. It ran on
release 1.4's layouts, rebuilt byte for byte (top ``6_final.def`` sha1
``1a48f2d9a909``, route_unit_23; lane ``4c7e85cfbe41``, route_lane_12)::

  make NUM_CORES=4 lane-gds lane-views unit-gds
  make xtalk-inputs xtalk-bound     # 3 s and 18 s
  make xtalk-all                    # 22 s
  make xtalk-fault                  # 18 s, must fail

``make signoff`` runs ``make xtalk-inputs xtalk-bound`` as its step ``xtalk-bound``, right after
the flat timing. CI does not run it, since it has no routed layout.

Method
------

A coupling between a victim and an aggressor carries the difference of their voltages. An
aggressor that switches against the victim during its edge draws up to twice the charge of a
grounded capacitance through it, and one that switches with the victim draws none. Grounding a
net's couplings at twice their value therefore bounds its delay from above, and at zero from
below, for any aggressor with an edge no faster than the victim's, whenever it switches. Setup
is bounded at SS with factor 2 and hold at FF with factor 0, on top of the derates and
uncertainty of the func constraints.

- Extraction. The final report's SPEF (and the route trim's, which uses the same command) does
  keep couplings, but only those over the extractor's default threshold, and grounds the rest.
  ``make xtalk-inputs`` copies both levels' final database, netlist, DEF and SPEF and extracts
  each copy again at threshold 0 (``flow/coupling_rc.tcl``, ``6_final_cc.spef``). Each net's total
  is the same in both files, which ``scripts/xtalk_nets.py`` checks for every net it bounds.
- Long nets. Lengths are the routed wire of each net in ``6_final.odb``. A net that crosses a
  lane's boundary is one net in the flat timing, so its length is that of the top's wire plus the
  lane's wire behind each lane pin it reaches, counted again in every lane instance. A net over
  50 um is bounded whole, at both levels: a lane net may be bounded in one instance and not in
  another, so the lane's long nets are written once for each instance and read with ``-path``.
- Timing. ``flow/xtalk_bound.tcl`` reads the unit through the flat timing's own procs (full
  SPEFs, annotation limit, func constraints) and then the long nets' SPEFs with ``read_spef
  -coupling_reduction_factor``. Every bounded net's capacitance must then have moved by exactly
  its couplings times the factor less one, or the run stops. The drivers without parasitics are
  counted again after each read against the flat timing's limit of 50.
- Clock nets. A factor on the clock nets moves the launching and the capturing clock alike, so
  the long clock nets are read once at the data nets' factor and once at the other one, and the
  worse of the two slacks counts.

The timer honours the option. In a session of the lane alone, net ``_03512_`` (staging SRAM read
data, 14.73 fF of couplings) has 23.44 fF of wire as extracted, 38.17 fF read at factor 2 and
8.72 fF at factor 0. In the flat unit, window bit 0 (top net ``_03709_`` with
``win_data[0]`` of lanes 0 and 1, 10.13 fF of couplings) goes from 18.50 to 28.63 fF.

==============================  ==================  ==================
extraction                      lane                top
==============================  ==================  ==================
couplings, final report         150,164             179,882
coupling share, final report    26.3%               47.0%
couplings, threshold 0          1,015,820           662,440
coupling share, threshold 0     50.0%               55.3%
==============================  ==================  ==================

The shares are of all net capacitance in the SPEF, pins left out.

Results
-------

3,293 flat nets are longer than 50 um (5,038 nets of the two levels), 106 of them clock nets.
The constraints were read as they stand, clk 1000.0 ps and ``axi_clk`` 2000.0 ps, with the
lane's clk at 1000.0 ps. Worst slack, in ps:

====================  ============  ==============  ==========
check                 flat timing   long nets       all nets
                                    bounded         bounded
====================  ============  ==============  ==========
setup at SS           +9.6          +8.5            -39.4
hold at FF            +10.9         +7.0            -1.9
====================  ============  ==============  ==========

From ``build/xtalk/bound/report.txt``::

  check         nominal  clock same  clock other    bound  worst path under the bound
  setup at SS      +9.6        +8.5        +10.6     +8.5  u_plan.row_count_q[2]$_DFFE_PP_/QN -> u_plan.plan_cross[7]$_DFFE_PP_/D
  hold at FF      +10.9        +7.0        +10.2     +7.0  uop_data[32] -> u_issue.tag_queue[12][0]$_DFFE_PP_/D
  xtalk bound: PASS, setup +8.5 ps at SS, hold +7.0 ps at FF

The worst setup stays on the flat timing's own path inside the top, whose wires are short. The
worst hold moves to an input of the issue queue with the clock nets at 0: its input delay counts
from the clock of a reference register in lane 2, which the bound moves further than the
capturing register in the top. With the clock nets bounded the sinks move by up to +35.1 and
-37.6 ps at SS and +20.7 and -22.0 ps at FF.

Buses
-----

==========  ================================  ===========  =====  =====================
bus         lane pins                         flat nets    long   worst coupling share
==========  ================================  ===========  =====  =====================
window      ``win_data``, ``win_cmd_*``       701          610    0.837, ``_04277_``
                                                                  (``win_data[231]``)
source      ``src_valid``, ``src_data``       260          110    0.814, ``_03267_``
                                                                  (``src_data[26]``)
spill       ``spill_inner_*``,                850          206    0.667, ``_02992_``
            ``spill_outer_*``                                     (``spill_outer_tx_mask[9]``)
status      ``stat_*``                        240          44     0.658, ``_02578_``
                                                                  (``stat_staged_word[0]``)
result      ``rf_wr_en``, ``rf_wr_addr``,     328          0      0.696, ``net531``
            ``rf_wr_data``, ``rf_wr_be``                          (``rf_wr_data[57]``)
==========  ================================  ===========  =====  =====================

The window bus runs from the top's window registers to the lanes, the source bus from each
lane's staging registers to the top's source register, the spill links from lane to lane across
the top, the status bus from the lanes to the top's control logic, and the result bus from each
lane's write port to the unit's register-file write ports. A flat net counts once, so each spill
link counts once and each unused spill pin of lanes 0 and 3 apart. The result nets are at most
15.2 um long, and none is bounded. The share is of the net's extracted capacitance, pins left
out.

Worst slack through each bus, nominal and with the data nets bounded, and the nets whose own
stage (driver input to latest load) moves most::

  window  win_*      701   610  0.837  _04277_ (u_lane2/win_data[231])               +116.1 > +71.7     +78.6 > +68.0
  source  src_*      260   110  0.814  _03267_ (u_lane3/src_data[26])               +452.9 > +373.0     +81.2 > +77.9
  spill   spill_*    850   206  0.667  _02992_ (u_lane2/spill_outer_tx_mask[9])     +316.9 > +258.6    +101.8 > +86.9
  status  stat_*     240    44  0.658  _02578_ (u_lane0/stat_staged_word[0])        +247.4 > +188.6     +72.6 > +57.9
  result  rf_wr_*    328     0  0.696  net531 (u_lane1/rf_wr_data[57])              +221.6 > +221.6     +76.7 > +76.7

  window  SS     _04272_ (u_lane2/win_data[226])            0.805   90.4 >  137.0 ( +46.6)  +480.4 >  +412.9
  window  FF     _04277_ (u_lane2/win_data[231])            0.837   25.8 >   11.6 ( -14.2)   +99.2 >   +74.7
  source  SS     _02471_ (u_lane0/src_data[7])              0.812   93.8 >  148.9 ( +55.1)  +488.0 >  +414.8
  source  FF     _03267_ (u_lane3/src_data[26])             0.814   40.6 >   15.9 ( -24.6)  +126.9 >   +92.8
  spill   SS     net1312 (u_lane1/spill_inner_rx_mask[14])  0.590   98.1 >  137.8 ( +39.8)  +373.3 >  +292.4
  spill   FF     _02739_ (u_lane1/spill_inner_tx_mask[15])  0.630   44.0 >   24.1 ( -19.9)  +154.7 >  +119.1
  status  SS     _02578_ (u_lane0/stat_staged_word[0])      0.658   72.1 >  111.3 ( +39.2)  +590.6 >  +538.3
  status  FF     _02578_ (u_lane0/stat_staged_word[0])      0.658   36.5 >   16.3 ( -20.2)  +115.2 >   +86.3
  result  SS     net651 (u_lane0/rf_wr_data[22])            0.475   76.9 >   80.1 (  +3.2)  +302.4 >  +271.6
  result  FF     net575 (u_lane2/rf_wr_data[33])            0.291   31.2 >   29.5 (  -1.7)  +113.8 >   +98.6

The window and source nets are about four fifths coupling, and each of their stages grows by
45 to 55 ps at SS. The window bus keeps the least setup under the bound, +71.7 ps, on the path
from ``u_tbuf.win_data_west[129]`` to the unit's ``scan_out[73]``. The result nets move only
through the slew of the lanes' long nets before them.

All nets
--------

With every net bounded (``make xtalk-all``, a record with no target) setup falls to -39.4 ps at
SS on ``u_lane0/u_select.early_rank[17]`` to ``u_lane0/u_select.select_byte[19]`` and hold to
-1.9 ps at FF on ``u_lane2/u_read.data[56]`` to the staging SRAM's ``wdata_in[56]``. Both paths
lie inside a lane on short wires, which the 50 um cut leaves as extracted.

Seen to fail
------------

``make xtalk-fault`` runs the bound on a copy of the long nets whose 610 window nets keep three
times their couplings, six times as extracted at SS. Twice their couplings still left +26.0 ps
on the bus::

  xtalk nets: couplings of 610 long window nets times 3 in the long-net SPEFs
  setup at SS      +9.6       -31.1         -1.9    -31.1  u_tbuf.win_data_west[129]$_DFF_P_/QN -> scan_out[73]
  xtalk bound: FAIL, setup -31.1 ps at SS, hold +7.0 ps at FF
  make: *** [Makefile:554: xtalk-fault] Error 1

With one long net (``_01330_``) taken out of lane 2's long-net SPEF, the session stopped on the
capacitance check::

  xtalk bound: u_lane2/_01330_ has 21.9364 fF, 27.1340 fF expected with its couplings times 2

At 909 ps
---------

With copies of both func SDCs at clk 909 ps and ``axi_clk`` 1818 ps, on the same layouts, the
flat timing has -81.4 ps of setup at SS, the bound -82.5 ps and all nets bounded -130.4 ps; hold
is unchanged. The window bus falls from +25.1 to -19.3 ps under the bound, the only bus below 0,
so the 909 ps layouts must leave the window nets more than the flat timing asks.

Not covered
-----------

- Timing windows: every aggressor is taken to switch against the victim at its edge, which is
  pessimistic, and aggressor edges faster than the victim's, which can cost more than twice the
  coupling, are not bounded.
- Nets of 50 um or less are timed as extracted. The all-nets record shows that lane paths on
  short wires would fail if they were bounded too.
- Clock nets are bounded together, not the launching branch against the capturing one, so skew
  from crosstalk is not bounded. Output delays stay at their reference's nominal arrival (the
  flat timing's own reading), while input delays follow their reference register.
- Hold at SS and setup at FF, shift mode, and the lane alone in its placements. Func mode at FF
  also times the scan paths, whose hold was the flat timing's worst (+10.9 ps in both modes).
- Glitches on quiet nets, and the extraction's single rule set.
