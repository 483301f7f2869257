#!/usr/bin/env bash
# Runs the landing checks, one log each under build/ci, and ends with a count line.
set -u
cd "$(dirname "$0")/.."
step_logs=build/ci
mkdir -p $step_logs
source scripts/steps.sh

# FUNCTION
# Bench, coverage, design rules and mutants need only the sources, so they run beside the layout
# steps, as does the own slice check. Coverage is held to its bars at both levels from RTL freeze on.
signoff run signoff/vperm.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/signoff-vperm > $step_logs/function-vperm.log 2>&1 &
function_unit=$!
step source-slices make check-slices
step serial-mutants make serial-mutants
step serial-capture make check-serial-capture
step retry-model make check-retry-model
step read-turns make check-read-turns
step sram-gates make sram-duty
step sram-test-mode make check-sram-test-mode

# LANE LAYOUT THROUGH PLACEMENT
step place-lane make lane
step placed-checks-lane make check-placed-lane
step floorplan-lane python3 scripts/check_floorplan.py vperm_lane --build build
step spares-lane python3 scripts/spares.py integrity build/vperm_lane/placed.def
step dont-use-lane python3 scripts/dont_use_check.py build/vperm_lane/placed.def
step equivalence-lane make equiv-vperm_lane-placed
step scan-shift-lane make check-scan-vperm_lane
step four-state make check-four-state

# LANE VIEWS
# The top's checks read the lane's LEF and timing views, which come from the routed lane.
step views-lane make lane-views

# CONSTRAINTS AND TAPS
step synthesis-top make synth-vperm
step early-lane signoff run signoff/vperm_lane.toml --early build/vperm_lane/placed.def --out build/ci/early-lane
step early-top signoff run signoff/vperm.toml --early build/vperm/synth/vperm.v --out build/ci/early-top

step function-lane signoff run signoff/vperm_lane.toml --only lock,design,bench,coverage -j 6 --out build/ci/signoff-lane
wait "$function_unit"
verdict function-vperm $?

finish ci
