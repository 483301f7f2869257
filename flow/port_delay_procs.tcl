# OUTPUT DELAYS FROM A REFERENCE PIN
# The router's timer counts an output delay from the reference register's early arrival for setup
# and its late arrival for hold, the other way round from sign-off's timer, which cost the paths
# from the lanes to the unit's outputs up to 50 ps in flat timing, and in repair padded the unit's
# outputs for hold against the late arrival. Each output delay that names a reference pin is
# therefore set from the ideal clock edge, moved by the reference's arrival as sign-off reads it:
# late for -max, early for -min. With several corners loaded, that is the latest and the earliest
# arrival of all corners, the slow one's for setup and the fast one's for hold.
# Call with_output_delays_from_reference around the command that reads the SDC.
proc port_delay_from_reference { command arguments } {
  set at [lsearch -exact $arguments -reference_pin]
  if { $at < 0 } {
    return [$command {*}$arguments]
  }
  set reference [lindex $arguments [expr { $at + 1 }]]
  set arguments [lreplace $arguments $at [expr { $at + 1 }]]
  set kind [expr { "-min" in $arguments ? "min" : "max" }]
  set arrival [get_property [lindex [get_pins $reference] 0] arrival_${kind}_rise]
  if { $arrival == "" || $arrival == "INF" || $arrival == "-INF" } {
    error "output delay: no clock arrival at the reference pin $reference"
  }
  set value_at [expr { [lsearch -exact $arguments -$kind] + 1 }]
  set value [lindex $arguments $value_at]
  return [$command {*}[lreplace $arguments $value_at $value_at [expr { $value - $arrival }]]]
}

proc with_output_delays_from_reference { script } {
  rename ::set_output_delay ::set_output_delay_referenced
  proc ::set_output_delay { args } {
    port_delay_from_reference set_output_delay_referenced $args
  }
  catch { uplevel 1 $script } result options
  rename ::set_output_delay {}
  rename ::set_output_delay_referenced ::set_output_delay
  return -options $options $result
}
