Release 2
=========

Release 1.1 is commit ``494a03e``. In a fresh clone of it, with an empty build folder, these ran::

  make signoff SIGNOFF_FLAGS=--release
  make handoff

``make signoff`` took 66 min 33 s (run release_2) and passed 14 of 14 steps. ``make handoff`` took
1 min 1 s and read back 6 of 6 (handoff_4). CI ran beside it on another clean clone of the same
commit and passed 12 of 12 (ci_8).

Layouts
-------

The clone rebuilt both layouts from the committed files, byte for byte: top ``6_final.def`` sha1
``43c7592b2c74`` and lane ``126c6b92a669``, the DEFs of route_unit_15 and route_lane_7. The RTL
holds the assertion change of commit ``5783fb3`` (runs/rtl_freeze.rst), which the recording runs
signoff_lane_4 and signoff_unit_6 did not have; the lane's synthesized netlist is the same. Both
committed sets of drop feed points matched the routed top. At the end of global routing one gcell
edge at each level is one track over its adjusted capacity with free tracks (GRT-9010), and the
last detailed-routing pass ends with 0 violations at both levels.

Steps of ``make signoff`` (from ``scripts/signoff_all.sh``)::

  PASS lane-sources
  PASS bump-sources
  PASS signoff-lane
  PASS signoff-unit
  PASS floorplan
  PASS scan-shift
  PASS four-state
  PASS cell-shares-lane
  PASS cell-shares-unit
  PASS drop-sum
  PASS flat-timing
  PASS lane-placements
  PASS port-budgets
  PASS clock-targets
  signoff: 14 passed, 0 failed

Sign-off command, release bars
------------------------------

``signoff run signoff/vperm_lane.toml -j 6 --release`` (first and last lines)::

  signoff 1.6d: vperm_lane (block, asap7); logs in build/signoff/vperm_lane
  PASS  slack        36 of 36 items passed, 135 s
  PASS  ir           2 of 2 items passed, 809 s
  PASS  drc          3 of 3 items passed, 989 s
  PASS  mutants      2 of 2 items passed, 993 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_short_uop_cycles=16 bench_gather_uop_cycles=64 synth_cells=17382 die_area_um2=6168.3
    core_area_um2=5833.7 cell_area_um2=3010.4 wire_length_um=1.2974e+05 power_mw=18.303 period_ns=1
    setup_slack_ns=0.023621 hold_slack_ns=0.004189 timed_endpoints=14817 exceptions=5
    excepted_endpoints=0
  SIGNOFF PASS vperm_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/vperm.toml -j 4 --release``::

  signoff 1.6d: vperm (block, asap7); logs in build/signoff/vperm
  PASS  slack        36 of 36 items passed, 385 s
  PASS  ir           2 of 2 items passed, 888 s
  PASS  drc          3 of 3 items passed, 2309 s
  PASS  mutants      2 of 2 items passed, 2358 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_short_uop_cycles=16 bench_gather_uop_cycles=64 synth_cells=9160 die_area_um2=35258
    core_area_um2=34884 cell_area_um2=2388.5 wire_length_um=2.5515e+05 power_mw=109.95 period_ns=1
    setup_slack_ns=0.04251 hold_slack_ns=0.009654 timed_endpoints=15330 exceptions=6
    excepted_endpoints=0
  SIGNOFF PASS vperm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every other check of both runs passed. The record check compared each figure with runs/signoff.csv
(16 of 16 at each level). signoff/pending is empty. The lane's mutant draw left its one survivor of
signoff_lane_4, and the top's the two of signoff_unit_6 (mutants_3), both listed in the verification
plan.

Figures against the README
--------------------------

Each figure of the README's target table was compared with this run. All are equal:

=====================================  ===============================  ===============================
figure                                 README (run)                     release_2
=====================================  ===============================  ===============================
setup at SS                            lane +23.6, top +42.5 ps         +23.621, +42.51 ps
hold at FF                             lane +4.2, top +9.7 ps           +4.189, +9.654 ps
flat setup (SS) and hold (FF)          +36.8 ps, +9.0 ps                +36.8 ps, +9.0 ps
lane in its placements                 32 of 32, within 0.0 ps          32 of 32, +0.0 ps
lane port budgets                      32 of 32 groups                  32 of 32
SLVT share                             lane 6.2%, top 8.9%              6.2%, 8.9%
hold buffers                           lane 5.9%, top 7.4%              5.9%, 7.4%
tap spread                             1.6 ps SS, 1.3 ps FF             1.6 ps, 1.3 ps
insertion, skew                        412.3 ps; 69.0 and 33.1 ps       412.3 ps; 69.0 and 33.1 ps
``axi_clk`` to top ``clk`` sinks       15.1 ps SS, 0.4 ps FF            15.1 ps, 0.4 ps
drop, lane                             0.46% VDD, 0.44% VSS             0.46%, 0.44%
drop, top                              1.69% VDD, 1.70% VSS             1.69%, 1.70%
drop summed                            2.14%, 2.14%                     2.14%, 2.14%
back-to-back micro-ops                 16.0 and 64.0 cycles             16 and 64
outline                                6,168.3 and 35,257.9 um2         6168.3 and 35258 um2
cells as placed                        lane 21,400, top 17,704          21,400, 17,704
cells as synthesized                   lane 17,382, top 9,160           17382, 9160
power                                  lane 18.30 mW, unit 109.95 mW    18.303, 109.95 mW
=====================================  ===============================  ===============================

Not done in this run: the hand-off GDS was not checked against a rule deck outside sign-off.
