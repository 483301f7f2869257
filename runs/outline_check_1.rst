Outline check 1
===============

The floorplan check, ``scripts/check_floorplan.py``, now takes the levels
of both products, ``vperm_lane`` and ``vperm`` of the current product and
``vperm_wide_lane`` and ``vperm_wide`` of the wide-pitch product, and holds
each to its own planned outline, from one table of planned figures per
level. A level's settings come from the files that the Makefile's
``CONFIGS_<level>`` list names, in that order; a top reads the lane abstract
of its own lane level, whose macro is ``vperm_lane`` in both products; and
the utilization at the start counts the level's own synthesized netlist.
A missing input ends the check with exit 2 and no count line, and a signal
pin that matches no planned edge fails the pin item. The script and
``make outline-fault`` are those of commit ``bbce0aa``.

Plan and measured outline
-------------------------

A lane level is held to its die within 0.01 um and to its rows and sites
from the 1.08 um margin at its south-west corner. A top's die is computed
from its lane level's die, the 2.016 um edge strip, four channels of
9.96 um and the top region, as its ``config.mk`` computes it, and is held
to it within 0.01 um. Its lane abstract must be its lane level's size, the
lane pitches (centre to centre of lanes 0 and 1, of lanes 2 and 3, and of
the two inner lanes around the top region) are held to the plan within
0.1 um, each channel lies between 9.86 um (0.1 um under the planned
9.96 um, as the lanes land on the M5 pitch) and 10 um, and the top region,
the space between lanes 1 and 2 less two planned channels, is held within
0.1 um. Both products' lanes start at 54% and their tops' cores outside
the lanes at most at 54%. The current product's figures are those of the
integration notes (Outline).

========================  ====================  ====================  ====================  ====================
figure                    vperm plan            vperm measured        vperm_wide plan       vperm_wide measured
========================  ====================  ====================  ====================  ====================
lane die                  77.706 x 79.380 um    77.706 x 79.380 um    99.306 x 62.100 um    99.306 x 62.100 um
lane rows x sites         286 x 1399            286 x 1399            222 x 1799            222 x 1799
lane rows' corner         (1.08, 1.08) um       (1.080, 1.080) um     (1.08, 1.08) um       (1.080, 1.080) um
lane utilization start    54% +- 1.5            54.3%                 54% +- 1.5            54.4%
top die                   422.696 x 83.412 um   422.696 x 83.412 um   533.096 x 66.132 um   533.096 x 66.132 um
lane pitch 0/1 and 2/3    87.666 um             87.648 um             109.266 um            109.248 um
lane pitch 1/2            165.626 um            165.618 um            211.226 um            211.218 um
channels 0/1 and 2/3      9.96 um, at most 10   9.942 um              9.96 um, at most 10   9.942 um
top region                68.0 um               67.992 um             92.0 um               91.992 um
top utilization start     at most 54%           24.1%                 at most 54%           24.2%
========================  ====================  ====================  ====================  ====================

The wide lane's pins are held to their own sides: ``spill_inner_*``,
``win_*`` and ``src_*`` west, ``rf_*`` north, ``spill_outer_*`` east,
``clk`` within 1 um of the middle of the south edge, and the south groups
(``seq_*``, ``stat_*``, ``rst_n``, ``test_mode``, ``scan_en``,
``lane_index*``, ``scan_in*``, ``scan_out*``) on the south edge on M5 within
25 um of the inner (west) corner, with ``rst_n`` nearest it. Its 129 pins
lie from 1.020 to 20.940 um, ``rst_n`` at 1.020 um and ``test_mode`` next
at 1.164 um.

Layouts
-------

The placed DEFs are those of the four levels' placement databases, written
by the placed-report rule of each level (``build/LEVEL/placed.def``) with
``make -o`` on the level's ``3_place.odb``, so that no layout stage ran.

