set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

proc need_file { path } {
  if { ![file readable $path] } {
    error "unit model: missing input $path"
  }
  return $path
}

# LIBRARIES
# One corner a session: with a second corner loaded, the model would take the first one's delays.
foreach lef $::env(HANDOFF_LEF) {
  read_lef [need_file $lef]
}
foreach liberty $::env(HANDOFF_LIBERTY) {
  if { [string match *vperm_lane* $liberty] } {
    error "unit model: $liberty is a view of the lane"
  }
  read_liberty [need_file $liberty]
}

# NETLISTS
read_verilog [need_file $views/netlist/vperm_lane.v]
read_verilog [need_file $views/netlist/vperm.v]
link_design -hier vperm

if { [get_lib_cells -quiet */vperm_lane] != {} } {
  error "unit model: vperm_lane linked as a library cell"
}
foreach lane $lanes {
  if { [llength [get_cells -quiet $lane/*]] == 0 } {
    error "unit model: $lane has no cells, not linked from the lane netlist"
  }
}

# PARASITICS
read_spef [need_file $views/spef/vperm.spef]
foreach lane $lanes {
  read_spef -path $lane [need_file $views/spef/vperm_lane.spef]
}
sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial] } {
  error "unit model: no annotation count"
}
source flow/annotation_procs.tcl
set loaded [loaded_unannotated $text]
if { $loaded + $partial > $::env(HANDOFF_UNANNOTATED_LIMIT) } {
  error "unit model: $unannotated unannotated drivers, $loaded of them with a load, and $partial partially annotated"
}

# CONSTRAINTS
# The unit's func SDC without set_driving_cell, which would add the clock port's driver to every
# arc of the model. Port delays count from the mean arrival of the built tree.
set source [open [need_file $::env(HANDOFF_SDC)]]
set sdc $work/vperm_$corner.sdc
set constraints [open $sdc w]
set dropped 0
foreach line [split [read $source] \n] {
  if { [string match *set_driving_cell* $line] } {
    incr dropped
  } else {
    puts $constraints $line
  }
}
close $source
close $constraints
if { $dropped == 0 } {
  error "unit model: no set_driving_cell line in $::env(HANDOFF_SDC), check the filter"
}

# scan_en and test_mode stay free, as in the lane's views, so that the model keeps the scan arcs.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# MODEL
write_timing_model -library_name vperm_$corner $::env(HANDOFF_MODEL)

set record [open $work/vperm_$corner.txt w]
puts $record "corner $corner"
puts $record "liberty [join [lmap liberty $::env(HANDOFF_LIBERTY) { file tail $liberty }]]"
puts $record "sdc [file tail $::env(HANDOFF_SDC)] without $dropped set_driving_cell lines"
puts $record "unannotated $unannotated partial $partial"
close $record
