#!/usr/bin/env bash
# Whole sign-off of both levels and the own checks, one log each under build/signoff_all, then a count line.
set -u
cd "$(dirname "$0")/.."
step_logs=build/signoff_all
mkdir -p $step_logs
source scripts/steps.sh

LANE=build/vperm_lane/flow/results/asap7/vperm_lane/base
UNIT=build/vperm/flow/results/asap7/vperm/base

# FEED POINTS OF THE DROP RUNS
# The lane's drop run is fed where the top's via stacks land, and the top's at the bumps on its
# M9 straps. The committed points must be those of the top just routed.
lane_sources() {
  python3 scripts/lane_sources.py --def $UNIT/6_final.def --lef $LANE/vperm_lane.lef \
    --out $step_logs/vperm_lane.sources.toml &&
    diff $step_logs/vperm_lane.sources.toml signoff/vperm_lane.sources.toml
}
bump_sources() {
  python3 scripts/bump_sources.py --def $UNIT/6_final.def --out $step_logs/vperm.sources.toml &&
    diff $step_logs/vperm.sources.toml signoff/vperm.sources.toml
}
step lane-sources lane_sources
step bump-sources bump_sources

# FLAT TIMING AND HAND-OFF VIEWS
# Built ahead of the sign-off command, whose top run compares the committed views with these. The
# hand-off copies the flat timing and refuses reports of other layouts.
step flat-timing make flat-inputs flat-timing
step handoff make handoff

# CROSSTALK BOUND
# The flat timing again with the long nets' couplings bounded, from an extraction of its own.
step xtalk-bound make xtalk-inputs xtalk-bound

# SIGN-OFF COMMAND
# The lane first: the top's levels check reads the lane's own run. The top, flat with its four
# lanes at about 110,000 cells, runs four jobs at a time so that it fits in memory.
# SIGNOFF_FLAGS passes further options to both runs, such as --release.
step signoff-lane signoff run signoff/vperm_lane.toml -j 6 ${SIGNOFF_FLAGS:-} --out build/signoff/vperm_lane
step signoff-unit signoff run signoff/vperm.toml -j 4 ${SIGNOFF_FLAGS:-} --out build/signoff/vperm

# OWN CHECKS
step floorplan make check-floorplan
step scan-shift make check-scan SCAN_STAGE=routed
step sram-test-mode-netlist make check-sram-test-mode-netlist
step four-state make check-four-state
step source-slices make check-slices
step cell-shares-lane python3 scripts/cell_shares.py $LANE/6_final.def
step cell-shares-unit python3 scripts/cell_shares.py $UNIT/6_final.def
step dont-use-lane python3 scripts/dont_use_check.py $LANE/6_final.def
step dont-use-unit python3 scripts/dont_use_check.py $UNIT/6_final.def
step drop-sum python3 scripts/drop_sum.py --top build/signoff/vperm/report.json
step spare-cover-lane python3 scripts/spares.py coverage $LANE/6_final.def
step spare-cover-unit python3 scripts/spares.py coverage $UNIT/6_final.def --flop-clocks axi_clk
step spare-cells-lane python3 scripts/spares.py integrity $LANE/6_final.def
step spare-cells-unit python3 scripts/spares.py integrity $UNIT/6_final.def
step spare-power-lane python3 scripts/spare_cost.py build/signoff/vperm_lane/power/instances.tsv
step spare-power-unit python3 scripts/spare_cost.py build/signoff/vperm/power/instances.tsv
step lane-placements python3 scripts/lane_placements.py
step port-budgets python3 scripts/port_budgets.py
step clock-targets python3 scripts/clock_targets.py

finish signoff
