source flow/annotation_procs.tcl

proc need_file { path } {
  if { ![file readable $path] } {
    error "flat timing: missing input $path"
  }
  return $path
}

# LIBRARIES AND NETLISTS
# The lane enters as its own netlist, so no view of it may be among the Liberty files.
proc read_flat_unit { inputs lanes } {
  foreach lef [split $::env(FLAT_LEF) " "] {
    read_lef [need_file $lef]
  }
  foreach liberty [split $::env(FLAT_LIBERTY) " "] {
    if { [string match *vperm_lane* $liberty] } {
      error "flat timing: $liberty is a view of the lane"
    }
    read_liberty [need_file $liberty]
  }

  read_verilog [need_file $inputs/vperm_lane/6_final.v]
  read_verilog [need_file $inputs/vperm/6_final.v]
  link_design -hier vperm

  if { [get_lib_cells -quiet */vperm_lane] != {} } {
    error "flat timing: vperm_lane linked as a library cell"
  }
  set lane_cells {}
  foreach lane $lanes {
    set count [llength [get_cells -quiet $lane/*]]
    if { $count == 0 } {
      error "flat timing: $lane has no cells, not linked from the lane netlist"
    }
    lappend lane_cells $count
  }
  puts "Linked vperm: [join $lane_cells {, }] cells in the four lanes"
}

# PARASITICS
proc read_flat_parasitics { inputs lanes } {
  read_spef [need_file $inputs/vperm/6_final.spef]
  foreach lane $lanes {
    read_spef -path $lane [need_file $inputs/vperm_lane/6_final.spef]
  }
}

# Count the drivers with a load left without parasitics. A handful are tie and constant nets; a
# missing SPEF leaves thousands, and the run must stop there rather than time those nets as ideal
# wires.
proc check_annotation { listing limit } {
  sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set channel [open $listing w]
  puts $channel $text
  close $channel
  if { ![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
       || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial] } {
    error "flat timing: no annotation count in $listing"
  }
  set loaded [loaded_unannotated $text]
  puts "Parasitics: $unannotated unannotated drivers, $loaded of them with a load, and $partial partially annotated\
    (limit $limit)"
  if { $loaded + $partial > $limit } {
    error "flat timing: too many drivers without parasitics, see $listing"
  }
  return [list $unannotated $loaded $partial]
}

# CONSTRAINTS
# The port budgets count from the registers' mean arrival, so the tree counts as built and the
# clocks are propagated before the port delays are set. A variant's own constraints (extra) follow
# the mode's in func mode.
proc read_flat_constraints { mode extra } {
  set ::clock_tree_built 1
  if { $mode == "func" } {
    set ::env(SIGNOFF_MODE) func
    set sdc constraints/vperm_func.sdc
  } else {
    set sdc constraints/vperm_shift.sdc
    set extra {}
  }
  if { [info exists ::env(FLAT_SDC)] } {
    set sdc $::env(FLAT_SDC)
  }
  rename ::create_clock ::create_clock_unpropagated
  proc ::create_clock { args } {
    create_clock_unpropagated {*}$args
    set_propagated_clock [all_clocks]
  }

  # Output delays that name a reference pin are read as sign-off reads them (port_delay_procs).
  uplevel #0 source flow/port_delay_procs.tcl
  set ::flat_sdc_files [concat [list $sdc] $extra]
  uplevel #0 {
    with_output_delays_from_reference {
      foreach path $::flat_sdc_files {
        source [need_file $path]
      }
    }
  }
  rename ::create_clock {}
  rename ::create_clock_unpropagated ::create_clock
  set_propagated_clock [all_clocks]
}

# Leaf pins of a pin's net, across the hierarchy
proc leaf_pins { pin } {
  set found {}
  set iterator [$pin connected_pin_iterator]
  while { [$iterator has_next] } {
    set other [$iterator next]
    if { ![$other is_hierarchical] } {
      lappend found $other
    }
  }
  $iterator finish
  return $found
}
