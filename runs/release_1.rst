Release 1
=========

Release 1.0 is commit ``39768fb``. In a fresh clone of it, with an empty build folder, these ran::

  make signoff SIGNOFF_FLAGS=--release
  make handoff

``make signoff`` took 76 min 43 s (run release_1) and ended with 13 of 14 steps passed; the one
failure is the lane port-budget check, listed in the README. ``make handoff`` took 1 min 24 s and
read back 6 of 6.

Layouts
-------

The clone rebuilt both layouts from the committed files, byte for byte: top ``6_final.def`` sha1
``7e595dff19f8`` and lane ``3fbf8a86e2d2``, the DEFs of route_unit_12 and route_lane_5. Both
committed sets of drop feed points matched the routed top.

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
  FAIL port-budgets (build/signoff_all/port-budgets.log)
  FAIL  u_lane0 rst_n lane_index scan_* test_mode in: 2 pins over budget in func slow, worst scan_in[15] +653.3 ps against 650 (func slow)
  FAIL  u_lane1 rst_n lane_index scan_* test_mode in: 12 pins over budget in func slow, worst scan_in[12] +664.2 ps against 650 (func slow)
  FAIL  u_lane2 rst_n lane_index scan_* test_mode in: 6 pins over budget in func slow, worst scan_in[0] +661.9 ps against 650 (func slow)
  FAIL  u_lane1 src_* stat_* out: 8 pins below -40 in func slow, shift slow, worst src_data[43] -53.0 ps (func slow)
  FAIL  u_lane2 src_* stat_* out: 1 pin below -40 in func slow, shift slow, worst stat_staged_word[4] -41.0 ps (func slow)
  PASS clock-targets
  signoff: 13 passed, 1 failed

Sign-off command, release bars
------------------------------

``signoff run signoff/vperm_lane.toml -j 6 --release`` (first and last lines)::

  signoff 1.6d: vperm_lane (block, asap7); logs in build/signoff/vperm_lane
  PASS  slack        36 of 36 items passed, 255 s
  PASS  ir           2 of 2 items passed, 1069 s
  PASS  mutants      2 of 2 items passed, 1206 s
  PASS  drc          3 of 3 items passed, 1225 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_short_uop_cycles=16 bench_gather_uop_cycles=64 synth_cells=17382 die_area_um2=6168.3
    core_area_um2=5833.7 cell_area_um2=3045 wire_length_um=1.2934e+05 power_mw=18.29 period_ns=1
    setup_slack_ns=0.024494 hold_slack_ns=0.0069 timed_endpoints=14817 exceptions=5 excepted_endpoints=0
  SIGNOFF PASS vperm_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/vperm.toml -j 4 --release``::

  signoff 1.6d: vperm (block, asap7); logs in build/signoff/vperm
  PASS  slack        36 of 36 items passed, 349 s
  PASS  ir           2 of 2 items passed, 731 s
  PASS  drc          3 of 3 items passed, 2719 s
  PASS  mutants      2 of 2 items passed, 2737 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_short_uop_cycles=16 bench_gather_uop_cycles=64 synth_cells=9160 die_area_um2=35258
    core_area_um2=34884 cell_area_um2=2328.5 wire_length_um=2.5289e+05 power_mw=109.85 period_ns=1
    setup_slack_ns=0.01714 hold_slack_ns=0.010105 timed_endpoints=15330 exceptions=6 excepted_endpoints=0
  SIGNOFF PASS vperm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every other check of both runs passed (lock, placement, grid, size, design, structure, macros,
equiv, rtl, crossings, routing, parasitics, electrical, corners, power, lvs, bench, coverage,
constrained, clocks, exceptions, sdc, gatesim). The record check compared each figure with
runs/signoff.csv (16 of 16 at each level). signoff/pending is empty. Under the release bars the
lane's levels check is not applicable; the top's reads the lane's own run.

The top's mutant draw left the two survivors of signoff_unit_5 (lane 0's staging ``read_valid``
held high, and lane 1's ``lane_number[0]`` stuck at 1); both are listed in the verification plan.

Figures against the README
--------------------------

Each figure of the README's target table was compared with this run. All are equal:

=====================================  ===============================  ===============================
figure                                 README (run)                     release_1
=====================================  ===============================  ===============================
setup at SS                            lane +24.5, top +17.1 ps         +24.494, +17.14 ps
hold at FF                             lane +6.9, top +10.1 ps          +6.9, +10.105 ps
flat setup (SS) and hold (FF)          +13.4 ps, +9.1 ps                +13.4 ps, +9.1 ps
lane in its placements                 32 of 32, within 0.0 ps          32 of 32, +0.0 ps
lane port budgets                      27 of 32 groups                  27 of 32, same five misses
SLVT share                             lane 4.6%, top 8.1%              4.6%, 8.1%
hold buffers                           lane 6.2%, top 5.4%              6.2%, 5.4%
tap spread                             1.8 ps SS, 1.5 ps FF             1.8 ps, 1.5 ps
insertion, skew                        387.5 ps; 42.2 and 34.2 ps       387.5 ps; 42.2 and 34.2 ps
``axi_clk`` to top ``clk`` sinks       2.8 ps SS, 6.1 ps FF             2.8 ps, 6.1 ps
drop, lane                             0.46% VDD, 0.44% VSS             0.456%, 0.443%
drop, top                              1.69% VDD, 1.69% VSS             1.6861%, 1.6933%
drop summed                            2.14%, 2.14%                     2.14%, 2.14%
back-to-back micro-ops                 16.0 and 64.0 cycles             16 and 64
outline                                6,168.3 and 35,257.9 um2         6168.3 and 35258 um2
cells as placed                        lane 21,914, top 16,959          21,914, 16,959
cells as synthesized                   lane 17,382, top 9,160           17382, 9160
power                                  lane 18.29 mW, unit 109.85 mW    18.29, 109.85 mW
=====================================  ===============================  ===============================

Hand-off views
--------------

``make handoff`` in the same clone built all 32 files and read them back::

  handoff manifest: 32 files, top 7e595dff19f8, lane 3fbf8a86e2d2, 39768fb6ea3cc406e17dc2231c6e780d152e20af
  pass  manifest: 32 files match their size and sha1, made from the current layouts
  pass  netlist, LEF, Liberty, SPEF, func SDC: ... func SS setup 12.3 ps, hold 34.4 ps; 963 ports match ...
  pass  flat netlist, SPEF per lane, shift SDC: ... 21916 cells a lane, 12 SRAMs; ... shift SS setup 6364.1 ps, hold 30.2 ps
  pass  GDS cell tree: top cell vperm, 422.696 x 83.412 um, vperm_lane placed 4 times, fakeregfile_64x64 placed 12 times ...
  pass  Liberty corners: ... mean clock to output in ps: slow 631.5, typical 440.6, fast 330.5
  pass  lane budgets: 10 rows of budgets.csv match lane/vperm_lane_func.sdc and _shift.sdc
  readback: 6 passed, 0 failed

Against handoff_2, 30 of the 32 files have the same sha1. ``notes.txt`` names the commit, and
``vperm.gds`` differs only in the dates that the GDS library and each of its cells carry: with the
BGNLIB and BGNSTR records left out, both files give the same sha1 over 7,097,688 records.

The clone's router logs give the same routing state as route_lane_5 and route_unit_12: at the end
of global routing, after the last repair, one gcell edge at each level is one track over its
adjusted capacity, and the last detailed-routing pass ends with 0 violations at both levels.

Not done in this run: the hand-off GDS was not checked against a rule deck outside sign-off.
