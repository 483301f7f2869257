# PLACEMENTS OF A PARTITION
# The top ties some inputs of a partition to another value in each placement (lane_index). Where
# both bits are equal, the timer takes the lane_number registers that load them for one signal and
# times the gates that they reach as switching together, up to 25 ps slower in lane 0 than with
# the port free. Setup is therefore repaired with each placement's value held in turn, to the
# margin given (ps). Each of these repairs times every other path as well. The test ports
# (FUNC_HELD_PORTS) are held at 0 with them, as sign-off's func mode holds them: left free, they
# hid a path of lane 0 that the flat timing read 33 ps worse. A level without tied ports skips it.
proc hold_placement { value } {
  set held {}
  foreach port [get_ports $::env(TIED_PORTS)] {
    regexp {\[(\d+)\]$} [get_full_name $port] -> bit
    set_case_analysis [expr { ($value >> $bit) & 1 }] $port
    lappend held $port
  }
  return [concat $held [hold_test_ports]]
}

# The test ports at 0, where the level names them
proc hold_test_ports { } {
  set held {}
  if { [env_var_exists_and_non_empty FUNC_HELD_PORTS] } {
    foreach port [get_ports -quiet $::env(FUNC_HELD_PORTS)] {
      set_case_analysis 0 $port
      lappend held $port
    }
  }
  return $held
}

proc repair_setup_in_placements { margin } {
  if { ![env_var_exists_and_non_empty TIED_PORTS] } {
    return
  }
  foreach value $::env(TIED_PORT_VALUES) {
    set held [hold_placement $value]
    puts "Setup repair with $::env(TIED_PORTS) held at $value and $::env(FUNC_HELD_PORTS) at 0, margin $margin"
    repair_timing_helper -setup -setup_margin $margin
    unset_case_analysis $held
  }
}
