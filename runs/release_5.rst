Release 5
=========

Release 1.4 is tag ``v1.4``, commit ``d44b742``. In a fresh clone of it, beside the project's
lock and with an empty build folder, this ran::

  make signoff SIGNOFF_FLAGS=--release

It took 29 min 19 s (run release_5) and passed 24 of 24 steps. It built both levels from the
committed files, gave SIGNOFF PASS under the release bars for the lane and the top with the locked
bench, and passed every own check. Its hand-off step built the unit's views and read back 7 of 7.
CI passed 18 of 18 on another clean clone of the same commit, beside this run (ci_15).

Layouts
-------

The clone rebuilt both layouts byte for byte: lane ``6_final.def`` sha1 ``4c7e85cfbe41``
(route_lane_12) and top ``1a48f2d9a909`` (route_unit_23), as ``runs/route_unit_23.png`` shows.
Both committed sets of drop feed points matched the routed top, and the six committed views of
release 1.4 equalled the ones just built (``rebuilt``, 6 of 6, in the top's run).

Steps of ``make signoff`` (from ``scripts/signoff_all.sh``)::

  PASS lane-sources
  PASS bump-sources
  PASS flat-timing
  PASS handoff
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
  signoff: 24 passed, 0 failed

Sign-off command, release bars
------------------------------

``signoff run signoff/vperm_lane.toml -j 6 --release`` (first lines and a few checks)::

  signoff 1.6d: vperm_lane (block, asap7); logs in build/signoff/vperm_lane
  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        33 of 33 items passed, 56 s
  PASS  equiv        6 of 6 items passed, 56 s
  PASS  clocks       10 of 10 items passed, 274 s
  PASS  coverage     3 of 3 items passed, 320 s
  PASS  power        3 of 3 items passed, 374 s
  PASS  ir           2 of 2 items passed, 422 s
  PASS  mutants      2 of 2 items passed, 450 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_short_uop_cycles=16 bench_gather_uop_cycles=64 synth_cells=17490 die_area_um2=6168.3 core_area_um2=5833.7 cell_area_um2=3075.7 wire_length_um=1.2939e+05 power_mw=10.211 period_ns=1 setup_slack_ns=0.02823 hold_slack_ns=0.005222 timed_endpoints=14705 exceptions=5 excepted_endpoints=0
  SIGNOFF PASS vperm_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/vperm.toml -j 4 --release``::

  signoff 1.6d: vperm (block, asap7); logs in build/signoff/vperm
  PASS  lock         3 of 3 items passed, 1 s
  PASS  rebuilt      6 of 6 items passed, 2 s
  PASS  equiv        6 of 6 items passed, 38 s
  PASS  slack        36 of 36 items passed, 137 s
  PASS  clocks       16 of 16 items passed, 301 s
  PASS  power        4 of 4 items passed, 357 s
  PASS  coverage     3 of 3 items passed, 371 s
  PASS  ir           2 of 2 items passed, 464 s
  PASS  mutants      2 of 2 items passed, 1000 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       25 of 25 items passed, 0 s
  figures: bench_short_uop_cycles=16 bench_gather_uop_cycles=64 bench_serial_gather_uop_cycles=95 bench_serial_slide_up_uop_cycles=47 bench_serial_slide_down_uop_cycles=47 bench_serial_compress_uop_cycles=47.737 bench_serial_expand_uop_cycles=51 bench_serial_zip_uop_cycles=55 bench_serial_unzip_uop_cycles=55 bench_serial_nop_uop_cycles=26 synth_cells=9093 die_area_um2=35258 core_area_um2=34884 cell_area_um2=1874.7 wire_length_um=2.3711e+05 power_mw=67.082 period_ns=1 setup_slack_ns=0.025591 hold_slack_ns=0.011144 timed_endpoints=15086 exceptions=8 excepted_endpoints=2 multicycles=3
  SIGNOFF PASS vperm: 31 passed; not applicable: frozen, antenna, faults

Own checks
----------

From the step logs::

  check-slices: 12 passed, 0 failed
  clock targets: 16 passed, 0 failed
  flops: clock axi_clk, 64 flops, 0 beyond 25 um of 4 spare flops, farthest 8.59 um (u_axi.held_strobe[3]$_DFFE_PP_)
  four-state reset: 11 outputs passed, 0 failed
  four-state reset: 9 outputs passed, 0 failed
  integrity: 28 groups (1 axi, 4 channel, 14 strip, 9 top), 304 spares of which 22 flops, 54 ties, clock ports axi_clk clk; 0 faults
  lane placements: 32 of 32 within 3.0 ps of the lane alone, 0 failed
  pass  0 listed cells of 44471 components in build/vperm_lane/flow/results/asap7/vperm_lane/base/6_final.def
  pass  0 listed cells of 47432 components in build/vperm/flow/results/asap7/vperm/base/6_final.def
  pass  VDD: lane 0.23% + top 1.16% = 1.39% (limit 3%)
  pass  VSS: lane 0.28% + top 1.16% = 1.44% (limit 3%)
  pass  hold buffers, share of cell area: 4.2% (limit 8%)
  pass  hold buffers, share of cell area: 4.4% (limit 8%)
  port budgets: 32 of 32 lane port groups within budget, 0 failures
  readback: 7 passed, 0 failed
  scan shift: 16 chains passed, 0 failed
  scan shift: 76 chains passed, 0 failed

Not run here: ``make sim`` in the project's simulator (its 12 runs are the sign-off bench, which
passed), ``make sram-duty``, ``make serial-mutants`` and ``make check-serial-capture`` (CI ran them
on the same commit, ci_15), and no rule deck beyond the sign-off command's.