=================  ================  ============================
level              placed DEF sha1   placement database sha1
=================  ================  ============================
vperm_lane         ``d9497681fc13``  ``6adc8c15016e``
vperm              ``b670e205ccb4``  ``74f463e2306b``
vperm_wide_lane    ``f404bfadc8c4``  ``faeeeed3ae3f``
vperm_wide         ``1198a864b578``  ``4e350851eb24``
=================  ================  ============================

The platform, floorplan and placement signatures of all four levels match
the checkout, but the sources' dates (RTL, constraints and the synthesis
script) are newer than the synthesized netlists, so a plain
``make check-floorplan`` would start synthesis again. Both products were
therefore checked with their placed DEFs marked old::

  make -o build/vperm_lane/placed.def -o build/vperm/placed.def check-floorplan
  make PRODUCT=vperm_wide -o build/vperm_wide_lane/placed.def -o build/vperm_wide/placed.def check-floorplan

Both passed, every item of every level; the wide product passes the
existing items (keep-outs, pins, north pin alignment, layers, scan chains)
as well as the new ones.

Current product (``d9497681fc13``, ``b670e205ccb4``)::

  vperm_lane: build/vperm_lane/placed.def
  pass  die 77.706 x 79.380 um, planned 77.706 x 79.380
  pass  286 rows of 1399 sites, planned 286 of 1399
  pass  rows from (1.080, 1.080) um of the die's corner, margin 1.08
  pass  utilization at the start 54.3% (2700 um2 cells, 468 um2 SRAMs, core 5834 um2), target 54.0%
  pass  u_staging.u_staging_ram.u_macro (fakeregfile_64x64) placed N, allowed R0 (N) or MY (FN)
  pass  u_staging.u_staging_ram.u_macro inside the die
  pass  u_write.u_queue_ram.u_macro (fakeregfile_64x64) placed FN, allowed R0 (N) or MY (FN)
  pass  u_write.u_queue_ram.u_macro inside the die
  pass  no cell within 2.0 x 2.0 um of u_staging.u_staging_ram.u_macro
  pass  no cell within 2.0 x 2.0 um of u_write.u_queue_ram.u_macro
  pass  every signal pin on its edge
  pass  clk -0.009 um from the middle of the south edge
  pass  signal routing up to M5, planned M5
  pass  no signal pin above M5
  pass  supply pins on M5, planned M5
  pass  3462 scan flops, 0 others
  pass  16 chains from scan_in to scan_out
  pass  chains of 207 to 217 flops, at most 250, 3462 of 3462 scan flops
  0 failed
  vperm: build/vperm/placed.def
  pass  die 422.696 x 83.412 um, planned 422.696 x 83.412
  pass  top utilization at the start 24.1% of the core outside the lanes, at most 54.0%
  pass  u_lane0 (vperm_lane) placed FN, allowed R0 (N) or MY (FN)
  pass  u_lane0 inside the die
  pass  u_lane1 (vperm_lane) placed FN, allowed R0 (N) or MY (FN)
  pass  u_lane1 inside the die
  pass  u_lane2 (vperm_lane) placed N, allowed R0 (N) or MY (FN)
  pass  u_lane2 inside the die
  pass  u_lane3 (vperm_lane) placed N, allowed R0 (N) or MY (FN)
  pass  u_lane3 inside the die
  pass  u_tbuf.u_bank0.u_macro (fakeregfile_64x64) placed FN, allowed R0 (N) or MY (FN)
  pass  u_tbuf.u_bank0.u_macro inside the die
  pass  u_tbuf.u_bank1.u_macro (fakeregfile_64x64) placed FN, allowed R0 (N) or MY (FN)
  pass  u_tbuf.u_bank1.u_macro inside the die
  pass  u_tbuf.u_bank2.u_macro (fakeregfile_64x64) placed N, allowed R0 (N) or MY (FN)
  pass  u_tbuf.u_bank2.u_macro inside the die
  pass  u_tbuf.u_bank3.u_macro (fakeregfile_64x64) placed N, allowed R0 (N) or MY (FN)
  pass  u_tbuf.u_bank3.u_macro inside the die
  pass  no cell within 1.0 x 0.54 um of u_lane0
  pass  no cell within 1.0 x 0.54 um of u_lane1
  pass  no cell within 1.0 x 0.54 um of u_lane2
  pass  no cell within 1.0 x 0.54 um of u_lane3
  pass  no cell within 1.0 x 0.54 um of u_tbuf.u_bank0.u_macro
  pass  no cell within 1.0 x 0.54 um of u_tbuf.u_bank1.u_macro
  pass  no cell within 1.0 x 0.54 um of u_tbuf.u_bank2.u_macro
  pass  no cell within 1.0 x 0.54 um of u_tbuf.u_bank3.u_macro
  pass  four lanes, found 4
  pass  lanes from west to east: u_lane0 u_lane1 u_lane2 u_lane3
  pass  u_lane0 is FN, planned FN
  pass  u_lane1 is FN, planned FN
  pass  u_lane2 is N, planned N
  pass  u_lane3 is N, planned N
  pass  lane abstract 77.706 x 79.380 um, planned (vperm_lane) 77.706 x 79.380
  pass  lane pitch u_lane0 to u_lane1 87.648 um, planned 87.666 +- 0.1
  pass  lane pitch u_lane2 to u_lane3 87.648 um, planned 87.666 +- 0.1
  pass  lane pitch u_lane1 to u_lane2 165.618 um, planned 165.626 +- 0.1
  pass  channel between u_lane0 and u_lane1 9.942 um, 9.86 to 10.0 (planned 9.96)
  pass  channel between u_lane2 and u_lane3 9.942 um, 9.86 to 10.0 (planned 9.96)
  pass  top region 67.992 um (lanes 1 to 2 less two channels of 9.96), planned 68.0 +- 0.1
  pass  west strip 2.046 um, 2.0 to 2.1
  pass  east strip 2.030 um, 2.0 to 2.1
  pass  south strip 2.016 um, 2.0 to 2.1
  pass  north strip 2.016 um, 2.0 to 2.1
  pass  every signal pin on its edge
  pass  north pins straight above their lane pins
  pass  signal routing up to M7, planned M7
  pass  no signal pin above M7
  pass  supply pins on M9, planned M9
  pass  2418 scan flops, 0 others
  pass  12 chains from scan_in to scan_out
  pass  chains of 68 to 214 flops, at most 250, 2418 of 2418 scan flops
  0 failed

