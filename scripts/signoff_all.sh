#!/usr/bin/env bash
# Whole sign-off of both levels and the own checks, one log each under build/signoff_all, then a count line.
set -u
cd "$(dirname "$0")/.."
step_logs=build/signoff_all
mkdir -p $step_logs
source scripts/steps.sh

LANE=build/vperm_lane/flow/results/asap7/vperm_lane/base
UNIT=build/vperm/flow/results/asap7/vperm/base

# SIGN-OFF COMMAND
# The lane first: the top's levels check reads the lane's own run.
step signoff-lane signoff run signoff/vperm_lane.toml --out build/signoff/vperm_lane
step signoff-unit signoff run signoff/vperm.toml --out build/signoff/vperm

# OWN CHECKS
step floorplan make check-floorplan
step scan-shift make check-scan SCAN_STAGE=routed
step four-state make check-four-state
step cell-shares-lane python3 scripts/cell_shares.py $LANE/6_final.def
step cell-shares-unit python3 scripts/cell_shares.py $UNIT/6_final.def
step drop-sum python3 scripts/drop_sum.py
step flat-timing make flat-inputs flat-timing

finish signoff
