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

# FUNC MODE
# The figures above leave the test ports free, as the repairs read them for the shift paths' hold.
# Sign-off's func mode holds them at 0 (FUNC_HELD_PORTS), and these figures and reports do the same,
# in each placement of a partition (TIED_PORTS) as well.
source $::env(FLOW_DIR)/repair_procs.tcl
set values [expr { [env_var_exists_and_non_empty TIED_PORTS] ? $::env(TIED_PORT_VALUES) : "free" }]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    set func_worst($corner,$side) ""
  }
}
foreach value $values {
  set held [expr { $value == "free" ? [hold_test_ports] : [hold_placement $value] }]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set slack [sta::worst_slack_scene $scene $side]
      if { $func_worst($corner,$side) == "" || $slack < $func_worst($corner,$side) } {
        set func_worst($corner,$side) $slack
      }
    }
  }
  set suffix [expr { $value == "free" ? "" : "_$value" }]
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
    > $report/${stage}_func_setup$suffix.rpt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $report/${stage}_func_hold$suffix.rpt
  unset_case_analysis $held
}
foreach corner $::env(CORNERS) {
  foreach {side name} {max setup min hold} {
    puts $summary "func_${name}_wns_$corner [sta::format_time $func_worst($corner,$side) 1]"
  }
}
close $summary

report_clock_skew > $report/${stage}_skew.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $report/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $report/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/${stage}_electrical.rpt

# SRAM CLOCK GATES
# Clock-gating setup and hold at the enable of each gate that drives a macro clock pin, at every
# corner. A level whose macros have such gates must show a path into each check.
set gate_enables {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver != "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
      lappend gate_enables [get_pins [[$driver getInst] getName]/ENA]
    }
  }
}
set gate_report [open $report/${stage}_sram_gates.rpt w]
puts $gate_report "[llength $gate_enables] gate enables"
close $gate_report
if { $gate_enables != {} } {
  set summary [open $report/[expr { $stage == "6_final" ? "routed" : $stage }].txt a]
  foreach corner $::env(CORNERS) {
    foreach {side name} {max setup min hold} {
      set paths [find_timing_paths -to $gate_enables -path_delay $side -corner $corner -group_path_count [llength $gate_enables] -endpoint_path_count 1]
      if { [llength $paths] != [llength $gate_enables] } {
        error "[llength $paths] $name paths into [llength $gate_enables] SRAM clock gate enables at $corner"
      }
      set worst [lindex $paths 0]
      foreach path $paths {
        if { [get_property $path slack] < [get_property $worst slack] } {
          set worst $path
        }
      }
      puts $summary "sram_gate_${name}_wns_$corner [format %.1f [get_property $worst slack]]"
      report_checks -to $gate_enables -path_delay $side -corner $corner -group_path_count [llength $gate_enables] \
        -endpoint_path_count 1 -format end >> $report/${stage}_sram_gates.rpt
      report_checks -to [get_property $worst endpoint] -path_delay $side -corner $corner -format full_clock_expanded \
        -digits 1 >> $report/${stage}_sram_gates.rpt
    }
  }
  close $summary
}
