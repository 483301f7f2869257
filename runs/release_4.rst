Release 4
=========

Release 1.3 is tag ``v1.3``, commit ``29a0575``. In a fresh clone of it, beside the project's
lock and with an empty build folder, this ran::

  make signoff SIGNOFF_FLAGS=--release

It took 71 min 52 s (run release_4) and passed 24 of 24 steps. It rebuilt release 1.2's lane and
base top, applied the SERIAL ECO, and gave SIGNOFF PASS under the release bars for the lane, the
base top and the ECO variant, the released top. Its hand-off step built the variant's views and
read back 7 of 7. CI passed 16 of 16 on another clean clone of the same commit (ci_13).

Layouts
-------

The clone rebuilt every layout from the committed files, byte for byte: lane ``6_final.def``
sha1 ``601746466f6b`` (route_lane_9), base top ``c7c12affb771`` (route_unit_18) and the ECO
variant ``44973dbbb6d8`` (route_unit_serial_1). Both committed sets of drop feed points matched
the routed top, and the six committed views of release 1.3 equalled the ones just built
(``rebuilt``, 6 of 6, in the variant's run).

Steps of ``make signoff`` (from ``scripts/signoff_all.sh``)::

  PASS lane-sources
  PASS bump-sources
  PASS flat-timing
  PASS handoff
  PASS signoff-lane
  PASS signoff-unit
  PASS signoff-eco
  PASS floorplan
  PASS scan-shift
  PASS four-state
  PASS source-slices
  PASS cell-shares-lane
  PASS cell-shares-unit
  PASS drop-sum
  PASS spare-cover-lane
  PASS spare-cover-unit
  PASS spare-cells-lane
  PASS spare-cells-unit
  PASS spare-power-lane
  PASS spare-power-unit
  PASS eco-record
  PASS lane-placements
  PASS port-budgets
  PASS clock-targets
  signoff: 24 passed, 0 failed

Sign-off command, release bars
------------------------------

``signoff run signoff/vperm_lane.toml -j 6 --release`` (first lines and a few checks)::

  signoff 1.6d: vperm_lane (block, asap7); logs in build/signoff/vperm_lane
  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 79 s
  PASS  slack        36 of 36 items passed, 129 s
  PASS  mutants      2 of 2 items passed, 701 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_short_uop_cycles=16 bench_gather_uop_cycles=64 synth_cells=17382 die_area_um2=6168.3 core_area_um2=5833.7 cell_area_um2=3064.3 wire_length_um=1.3014e+05 power_mw=18.363 period_ns=1 setup_slack_ns=0.014562 hold_slack_ns=0.005252 timed_endpoints=14853 exceptions=5 excepted_endpoints=0
  SIGNOFF PASS vperm_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/vperm.toml -j 4 --release``, release 1.2's base top::

  signoff 1.6d: vperm (block, asap7); logs in build/signoff/vperm
  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 57 s
  PASS  slack        36 of 36 items passed, 163 s
  PASS  mutants      2 of 2 items passed, 1576 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_short_uop_cycles=16 bench_gather_uop_cycles=64 synth_cells=9160 die_area_um2=35258 core_area_um2=34884 cell_area_um2=2475.3 wire_length_um=2.5794e+05 power_mw=110.43 period_ns=1 setup_slack_ns=0.026733 hold_slack_ns=0.009436 timed_endpoints=15366 exceptions=6 excepted_endpoints=0
  SIGNOFF PASS vperm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff run signoff/vperm_serial.toml -j 4 --release``, the ECO variant::

  signoff 1.6d: vperm_serial (block, asap7); logs in build/signoff/vperm_serial
  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      6 of 6 items passed, 3 s
  PASS  frozen       3 of 3 items passed, 65 s
  PASS  equiv        6 of 6 items passed, 180 s
  PASS  slack        36 of 36 items passed, 215 s
  PASS  rtl          7 of 7 items passed, 271 s
  PASS  mutants      2 of 2 items passed, 1465 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       25 of 25 items passed, 0 s
  figures: bench_short_uop_cycles=16 bench_gather_uop_cycles=64 bench_serial_gather_uop_cycles=95 bench_serial_slide_up_uop_cycles=47 bench_serial_slide_down_uop_cycles=47 bench_serial_compress_uop_cycles=47.737 bench_serial_expand_uop_cycles=51 bench_serial_zip_uop_cycles=55 bench_serial_unzip_uop_cycles=55 bench_serial_nop_uop_cycles=26 synth_cells=9122 die_area_um2=35258 core_area_um2=34884 cell_area_um2=2475.3 wire_length_um=2.5825e+05 power_mw=110.43 period_ns=1 setup_slack_ns=0.026737 hold_slack_ns=0.009435 timed_endpoints=15370 exceptions=8 excepted_endpoints=2 multicycles=3
  SIGNOFF PASS vperm_serial: 32 passed; not applicable: antenna, faults

The base top's run passes with its configuration of release 1.3, which takes the macros, inserted
ports and allowed names from ``signoff/vperm.common.toml`` and leaves the committed views to the
variant: its record check matched the 16 figures that release 1.2 recorded.

Own checks on the released top
------------------------------

From the step logs::

  scan shift: 76 chains passed, 0 failed
  four-state reset: 11 outputs passed, 0 failed
  check-slices: 12 passed, 0 failed
  pass  hold buffers, share of cell area: 7.5% (limit 8%)
  pass  VDD: lane 0.46% + top 1.69% = 2.14% (limit 3%)
  pass  VSS: lane 0.44% + top 1.70% = 2.14% (limit 3%)
  integrity: 27 groups (4 channel, 14 strip, 9 top), 297 spares of which 18 flops, 53 ties, clock ports axi_clk clk, 19 taken by the ECO; 0 faults
  eco record: 19 cells taken, 40 nets changed (17 new), layers M1 M2 M3 M4 M5 M6 M7, stage 3.7 s
  lane placements: 32 of 32 within 3.0 ps of the lane alone, 0 failed
  port budgets: 32 of 32 lane port groups within budget, 0 failures
  clock targets: 16 passed, 0 failed
  readback: 7 passed, 0 failed

The four-state and slice checks ran on the patched sources, and the scan shift, spare, flat timing,
port budget and clock checks on the variant with release 1.2's lanes. The spares' power in the
variant's sign-off is 0.0228 mW, against 0.0219 mW in release 1.2, since the taken spares now
switch.

Not run here: the release 1.2 bench on release 1.2's RTL in the project's simulator (``make sim``;
its ten runs are the sign-off bench of the base top, which passed), and no rule deck beyond the
sign-off command's.
