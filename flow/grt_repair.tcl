source $::env(FLOW_DIR)/dont_use.tcl
source $::env(FLOW_DIR)/repair_procs.tcl

# PLACEMENTS OF A PARTITION
# The stock repair above timed the tied ports free alone, so the placements' repair runs again,
# last in the stage and with SETUP_REPAIR_MARGIN kept in hand.
if { [env_var_exists_and_non_empty TIED_PORTS] } {
  repair_setup_in_placements $::env(SETUP_REPAIR_MARGIN)
}

# HOLD PADDING
# Hold repair stops short where one more buffer would take more setup than these estimates leave,
# as on the scan inputs, and routing then shows 2 to 4 ps less hold than estimated. Where
# route_trim.tcl trims the padding after routing, hold is repaired again to 14 ps (the 10 ps
# margin and what routing takes), at the ends that miss it alone and with setup allowed to fail,
# and the trim wins the setup back on the routed wires.
if { [env_var_exists_and_non_empty TRIM_HOLD_FLOOR] } {
  source $::env(HOLD_REPAIR_TCL)
  repair_hold_missed 14
}

# The moved cells are legalized and their nets routed again.
if { [env_var_exists_and_non_empty TIED_PORTS] || [env_var_exists_and_non_empty TRIM_HOLD_FLOOR] } {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_placements.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  write_guides $::env(RESULTS_DIR)/route.guide
}
