source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr { [info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "6_final" }]
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The extraction has one rule set on this kit, so each corner reads the same file.
if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
  }
} else {
  estimate_parasitics -placement
}

set report $::env(REPORT_DIR)
file mkdir $report
set summary [open $report/[expr { $stage == "6_final" ? "routed" : $stage }].txt w]

# SLACK BY CORNER
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    set name [expr { $side == "max" ? "setup" : "hold" }]
    puts $summary "${name}_wns_$corner [sta::format_time [sta::worst_slack_scene $scene $side] 1]"
    puts $summary "${name}_tns_$corner [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]"
  }
}

# CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]] } {
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
}
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"

# ROUTER
set markers 0
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
if { [file exists $drc_file] } {
  set channel [open $drc_file]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts $summary "router_markers $markers"
close $summary

report_clock_skew > $report/${stage}_skew.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $report/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $report/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/${stage}_electrical.rpt