Wide-pitch product (``f404bfadc8c4``, ``1198a864b578``)::

  vperm_wide_lane: build/vperm_wide_lane/placed.def
  pass  die 99.306 x 62.100 um, planned 99.306 x 62.100
  pass  222 rows of 1799 sites, planned 222 of 1799
  pass  rows from (1.080, 1.080) um of the die's corner, margin 1.08
  pass  utilization at the start 54.4% (2700 um2 cells, 468 um2 SRAMs, core 5823 um2), target 54.0%
  pass  u_staging.u_staging_ram.u_macro (fakeregfile_64x64) placed N, allowed R0 (N) or MY (FN)
  pass  u_staging.u_staging_ram.u_macro inside the die
  pass  u_write.u_queue_ram.u_macro (fakeregfile_64x64) placed FN, allowed R0 (N) or MY (FN)
  pass  u_write.u_queue_ram.u_macro inside the die
  pass  no cell within 2.0 x 2.0 um of u_staging.u_staging_ram.u_macro
  pass  no cell within 2.0 x 2.0 um of u_write.u_queue_ram.u_macro
  pass  every signal pin on its edge
  pass  129 pins of the south groups on the S edge on M5 within 25.0 um of the inner (west) corner, 1.020 to 20.940 um
  pass  rst_n nearest the inner corner of the south groups: rst_n at 1.020 um, then test_mode at 1.164 um
  pass  clk -0.009 um from the middle of the south edge
  pass  signal routing up to M5, planned M5
  pass  no signal pin above M5
  pass  supply pins on M5, planned M5
  pass  3462 scan flops, 0 others
  pass  16 chains from scan_in to scan_out
  pass  chains of 207 to 217 flops, at most 250, 3462 of 3462 scan flops
  0 failed
  vperm_wide: build/vperm_wide/placed.def
  pass  die 533.096 x 66.132 um, planned 533.096 x 66.132
  pass  top utilization at the start 24.2% of the core outside the lanes, at most 54.0%
  pass  u_lane0 (vperm_lane) placed FN, allowed R0 (N) or MY (FN)
  pass  u_lane0 inside the die
  pass  u_lane1 (vperm_lane) placed FN, allowed R0 (N) or MY (FN)
  pass  u_lane1 inside the die
  pass  u_lane2 (vperm_lane) placed N, allowed R0 (N) or MY (FN)
  pass  u_lane2 inside the die
  pass  u_lane3 (vperm_lane) placed N, allowed R0 (N) or MY (FN)
  pass  u_lane3 inside the die
  pass  u_tbuf.u_bank0.u_macro (fakeregfile_64x64) placed FN, allowed R0 (N) or MY (FN)
  pass  u_tbuf.u_bank0.u_macro inside the die
  pass  u_tbuf.u_bank1.u_macro (fakeregfile_64x64) placed FN, allowed R0 (N) or MY (FN)
  pass  u_tbuf.u_bank1.u_macro inside the die
  pass  u_tbuf.u_bank2.u_macro (fakeregfile_64x64) placed N, allowed R0 (N) or MY (FN)
  pass  u_tbuf.u_bank2.u_macro inside the die
  pass  u_tbuf.u_bank3.u_macro (fakeregfile_64x64) placed N, allowed R0 (N) or MY (FN)
  pass  u_tbuf.u_bank3.u_macro inside the die
  pass  no cell within 1.0 x 0.54 um of u_lane0
  pass  no cell within 1.0 x 0.54 um of u_lane1
  pass  no cell within 1.0 x 0.54 um of u_lane2
  pass  no cell within 1.0 x 0.54 um of u_lane3
  pass  no cell within 1.0 x 0.54 um of u_tbuf.u_bank0.u_macro
  pass  no cell within 1.0 x 0.54 um of u_tbuf.u_bank1.u_macro
  pass  no cell within 1.0 x 0.54 um of u_tbuf.u_bank2.u_macro
  pass  no cell within 1.0 x 0.54 um of u_tbuf.u_bank3.u_macro
  pass  four lanes, found 4
  pass  lanes from west to east: u_lane0 u_lane1 u_lane2 u_lane3
  pass  u_lane0 is FN, planned FN
  pass  u_lane1 is FN, planned FN
  pass  u_lane2 is N, planned N
  pass  u_lane3 is N, planned N
  pass  lane abstract 99.306 x 62.100 um, planned (vperm_wide_lane) 99.306 x 62.100
  pass  lane pitch u_lane0 to u_lane1 109.248 um, planned 109.266 +- 0.1
  pass  lane pitch u_lane2 to u_lane3 109.248 um, planned 109.266 +- 0.1
  pass  lane pitch u_lane1 to u_lane2 211.218 um, planned 211.226 +- 0.1
  pass  channel between u_lane0 and u_lane1 9.942 um, 9.86 to 10.0 (planned 9.96)
  pass  channel between u_lane2 and u_lane3 9.942 um, 9.86 to 10.0 (planned 9.96)
  pass  top region 91.992 um (lanes 1 to 2 less two channels of 9.96), planned 92.0 +- 0.1
  pass  west strip 2.046 um, 2.0 to 2.1
  pass  east strip 2.030 um, 2.0 to 2.1
  pass  south strip 2.016 um, 2.0 to 2.1
  pass  north strip 2.016 um, 2.0 to 2.1
  pass  every signal pin on its edge
  pass  north pins straight above their lane pins
  pass  signal routing up to M7, planned M7
  pass  no signal pin above M7
  pass  supply pins on M9, planned M9
  pass  2418 scan flops, 0 others
  pass  12 chains from scan_in to scan_out
  pass  chains of 68 to 214 flops, at most 250, 2418 of 2418 scan flops
  0 failed

