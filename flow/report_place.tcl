source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORT_DIR)
file mkdir $report

# SUMMARY
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [$master getType] == "CORE_WELLTAP" } {
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + $area }]
  if { [string match SDF* [$master getName]] } {
    incr scan_flops
  } elseif { [string match DFF* [$master getName]] } {
    incr flops
  }
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * double([$core dy]) / $dbu / $dbu }]

set summary [open $report/placed.txt w]
puts $summary "design [$block getName]"
puts $summary "core_um2 [format %.1f $core_area]"
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "scan_flops $scan_flops"
puts $summary "plain_flops $flops"
puts $summary "setup_wns [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $summary "setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $summary "hold_wns [sta::format_time [sta::worst_slack_cmd min] 1]"

# Final overflow of global placement, or that of its last logged iteration
set log [open $::env(LOG_DIR)/3_3_place_gp.log]
set text [read $log]
close $log
if { ![regexp {Final overflow: ([0-9.]+)} $text -> overflow] } {
  set overflow [lindex [regexp -all -inline -line {^\s+\d+ \|\s+([0-9.]+) \|} $text] end]
}
puts $summary "overflow $overflow"

set faults_file $report/placement_faults.rpt
file delete $faults_file
check_placement -verbose -report_file_name $faults_file
set faults {}
if { [file exists $faults_file] } {
  set faults_channel [open $faults_file]
  set faults [split [string trim [read $faults_channel]] \n]
  close $faults_channel
}
puts $summary "placement_faults [llength $faults]"

# PATHS
# One line for each of the worst endpoints: slack, cells between start and end, start and end.
# Paths from scan_en and test_mode, which sign-off holds at 0 in the functional mode, are listed
# apart, as are scan inputs.
set worst [open $report/setup_worst.txt w]
set scan [open $report/setup_scan.txt w]
set listed 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack] {
  set path [$path_end path]
  set start [get_full_name [[$path start_path] pin]]
  set end [get_full_name [$path_end pin]]
  set is_scan [expr { $start in {scan_en test_mode} || [string match */SI $end] }]
  if { !$is_scan && $listed == 40 } {
    continue
  }
  set cells {}
  foreach pin [$path pins] {
    lappend cells [get_full_name [$pin instance]]
    if { [get_full_name $pin] eq $start } {
      break
    }
  }
  set line [format "%8s  %3d  %s -> %s" [sta::format_time [$path_end slack] 1] \
    [expr { [llength [lsort -unique $cells]] - 2 }] $start $end]
  if { $is_scan } {
    puts $scan $line
  } else {
    puts $worst $line
    incr listed
  }
}
close $worst
close $scan

set worst [open $report/setup_worst.txt]
puts $summary "setup_wns_functional [lindex [gets $worst] 0]"
close $worst
close $summary

report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $report/setup_ends.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $report/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 > $report/hold_paths.rpt

write_def $report/placed.def
