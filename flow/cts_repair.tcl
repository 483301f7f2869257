source $::env(FLOW_DIR)/clock_procs.tcl
source $::env(FLOW_DIR)/spare_procs.tcl
spare_flops_to_nearest_leaf [clock_leaf_nets]
hold_spare_flops 1

# SRAM CLOCK PINS
# An SRAM clock pin loads 25 fF, as much as a whole leaf of registers. Each SRAM therefore gets a
# buffer of its own on the net above the nearest leaf, so that it is clocked with the registers
# at that leaf's level. Its two pins take a BUFx12f to keep their slew under 60 ps at TT.
set block [ord::get_db_block]
set leaves [clock_leaf_nets]
set pins_of {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend pins_of $inst_name $pin_name
}
dict for {inst_name pin_names} $pins_of {
  set inst [$block findInst $inst_name]
  lassign [iterm_centre [$inst findITerm [lindex $pin_names 0]]] x y
  lassign [nearest_leaf $leaves $x $y] best best_distance
  set leaf_driver [[$best getFirstOutput] getInst]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  set parent [[clock_input $leaf_driver] getNet]

  set index [llength [$block getInsts]]
  set buffer [odb::dbInst_create $block $master sram_clkbuf_$index]
  set net [odb::dbNet_create $block sram_clknet_$index]
  $net setSigType CLOCK
  [clock_input $buffer] connect $parent
  foreach mterm [$master getMTerms] {
    if { [$mterm getIoType] == "OUTPUT" && [$mterm getSigType] == "SIGNAL" } {
      [$buffer findITerm [$mterm getName]] connect $net
    }
  }
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  set box [$inst getBBox]
  if { $x < ([$box xMin] + [$box xMax]) / 2 } {
    set x [expr { $x - [$master getWidth] }]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "SRAM $inst_name clocked by [$buffer getName] ([$master getName]) from [$parent getName],\
    beside leaf driver [$leaf_driver getName] [expr { $best_distance / 1000.0 }] um away"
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
# the end of the stage.
repair_timing_helper
repair_setup_in_placements 0
detailed_placement
check_placement -verbose
repair_estimates
report_worst_slack -max
report_worst_slack -min