Wrong outlines
--------------

``make outline-fault`` runs each level's check on the other product's
placed DEF of the same level. As with the project's other fault targets it
must end in error, and it does so only when every cross run exited 1 with a
failed die line and its count line; a run that passed or could not run
leaves the target passing. It ended in error with 4 of 4 rejected::

  rejected: vperm_wide_lane check on the vperm_lane layout, 5 failed
  FAIL  die 77.706 x 79.380 um, planned 99.306 x 62.100
  rejected: vperm_lane check on the vperm_wide_lane layout, 3 failed
  FAIL  die 99.306 x 62.100 um, planned 77.706 x 79.380
  rejected: vperm_wide check on the vperm layout, 15 failed
  FAIL  die 422.696 x 83.412 um, planned 533.096 x 66.132
  rejected: vperm check on the vperm_wide layout, 18 failed
  FAIL  die 533.096 x 66.132 um, planned 422.696 x 83.412
  outline fault: 4 of 4 wrong outlines rejected
  make: *** [Makefile:337: outline-fault] Error 1

Both of its alarms were seen once. With ``OUTLINE_CROSS="vperm_lane:vperm_lane
vperm_wide:vperm"`` the current lane's check passed on its own layout, was
reported as not rejected, and the target passed with 1 of 2 rejected; with
``OUTLINE_CROSS=vperm_lane:nolevel`` the check ended with exit 2 on the
missing DEF, and the target passed with 0 of 1.

