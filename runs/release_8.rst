Release 8
=========

Release 1.7 is tag ``v1.7``, commit ``e7fd2ac``. In a fresh clone of it, beside the project's
lock and with an empty build folder, this ran::

  make signoff SIGNOFF_FLAGS=--release

It took 74 min 31 s (run release_8). It built all four levels from the committed files and gave
SIGNOFF PASS under the release bars, with the locked bench and its fixed-turn contention run at
909 ps, for ``vperm_lane`` (29 passed), ``vperm`` (31 passed, rebuilt 6 of 6, record 25 of 25),
``vperm_wide_lane`` (29 passed) and ``vperm_wide`` (31 passed, rebuilt 6 of 6, record 25 of 25).
The current product passed 26 of 26 steps. The wide-pitch product passed 19 of 24: its crosstalk
bound, the top's hold-buffer share, the spare reach of one top cell, two lane port-budget groups
and the H-tree's tap spread with the ``axi_clk`` offset fail, as signoff/pending lists. Each
product's hand-off step passed. CI passed 21 of 21 on another clean clone of the commit after
the tag that holds the README (ci_18).

Layouts
-------

The clone rebuilt all four layouts byte for byte (``6_final.def`` sha1):

==================  ================  ==================
level               sha1              run
==================  ================  ==================
vperm_lane          d71e1654d68a      route_lane_15
vperm               5a5988db01bc      route_unit_26
vperm_wide_lane     a82c7b0ea793      route_wide_lane_2
vperm_wide          1417df5729dc      route_wide_2
==================  ================  ==================

``runs/route_unit_26.png`` and ``runs/route_wide_2.png`` show the two products. The committed
drop feed points of both products matched their routed tops, and each top's ``rebuilt`` check
found its six committed views equal to the ones just built (views/ and views/vperm_wide). The
working tree's later commits change only records, documents and comments, and rebuilt the same
four DEFs from the floorplan on.

Steps of the wide-pitch product that failed::

  FAIL xtalk-bound (build/vperm_wide/signoff_all/xtalk-bound.log)
  FAIL  hold buffers, share of cell area: 6.1% (limit 6%)
  FAIL  load_slew5035 (BUFx3_ASAP7_75t_SL) centred at (81.864, 1.215) um is 27.15 um from the nearest group, g11
  FAIL  u_lane2 src_* stat_* out: 6 pins below -40 in func slow, shift slow, worst stat_mask_count[46] -50.0 ps (func slow)
  FAIL  u_lane3 rst_n lane_index scan_* test_mode in: 3 pins over budget in shift slow, worst scan_in[6] +3440.6 ps against 3400 (shift slow)
  FAIL  build/vperm_wide/clock_taps.txt: tap spread 10.4 ps at slow (at most 10)
  FAIL  build/vperm_wide/clock_taps.txt: axi_clk sinks 35.0 ps from the top's clk sinks at slow (at most 30)
  FAIL  build/vperm_wide/clock_taps.txt: tap spread 10.1 ps at fast (at most 10)
  signoff vperm_wide: 19 passed, 5 failed

Not run here: a rebuild of an earlier tag, the hand-off's read-back outside the make signoff
step, and the SRAM test-mode check on the wide product's netlists.
