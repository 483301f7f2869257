# SETUP REPAIR
# Repair runs between global and detailed placement, so that the detailed placer legalizes the
# cells that it adds or resizes.
source $::env(FLOW_DIR)/dont_use.tcl
estimate_parasitics -placement
repair_timing_helper -setup
