set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set inputs $::env(FLAT_INPUTS)
set out $::env(FLAT_OUT)
file mkdir $out

proc need_file { path } {
  if { ![file readable $path] } {
    error "lane placements: missing input $path"
  }
  return $path
}

# LIBRARIES AND NETLIST
foreach lef [split $::env(FLAT_LEF) " "] {
  read_lef [need_file $lef]
}
foreach liberty [split $::env(FLAT_LIBERTY) " "] {
  read_liberty [need_file $liberty]
}
read_verilog [need_file $inputs/vperm_lane/6_final.v]
link_design vperm_lane
read_spef [need_file $inputs/vperm_lane/6_final.spef]

# CONSTRAINTS
# As in the lane's own sign-off: the tree counts as built before the port delays are set.
set ::clock_tree_built 1
if { $mode == "func" } {
  set ::env(SIGNOFF_MODE) func
}
rename create_clock create_clock_unpropagated
proc create_clock { args } {
  create_clock_unpropagated {*}$args
  set_propagated_clock [all_clocks]
}
source [need_file constraints/vperm_lane_$mode.sdc]
rename create_clock {}
rename create_clock_unpropagated create_clock
set_propagated_clock [all_clocks]

# REGISTER TO REGISTER
# The same start and end points as the flat sessions' groups inside a lane, SRAM pins included.
set srams [get_cells -quiet -filter "ref_name == fakeregfile_64x64" *]
set starts [concat [all_registers -clock_pins] [get_pins -quiet -of_objects $srams -filter "is_clock == 1"]]
set ends [concat [all_registers -data_pins] [get_pins -quiet -of_objects $srams -filter "direction == input && is_clock == 0"]]

# TRACE
# The worst setup path with every cell's arc as the delay calculator takes it, and the logic value
# that reaches each pin of the cell (X where none is known).
proc trace_worst_setup { placement } {
  set path [find_timing_paths -from $::starts -to $::ends -path_delay max]
  set trace [open $::out/trace_lane_index_$placement.txt w]
  sta::with_output_to_variable text {
    report_checks -from $::starts -to $::ends -path_delay max -format full_clock_expanded \
      -fields {input_pin slew cap} -digits 1
  }
  puts $trace $text
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { $previous != "" && [get_cells -of_objects $previous] == [get_cells -of_objects $pin] } {
      set cell [get_cells -of_objects $pin]
      set values {}
      foreach cell_pin [get_pins -of_objects $cell] {
        lappend values "[get_property $cell_pin lib_pin_name]=[sta::pin_sim_logic_value $cell_pin]"
      }
      puts $trace "ARC [get_full_name $previous] -> [get_full_name $pin] ([get_property $cell ref_name]) values: $values"
      sta::with_output_to_variable text { report_dcalc -from $previous -to $pin -max -digits 2 }
      puts $trace $text
    }
    set previous $pin
  }
  close $trace
}

set summary [open $out/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "inputs $inputs"
set bits [get_ports lane_index*]
foreach placement {0 1 2 3} {
  foreach port $bits {
    regexp {\[(\d+)\]$} [get_full_name $port] -> bit
    set_case_analysis [expr { ($placement >> $bit) & 1 }] $port
  }
  foreach {check kind} {max setup min hold} {
    set paths [find_timing_paths -from $starts -to $ends -path_delay $check -group_path_count 1 -endpoint_path_count 1]
    if { $paths == {} } {
      error "lane placements: no $kind path with lane_index $placement"
    }
    set path [lindex $paths 0]
    foreach candidate $paths {
      if { [get_property $candidate slack] < [get_property $path slack] } {
        set path $candidate
      }
    }
    puts $summary [format "%-16s %-5s %9.1f ps  %s -> %s" lane_index_$placement $kind [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  trace_worst_setup $placement
}
unset_case_analysis $bits
close $summary
