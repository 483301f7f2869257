# Drivers without parasitics whose net has a load. A pin that drives nothing, such as a spare
# cell's open output, has no routing and so no SPEF entry, and is not counted.
proc loaded_unannotated { text } {
  set loaded 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if { $name == "" || [string match Found* $name] } {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if { $net != {} && ([get_pins -quiet -of_objects $net -filter "direction == input"] != {}
                        || [get_ports -quiet -of_objects $net -filter "direction == output"] != {}) } {
      incr loaded
    }
  }
  return $loaded
}
