Release 7
=========

Release 1.6 is tag ``v1.6``, commit ``dff7018``. In a fresh clone of it, beside the project's
lock and with an empty build folder, this ran::

  make signoff SIGNOFF_FLAGS=--release

It took 83 min 0 s (run release_7). It built all four levels from the committed files and gave
SIGNOFF PASS under the release bars, with the locked bench at 909 ps, for ``vperm_lane``,
``vperm``, ``vperm_wide_lane`` and ``vperm_wide``. The current product passed 26 of 26
steps, the crosstalk bound among them. The wide-pitch product passed 21 of 24: its crosstalk
bound, lane port budgets and H-tree tap spread fail, as signoff/pending lists (speed_wide_1,
xtalk_bound_3). Each product's hand-off read back 7 of 7. CI passed 19 of 19 on another clean
clone of the same commit (ci_17).

Layouts
-------

The clone rebuilt all four layouts byte for byte (``6_final.def`` sha1):

==================  ================  ==================
level               sha1              run
==================  ================  ==================
vperm_lane          28d1ade82fc8      route_lane_14
vperm               512c4e7bfa39      route_unit_25
vperm_wide_lane     62e4bd4fda3f      route_wide_lane_1
vperm_wide          2fb681854344      route_wide_1
==================  ================  ==================

``runs/route_unit_25.png`` and ``runs/route_wide_1.png`` show the two products. The committed
drop feed points of both products matched their routed tops, and each top's ``rebuilt`` check
found its six committed views equal to the ones just built (views/ and views/vperm_wide).

A clean clone of tag ``v1.5`` (commit ``4505e0e``), built with ``make lane-gds lane-views
unit-gds`` in an empty build folder beside this run, rebuilt release 1.5's layouts byte for byte::

  afc877191f74cb863757143b29cc5d929e5caf97  build/vperm_lane/flow/results/asap7/vperm_lane/base/6_final.def
  be86165052afd2d7fbd913a43be43a13524fe90a  build/vperm/flow/results/asap7/vperm/base/6_final.def

Steps of ``make signoff`` (from ``scripts/signoff_all.sh``, once for each product)::

  PASS lane-sources
  PASS bump-sources
  PASS flat-timing
  PASS handoff
  PASS xtalk-bound
  PASS signoff-lane
  PASS signoff-unit
  PASS floorplan
  PASS scan-shift
  PASS four-state
  PASS source-slices
  PASS sram-test-mode-netlist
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
  signoff vperm: 26 passed, 0 failed
  PASS lane-sources
  PASS bump-sources
  PASS flat-timing
  PASS handoff
  FAIL xtalk-bound (build/vperm_wide/signoff_all/xtalk-bound.log)
  PASS signoff-lane
  PASS signoff-unit
  PASS floorplan
  PASS scan-shift
  PASS four-state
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
  FAIL port-budgets (build/vperm_wide/signoff_all/port-budgets.log)
  FAIL clock-targets (build/vperm_wide/signoff_all/clock-targets.log)
  signoff vperm_wide: 21 passed, 3 failed

The wide-pitch product's three failed steps::

  xtalk bound: FAIL, setup -27.1 ps at SS, hold -0.2 ps at FF
  FAIL  u_lane1 src_* stat_* out: 1 pin below -40 in func slow, shift slow, worst stat_mask_count[17] -42.1 ps (func slow)
  FAIL  u_lane2 src_* stat_* out: 5 pins below -40 in func slow, shift slow, worst stat_mask_count[41] -48.3 ps (func slow)
  FAIL  u_lane2 rf_* in: 6 pins over budget in func slow, worst rf_rd_data[36] +444.2 ps against 440 (func slow)
  FAIL  u_lane3 rst_n lane_index scan_* test_mode in: 3 pins over budget in func slow, shift slow, worst scan_in[14] +3424.5 ps against 3400 (shift slow)
  FAIL  build/vperm_wide/clock_taps.txt: tap spread 11.0 ps at slow (at most 10)
  FAIL  build/vperm_wide/clock_taps.txt: tap spread 11.1 ps at fast (at most 10)

Sign-off command, release bars
------------------------------

``signoff run signoff/vperm_lane.toml --release`` (the verdict and figures)::

  figures: bench_short_uop_cycles=16 bench_gather_uop_cycles=64 synth_cells=17394 die_area_um2=6168.3 core_area_um2=5833.7 cell_area_um2=3103.4 wire_length_um=1.3669e+05 power_mw=10.902 period_ns=0.909 setup_slack_ns=0.01779 hold_slack_ns=0.006498 timed_endpoints=14689 exceptions=6 excepted_endpoints=16
  SIGNOFF PASS vperm_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/vperm.toml --release`` (the verdict and figures)::

  figures: bench_short_uop_cycles=16 bench_gather_uop_cycles=64 bench_serial_gather_uop_cycles=95 bench_serial_slide_up_uop_cycles=47 bench_serial_slide_down_uop_cycles=47 bench_serial_compress_uop_cycles=47.737 bench_serial_expand_uop_cycles=51 bench_serial_zip_uop_cycles=55 bench_serial_unzip_uop_cycles=55 bench_serial_nop_uop_cycles=26 synth_cells=9138 die_area_um2=35258 core_area_um2=34884 cell_area_um2=1894.5 wire_length_um=2.3498e+05 power_mw=71.722 period_ns=0.909 setup_slack_ns=0.039453 hold_slack_ns=0.011014 timed_endpoints=14946 exceptions=9 excepted_endpoints=78 multicycles=3
  SIGNOFF PASS vperm: 31 passed; not applicable: frozen, antenna, faults

``signoff run signoff/vperm_wide_lane.toml --release`` (the verdict and figures)::

  figures: bench_short_uop_cycles=16 bench_gather_uop_cycles=64 synth_cells=17394 die_area_um2=6166.9 core_area_um2=5822.9 cell_area_um2=3113.1 wire_length_um=1.3726e+05 power_mw=11.068 period_ns=0.909 setup_slack_ns=0.008596 hold_slack_ns=0.004227 timed_endpoints=14689 exceptions=6 excepted_endpoints=16
  SIGNOFF PASS vperm_wide_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/vperm_wide.toml --release`` (the verdict and figures)::

  figures: bench_short_uop_cycles=16 bench_gather_uop_cycles=64 bench_serial_gather_uop_cycles=95 bench_serial_slide_up_uop_cycles=47 bench_serial_slide_down_uop_cycles=47 bench_serial_compress_uop_cycles=47.737 bench_serial_expand_uop_cycles=51 bench_serial_zip_uop_cycles=55 bench_serial_unzip_uop_cycles=55 bench_serial_nop_uop_cycles=26 synth_cells=9138 die_area_um2=35255 core_area_um2=34804 cell_area_um2=2035.1 wire_length_um=2.9383e+05 power_mw=73.318 period_ns=0.909 setup_slack_ns=0.022017 hold_slack_ns=0.008635 timed_endpoints=14946 exceptions=9 excepted_endpoints=78 multicycles=3
  SIGNOFF PASS vperm_wide: 31 passed; not applicable: frozen, antenna, faults

What was not run
----------------

``make xtalk-fault`` and ``make outline-fault`` are not steps of ``make signoff``; they were
run on the same layouts in the working build (xtalk_bound_3, outline_check_1). The SRAM
test-mode check on netlists runs in the current product's steps alone.
