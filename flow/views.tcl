# Views of the placed lane for the top. The SDC is read without set_driving_cell, which would
# add the clock pin's driver to every arc of the model.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set corner $::env(VIEW_CORNER)
set source [open $::env(RESULTS_DIR)/3_place.sdc]
set constraints [open $::env(OBJECTS_DIR)/views_$corner.sdc w]
foreach line [split [read $source] \n] {
  if { ![string match *set_driving_cell* $line] } {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $::env(OBJECTS_DIR)/views_$corner.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name vperm_lane_$corner $::env(RESULTS_DIR)/vperm_lane_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/vperm_lane.lef
}
