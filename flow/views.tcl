# Views of the routed lane for the top. The SDC is read without set_driving_cell, which would
# add the clock pin's driver to every arc of the model.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set corner $::env(VIEW_CORNER)
set source [open $::env(RESULTS_DIR)/1_2_yosys.sdc]
set constraints [open $::env(OBJECTS_DIR)/views_$corner.sdc w]
foreach line [split [read $source] \n] {
  if { ![string match *set_driving_cell* $line] } {
    puts $constraints $line
  }
}
close $source
close $constraints

set ::clock_tree_built 1
read_sdc $::env(OBJECTS_DIR)/views_$corner.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

write_timing_model -library_name vperm_lane_$corner $::env(RESULTS_DIR)/vperm_lane_$corner.lib

# MEAN CLOCK ARRIVAL
# The view's clock tree paths give the lane's earliest and latest register. Port budgets count from
# the mean of all of them, which the top's budget views and clock balance take from here.
set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival != "INF" && $arrival != "-INF" && $arrival != "" } {
    set total [expr { $total + $arrival }]
    incr count
  }
}
if { $count == 0 } {
  error "views: no clock arrival at the lane's registers"
}
set channel [open $::env(RESULTS_DIR)/vperm_lane_$corner.insertion w]
puts $channel [format "%.2f %d" [expr { $total / $count }] $count]
close $channel
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/vperm_lane.lef
}
