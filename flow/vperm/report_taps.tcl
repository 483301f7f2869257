source $::env(SCRIPTS_DIR)/load.tcl

# The written SDC names the slow library in set_driving_cell, so the fast session reads the
# original constraints.
set ::clock_tree_built 1
load_design 6_final.odb 1_2_yosys.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
source $::env(FLOW_DIR)/clock_procs.tcl
source $::env(FLOW_DIR)/vperm/tap_procs.tcl

set corner $::env(CORNERS)
write_tap_report $::env(TAP_REPORT) $corner
set report [open $::env(TAP_REPORT) a]
puts $report "corner $corner"
close $report