The failed lines of each cross run (the other lines passed):

``vperm_wide_lane`` on the current lane (``d9497681fc13``)::

  vperm_wide_lane: build/vperm_lane/placed.def
  FAIL  die 77.706 x 79.380 um, planned 99.306 x 62.100
  FAIL  286 rows of 1399 sites, planned 222 of 1799
  FAIL  every signal pin on its edge (129, such as lane_index[0] not on the S edge)
  FAIL  129 pins of the south groups on the S edge on M5 within 25.0 um of the inner (west) corner, 0.042 to 0.042 um (129 not, such as lane_index[0] not on the S edge)
  FAIL  rst_n nearest the inner corner of the south groups: lane_index[0] at 0.042 um, then lane_index[1] at 0.042 um
  5 failed

``vperm_lane`` on the wide lane (``f404bfadc8c4``)::

  vperm_lane: build/vperm_wide_lane/placed.def
  FAIL  die 99.306 x 62.100 um, planned 77.706 x 79.380
  FAIL  222 rows of 1799 sites, planned 286 of 1399
  FAIL  every signal pin on its edge (129, such as lane_index[0] not on the W edge)
  3 failed

``vperm_wide`` on the current top (``b670e205ccb4``)::

  vperm_wide: build/vperm/placed.def
  FAIL  die 422.696 x 83.412 um, planned 533.096 x 66.132
  FAIL  u_lane3 inside the die
  FAIL  no cell within 1.0 x 0.54 um of u_lane0 (566, such as PHY_EDGE_ROW_100_2_Left_2454)
  FAIL  no cell within 1.0 x 0.54 um of u_lane1 (1024, such as PHY_EDGE_ROW_100_3_Left_1850)
  FAIL  no cell within 1.0 x 0.54 um of u_lane2 (555, such as PHY_EDGE_ROW_100_4_Left_398)
  FAIL  no cell within 1.0 x 0.54 um of u_lane3 (544, such as PHY_EDGE_ROW_100_5_Left_3670)
  FAIL  lane pitch u_lane0 to u_lane1 87.648 um, planned 109.266 +- 0.1
  FAIL  lane pitch u_lane2 to u_lane3 87.648 um, planned 109.266 +- 0.1
  FAIL  lane pitch u_lane1 to u_lane2 165.618 um, planned 211.226 +- 0.1
  FAIL  channel between u_lane0 and u_lane1 -11.658 um, 9.86 to 10.0 (planned 9.96)
  FAIL  channel between u_lane2 and u_lane3 -11.658 um, 9.86 to 10.0 (planned 9.96)
  FAIL  top region 46.392 um (lanes 1 to 2 less two channels of 9.96), planned 92.0 +- 0.1
  FAIL  east strip -19.570 um, 2.0 to 2.1
  FAIL  north strip 19.296 um, 2.0 to 2.1
  FAIL  north pins straight above their lane pins (624, such as rf_rd_addr[0] -10.800 um from u_lane0/rf_rd_addr[0])
  15 failed

