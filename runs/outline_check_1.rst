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

The full outputs are left in the build folder (build/owncheck/faults/outline and the
make output); the die, rows, pitch, channel and top-region lines are those of the table above.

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
