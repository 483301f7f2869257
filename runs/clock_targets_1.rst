Clock targets 1
===============

``scripts/clock_targets.py`` judges the clock and flat-timing targets that the sign-off command
does not measure, from the top's tap report (``build/vperm/clock_taps.txt``) and the four flat
sessions of ``flat_2``: every flat slack not negative, insertion at most 595 ps and skew at most
100 ps in each session, tap spread at most 10 ps and the ``axi_clk`` sinks within 30 ps of the
top's own ``clk`` sinks at each corner. It runs in ``make signoff`` after the flat timing.

On ``route_unit_10`` and ``route_lane_3``::

  pass  build/vperm/clock_taps.txt: tap spread 0.6 ps at slow (at most 10)
  pass  build/vperm/clock_taps.txt: axi_clk sinks 12.7 ps from the top's clk sinks at slow (at most 30)
  pass  build/vperm/clock_taps.txt: tap spread 0.6 ps at fast (at most 10)
  pass  build/vperm/clock_taps.txt: axi_clk sinks 2.4 ps from the top's clk sinks at fast (at most 30)
  pass  build/flat/func_slow/summary.txt: worst slack +1.6 ps (overall setup), 36 figures
  pass  build/flat/func_slow/summary.txt: insertion 368.3 ps (at most 595)
  pass  build/flat/func_slow/summary.txt: skew 42.8 ps (at most 100)
  pass  build/flat/func_fast/summary.txt: worst slack +9.2 ps (overall hold), 36 figures
  ...
  clock targets: 16 passed, 0 failed

On copies with lane 3's tap moved 13 ps later, the func SS overall setup set to -3.4 ps and a
func FF insertion line of 610 ps with 120 ps of skew added, it failed on each::

  FAIL  /tmp/ct/taps.txt: tap spread 12.7 ps at slow (at most 10)
  FAIL  /tmp/ct/flat/func_slow/summary.txt: worst slack -3.4 ps (overall setup), 36 figures
  FAIL  /tmp/ct/flat/func_fast/summary.txt: insertion 610.0 ps (at most 595)
  FAIL  /tmp/ct/flat/func_fast/summary.txt: skew 120.0 ps (at most 100)
  clock targets: 12 passed, 4 failed

and, with the shift FF summary removed, also on the missing file.

In the clone of ``signoff_all_1``, on that run's flat summaries and the tap report of the top
rebuilt at commit ``ab72d48``, it also passes 16 of 16.