``vperm`` on the wide top (``1198a864b578``)::

  vperm: build/vperm_wide/placed.def
  FAIL  die 533.096 x 66.132 um, planned 422.696 x 83.412
  FAIL  u_lane0 inside the die
  FAIL  u_lane1 inside the die
  FAIL  u_lane2 inside the die
  FAIL  u_lane3 inside the die
  FAIL  no cell within 1.0 x 0.54 um of u_lane0 (183, such as STRIP_ROW_u_lane0_240_TAP_0)
  FAIL  no cell within 1.0 x 0.54 um of u_lane1 (261, such as STRIP_ROW_u_lane1_240_TAP_0)
  FAIL  no cell within 1.0 x 0.54 um of u_lane2 (268, such as STRIP_ROW_u_lane2_240_TAP_0)
  FAIL  no cell within 1.0 x 0.54 um of u_lane3 (183, such as STRIP_ROW_u_lane3_240_TAP_0)
  FAIL  lane pitch u_lane0 to u_lane1 109.248 um, planned 87.666 +- 0.1
  FAIL  lane pitch u_lane2 to u_lane3 109.248 um, planned 87.666 +- 0.1
  FAIL  lane pitch u_lane1 to u_lane2 211.218 um, planned 165.626 +- 0.1
  FAIL  channel between u_lane0 and u_lane1 31.542 um, 9.86 to 10.0 (planned 9.96)
  FAIL  channel between u_lane2 and u_lane3 31.542 um, 9.86 to 10.0 (planned 9.96)
  FAIL  top region 113.592 um (lanes 1 to 2 less two channels of 9.96), planned 68.0 +- 0.1
  FAIL  east strip 23.630 um, 2.0 to 2.1
  FAIL  north strip -15.264 um, 2.0 to 2.1
  FAIL  north pins straight above their lane pins (624, such as rf_rd_addr[0] +10.800 um from u_lane0/rf_rd_addr[0])
  18 failed

Reset at the corner
-------------------

The cross runs move every south-group pin at once. With ``rst_n`` alone
moved 29 um east in a copy of the wide lane's DEF (sha1 ``710c7b813abe``)::

  sed 's/+ FIXED ( 1020 42 ) N ;/+ FIXED ( 30020 42 ) N ;/' build/vperm_wide_lane/placed.def \
    > build/owncheck/faults/outline/rst_n_far.def
  python3 scripts/check_floorplan.py vperm_wide_lane --def build/owncheck/faults/outline/rst_n_far.def

both corner items fail and every other item passes::

  vperm_wide_lane: build/owncheck/faults/outline/rst_n_far.def
  FAIL  129 pins of the south groups on the S edge on M5 within 25.0 um of the inner (west) corner, 1.164 to 30.020 um (1 not, such as rst_n 30.020 um from the corner)
  FAIL  rst_n nearest the inner corner of the south groups: test_mode at 1.164 um, then scan_en at 1.308 um
  2 failed
