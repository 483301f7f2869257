#!/usr/bin/env bash
# Whole sign-off of one product's two levels and the own checks, one log each under
# build/signoff_all (build/vperm_wide/signoff_all for the wide-pitch product), then a count line.
set -u
cd "$(dirname "$0")/.."
product=${1:-vperm}
case $product in
  vperm) lane_level=vperm_lane; out=build ;;
  vperm_wide) lane_level=vperm_wide_lane; out=build/vperm_wide ;;
  *) echo "unknown product $product"; exit 2 ;;
esac
unit_level=$product
step_logs=$out/signoff_all
mkdir -p $step_logs
source scripts/steps.sh

LANE=build/$lane_level/flow/results/asap7/$lane_level/base
UNIT=build/$unit_level/flow/results/asap7/$unit_level/base

# FEED POINTS OF THE DROP RUNS
# The lane's drop run is fed where the top's via stacks land, and the top's at the bumps on its
# M9 straps. The committed points must be those of the top just routed.
lane_sources() {
  python3 scripts/lane_sources.py --def $UNIT/6_final.def --lef $LANE/vperm_lane.lef \
    --out $step_logs/$lane_level.sources.toml &&
    diff $step_logs/$lane_level.sources.toml signoff/$lane_level.sources.toml
}
bump_sources() {
  python3 scripts/bump_sources.py --def $UNIT/6_final.def --out $step_logs/$unit_level.sources.toml &&
    diff $step_logs/$unit_level.sources.toml signoff/$unit_level.sources.toml
}
step lane-sources lane_sources
step bump-sources bump_sources

# FLAT TIMING AND HAND-OFF VIEWS
# Built ahead of the sign-off command, whose top run compares the committed views with these. The
# hand-off copies the flat timing and refuses reports of other layouts.
step flat-timing make PRODUCT=$product flat-inputs flat-timing
step handoff make PRODUCT=$product handoff

# CROSSTALK BOUND
# The flat timing again with the long nets' couplings bounded, from an extraction of its own.
step xtalk-bound make PRODUCT=$product xtalk-inputs xtalk-bound

# SIGN-OFF COMMAND
# The lane first: the top's levels check reads the lane's own run. The top, flat with its four
# lanes at about 110,000 cells, runs four jobs at a time so that it fits in memory.
# SIGNOFF_FLAGS passes further options to both runs, such as --release.
step signoff-lane signoff run signoff/$lane_level.toml -j 6 ${SIGNOFF_FLAGS:-} --out build/signoff/$lane_level
step signoff-unit signoff run signoff/$unit_level.toml -j 4 ${SIGNOFF_FLAGS:-} --out build/signoff/$unit_level

# OWN CHECKS
step floorplan make PRODUCT=$product check-floorplan
step scan-shift make PRODUCT=$product check-scan SCAN_STAGE=routed
step four-state make PRODUCT=$product check-four-state
# The slice check runs the RTL alone, which both products share, and the SRAM test-mode check on
# netlists reads the routed netlists of the current product's two levels.
if [ "$product" = vperm ]; then
  step source-slices make check-slices
  step sram-test-mode-netlist make check-sram-test-mode-netlist
fi
step cell-shares-lane python3 scripts/cell_shares.py $LANE/6_final.def
step cell-shares-unit python3 scripts/cell_shares.py $UNIT/6_final.def
step dont-use-lane python3 scripts/dont_use_check.py $LANE/6_final.def
step dont-use-unit python3 scripts/dont_use_check.py $UNIT/6_final.def
step drop-sum python3 scripts/drop_sum.py --lane build/signoff/$lane_level/report.json --top build/signoff/$unit_level/report.json
step spare-cover-lane python3 scripts/spares.py coverage $LANE/6_final.def
step spare-cover-unit python3 scripts/spares.py coverage $UNIT/6_final.def --flop-clocks axi_clk
step spare-cells-lane python3 scripts/spares.py integrity $LANE/6_final.def
step spare-cells-unit python3 scripts/spares.py integrity $UNIT/6_final.def
step spare-power-lane python3 scripts/spare_cost.py build/signoff/$lane_level/power/instances.tsv
step spare-power-unit python3 scripts/spare_cost.py build/signoff/$unit_level/power/instances.tsv
step lane-placements python3 scripts/lane_placements.py --flat $out/flat --netlist $out/flat/inputs/vperm/6_final.v
step port-budgets python3 scripts/port_budgets.py --flat $out/flat
step clock-targets python3 scripts/clock_targets.py --taps build/$unit_level/clock_taps.txt --flat $out/flat

finish "signoff $product"
