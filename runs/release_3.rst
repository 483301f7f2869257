Release 3
=========

Release 1.2 is tag ``v1.2``, commit ``1a07460``. In a fresh clone of it, beside the project's
lock and with an empty build folder, this ran::

  make signoff SIGNOFF_FLAGS=--release

It took 41 min 6 s (run release_3) and passed 22 of 22 steps. Its hand-off step read back 7 of 7
(handoff_5). CI ran beside it on another clean clone of the same commit and passed 14 of 14
(ci_11).

Layouts
-------

The clone rebuilt both layouts from the committed files, byte for byte: top ``6_final.def`` sha1
``c7c12affb771`` and lane ``601746466f6b``, the DEFs of route_unit_18 and route_lane_9, in about
5 minutes. Both committed sets of drop feed points matched the routed top, and the six committed
views equalled the ones just built (``rebuilt``, 6 of 6).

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
  signoff: 22 passed, 0 failed

Sign-off command, release bars
------------------------------

``signoff run signoff/vperm_lane.toml -j 6 --release`` (first and last lines)::

  signoff 1.6d: vperm_lane (block, asap7); logs in /var/cache/vperm-rel12/signoff/vperm_lane
  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_short_uop_cycles=16 bench_gather_uop_cycles=64 synth_cells=17382 die_area_um2=6168.3 core_area_um2=5833.7 cell_area_um2=3064.3 wire_length_um=1.3014e+05 power_mw=18.363 period_ns=1 setup_slack_ns=0.014562 hold_slack_ns=0.005252 timed_endpoints=14853 exceptions=5 excepted_endpoints=0
  SIGNOFF PASS vperm_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/vperm.toml -j 4 --release``::

  signoff 1.6d: vperm (block, asap7); logs in /var/cache/vperm-rel12/signoff/vperm
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      6 of 6 items passed, 4 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_short_uop_cycles=16 bench_gather_uop_cycles=64 synth_cells=9160 die_area_um2=35258 core_area_um2=34884 cell_area_um2=2475.3 wire_length_um=2.5794e+05 power_mw=110.43 period_ns=1 setup_slack_ns=0.026733 hold_slack_ns=0.009436 timed_endpoints=15366 exceptions=6 excepted_endpoints=0
  SIGNOFF PASS vperm: 31 passed; not applicable: frozen, antenna, faults

Both levels pass under the release bars, with the lock compared (``lock``, 2 of 2 at each level)
and every main figure within 2% of runs/signoff.csv (``record``, 16 of 16 at each level). The
figures equal those of signoff_lane_6 and signoff_unit_8. The survivors of the mutant draws are the
three of those runs: survivor 2 of the lane, survivors 11 and 19 of the unit.
