Release 6
=========

Release 1.5 is tag ``v1.5``, commit ``4505e0e``. In a fresh clone of it, beside the project's
lock and with an empty build folder, this ran::

  make signoff SIGNOFF_FLAGS=--release

It took 78 min 27 s (run release_6) and passed 24 of 25 steps. It built both levels from the
committed files, gave SIGNOFF PASS under the release bars for the lane and the top with the locked
bench at 909 ps (``period_ns`` 0.909 at both levels), and passed every own check but one: the
crosstalk bound fails setup by 15.3 ps at SS inside the lanes' select logic, the miss that
signoff/pending lists (xtalk_bound_2). Its hand-off step built the unit's views and read back 7 of
7. CI passed 19 of 19 on another clean clone of the same commit, beside this run (ci_16).

Layouts
-------

The clone rebuilt both layouts byte for byte: lane ``6_final.def`` sha1 ``afc877191f74``
(route_lane_13) and top ``be86165052af`` (route_unit_24), as ``runs/route_unit_24.png`` shows.
Both committed sets of drop feed points matched the routed top, and the six committed views of
release 1.5 equalled the ones just built (``rebuilt``, 6 of 6, in the top's run).

Steps of ``make signoff`` (from ``scripts/signoff_all.sh``)::

  PASS lane-sources
  PASS bump-sources
  PASS flat-timing
  PASS handoff
  FAIL xtalk-bound (build/signoff_all/xtalk-bound.log)
  PASS signoff-lane
  PASS signoff-unit
  PASS floorplan
  PASS scan-shift
  PASS four-state
  PASS source-slices
  PASS cell-shares-lane
  PASS cell-shares-unit
  PASS dont-use-lane
  PASS dont-use-unit
  PASS drop-sum
  PASS spare-cover-lane
  PASS spare-cover-unit
  PASS spare-cells-lane
  PASS spare-cells-unit
  PASS spare-power-lane
  PASS spare-power-unit
  PASS lane-placements
  PASS port-budgets
  PASS clock-targets
  signoff: 24 passed, 1 failed

Sign-off command, release bars
------------------------------

``signoff run signoff/vperm_lane.toml -j 6 --release`` (first lines and a few checks)::

  signoff 1.6d: vperm_lane (block, asap7); logs in build/signoff/vperm_lane
  PASS  lock         3 of 3 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 248 s
  PASS  slack        33 of 33 items passed, 249 s
  PASS  clocks       10 of 10 items passed, 653 s
  PASS  coverage     3 of 3 items passed, 831 s
  PASS  power        3 of 3 items passed, 998 s
  PASS  ir           2 of 2 items passed, 1113 s
  PASS  mutants      2 of 2 items passed, 1166 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_short_uop_cycles=16 bench_gather_uop_cycles=64 synth_cells=17394 die_area_um2=6168.3 core_area_um2=5833.7 cell_area_um2=3121.6 wire_length_um=1.2897e+05 power_mw=10.901 period_ns=0.909 setup_slack_ns=0.016233 hold_slack_ns=0.009072 timed_endpoints=14689 exceptions=6 excepted_endpoints=16
  SIGNOFF PASS vperm_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/vperm.toml -j 4 --release`` (the same)::

  signoff 1.6d: vperm (block, asap7); logs in build/signoff/vperm
  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      6 of 6 items passed, 5 s
  PASS  equiv        6 of 6 items passed, 104 s
  PASS  slack        36 of 36 items passed, 381 s
  PASS  power        4 of 4 items passed, 662 s
  PASS  clocks       16 of 16 items passed, 872 s
  PASS  coverage     3 of 3 items passed, 919 s
  PASS  ir           2 of 2 items passed, 932 s
  PASS  mutants      2 of 2 items passed, 2562 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       25 of 25 items passed, 0 s
  figures: bench_short_uop_cycles=16 bench_gather_uop_cycles=64 bench_serial_gather_uop_cycles=95 bench_serial_slide_up_uop_cycles=47 bench_serial_slide_down_uop_cycles=47 bench_serial_compress_uop_cycles=47.737 bench_serial_expand_uop_cycles=51 bench_serial_zip_uop_cycles=55 bench_serial_unzip_uop_cycles=55 bench_serial_nop_uop_cycles=26 synth_cells=9138 die_area_um2=35258 core_area_um2=34884 cell_area_um2=1884.4 wire_length_um=2.3806e+05 power_mw=71.693 period_ns=0.909 setup_slack_ns=0.044337 hold_slack_ns=0.009089 timed_endpoints=14946 exceptions=9 excepted_endpoints=78 multicycles=3
  SIGNOFF PASS vperm: 31 passed; not applicable: frozen, antenna, faults

Own checks
----------

From the step logs::

  check-slices: 12 passed, 0 failed
  clock targets: 16 passed, 0 failed
  flops: clock axi_clk, 64 flops, 0 beyond 25 um of 4 spare flops, farthest 7.51 um (u_axi.held_strobe[3]$_DFFE_PP_)
  four-state reset: 11 outputs passed, 0 failed
  four-state reset: 9 outputs passed, 0 failed
  integrity: 28 groups (1 axi, 4 channel, 14 strip, 9 top), 304 spares of which 22 flops, 54 ties, clock ports axi_clk clk; 0 faults
  integrity: 9 groups (9 lane), 315 spares of which 18 flops, 45 ties, clock ports clk; 0 faults
  lane placements: 32 of 32 within 3.0 ps of the lane alone, 0 failed
  pass  0 listed cells of 45130 components in build/vperm_lane/flow/results/asap7/vperm_lane/base/6_final.def
  pass  0 listed cells of 47581 components in build/vperm/flow/results/asap7/vperm/base/6_final.def
  pass  SLVT share of cells: 12.6% (limit 32%)
  pass  SLVT share of cells: 6.4% (limit 32%)
  pass  VDD: lane 0.25% + top 1.24% = 1.48% (limit 3%)
  pass  VSS: lane 0.28% + top 1.25% = 1.53% (limit 3%)
  pass  build/flat/func_fast/summary.txt: worst slack +9.6 ps (overall hold), 46 figures
  pass  build/flat/func_slow/summary.txt: insertion 402.2 ps (at most 595)
  pass  build/flat/func_slow/summary.txt: skew 89.6 ps (at most 100)
  pass  build/flat/func_slow/summary.txt: worst slack +6.3 ps (overall hold), 46 figures
  pass  build/vperm/clock_taps.txt: axi_clk sinks 1.8 ps from the top's clk sinks at fast (at most 30)
  pass  build/vperm/clock_taps.txt: axi_clk sinks 14.1 ps from the top's clk sinks at slow (at most 30)
  pass  build/vperm/clock_taps.txt: tap spread 0.8 ps at fast (at most 10)
  pass  build/vperm/clock_taps.txt: tap spread 0.9 ps at slow (at most 10)
  pass  chains of 207 to 217 flops, at most 250, 3462 of 3462 scan flops
  pass  chains of 68 to 214 flops, at most 250, 2418 of 2418 scan flops
  pass  hold buffers, share of cell area: 4.1% (limit 6%)
  pass  hold buffers, share of cell area: 4.3% (limit 6%)
  pass  lane budgets: 11 rows of budgets.csv match lane/vperm_lane_func.sdc and _shift.sdc
  pass  manifest: 36 files match their size and sha1, made from the current layouts
  port budgets: 32 of 32 lane port groups within budget, 0 failures
  readback: 7 passed, 0 failed
  scan shift: 16 chains passed, 0 failed
  scan shift: 76 chains passed, 0 failed
  xtalk bound: FAIL, setup -15.3 ps at SS, hold +3.0 ps at FF
  xtalk bound: couplings of the nets longer than 50 um times 2 at SS and 0 at FF
  xtalk bound: layouts top be86165052af, lane afc877191f74 (6_final.def sha1)

The one failed step is the crosstalk bound, an own check with no sign-off item behind it; its
setup miss is listed in signoff/pending and in the README (What is closed and open). Its hold
under the bound, +3.0 ps at FF, meets the target.

Not run here: ``make sim`` in the project's simulator (its 12 runs are the sign-off bench, which
passed), ``make sram-duty``, ``make serial-mutants``, ``make check-serial-capture`` and ``make
check-sram-test-mode`` (CI ran them on the same commit, ci_16), ``make xtalk-all``, ``make
xtalk-fault`` and ``make flat-grade`` (recorded on the same layouts in xtalk_bound_2 and
grade_1000_1), and no rule deck beyond the sign-off command's.
