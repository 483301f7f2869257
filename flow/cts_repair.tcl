source $::env(FLOW_DIR)/clock_procs.tcl
source $::env(FLOW_DIR)/spare_procs.tcl
spare_flops_to_nearest_leaf [clock_leaf_nets]
hold_spare_flops 1

# SRAM CLOCK PINS
# An SRAM clock pin loads 25 fF, as much as a whole leaf of registers, so each pin's clock gate is
# placed beside it (sram_clock_drivers). The SRAM pins need 50 ps of hold at every corner, and on
# the net above the nearest leaf the SRAM was clocked 20 to 50 ps after the registers that launch
# its inputs at FF, which took 1,104 hold buffers on the transpose banks' write data alone
# (top_cells_5). Each gate therefore takes the net among the leaf's ancestors on which its SRAM pin
# is clocked nearest to SRAM_CLOCK_LEAD ps before the mean of those registers at SS (hold_buffers_1).
# The top hangs its banks on a branch of their own instead (vperm/clock_tree.tcl).
set leaves [clock_leaf_nets]
set entries_of {}
foreach entry $::sram_clock_pins {
  dict lappend entries_of [lindex $entry 0] $entry
}
dict for {inst_name entries} $entries_of {
  set inst [[ord::get_db_block] findInst $inst_name]
  lassign [iterm_centre [$inst findITerm [lindex $entries 0 1]]] x y
  lassign [nearest_leaf $leaves $x $y] leaf leaf_distance
  set feeds [clock_ancestors $leaf]
  set drivers [sram_clock_drivers $entries [lindex $feeds 0]]

  estimate_parasitics -placement
  set target [expr { [mean_arrival [launch_clock_pins $inst_name]] - $::env(SRAM_CLOCK_LEAD) }]
  foreach {driver sram_pins} $drivers {
    set best ""
    foreach feed $feeds {
      [clock_input $driver] disconnect
      [clock_input $driver] connect $feed
      estimate_parasitics -placement
      set gap [expr { abs([mean_arrival $sram_pins] - $target) }]
      if { $best == "" || $gap < $best_gap } {
        set best $feed
        set best_gap $gap
      }
    }
    [clock_input $driver] disconnect
    [clock_input $driver] connect $best
    puts [format "SRAM %s clocked by %s (%s) from %s, %.1f ps from its target of %.1f ps; nearest leaf %s, %.1f um away" \
      [join [lmap pin $sram_pins { get_full_name $pin }]] [$driver getName] [[$driver getMaster] getName] [$best getName] \
      $best_gap $target [$leaf getName] [expr { $leaf_distance / 1000.0 }]]
  }
}
global_connect
detailed_placement

# ESTIMATES FOR REPAIR
# Placement estimates, or where REPAIR_ON_GLOBAL_ROUTE is set a global route of the placed design,
# as the top's balance uses. Placement estimates take the top's H-tree arms on M6 and M7 at the
# platform's clock RC, and hold repair then padded ports and SRAMs for clock arrivals up to 25 ps
# later than routing gives.
proc repair_estimates { } {
  if { [env_var_exists_and_non_empty REPAIR_ON_GLOBAL_ROUTE] } {
    global_route -allow_congestion
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# CONSTRAINTS ON THE TREE
# Port delays count from the registers' mean clock arrival, which exists only once the tree is
# built, so the constraints are read again, with the output delays read as sign-off reads them
# (port_delay_procs.tcl).
# The wire estimates come first, since each output delay takes its reference's arrival as read.
set ::clock_tree_built 1
repair_estimates
source $::env(FLOW_DIR)/port_delay_procs.tcl
with_output_delays_from_reference {
  read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
}
set_propagated_clock [all_clocks]
report_clock_skew

# PLACEMENTS OF A PARTITION
source $::env(FLOW_DIR)/dont_use.tcl
source $::env(FLOW_DIR)/repair_procs.tcl
repair_setup_in_placements 0

# REPAIR
# The free repair can undo what the placements' repair gained, so that repair runs once more at
# the end of the stage. With RESET_TRUNK_FREE set, the reset's input buffer and its nets are kept
# from it here already (repair_procs.tcl): in the current top this stage's hold repair put a buffer
# on the net after the input buffer for a register of the top, in front of lanes 0 and 1, and the
# reset reached them 0.9 ps late against the budget views (route_unit_28).
if { [env_var_exists_and_non_empty RESET_TRUNK_FREE] && [env_var_exists_and_non_empty STRONG_PORT_BUFFERS] } {
  strong_port_buffers
}
repair_timing_helper
repair_setup_in_placements 0
detailed_placement

# SPARE FLOPS AGAIN
# Legalizing the SRAM gates and the repairs move leaf buffers by a few microns, which left a
# spare flop 3 um further from its leaf than from the nearest one, so the spares are hung again.
hold_spare_flops 0
spare_flops_to_nearest_leaf [clock_leaf_nets]
hold_spare_flops 1
check_placement -verbose
repair_estimates
report_worst_slack -max
report_worst_slack -min
