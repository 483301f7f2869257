source $::env(SCRIPTS_DIR)/load.tcl

namespace eval eco {
  variable touched [dict create]
  variable edits {}
  variable times {}
  variable roles {}
}

proc eco::step { name body } {
  variable times
  set start [clock milliseconds]
  uplevel 1 $body
  set seconds [expr { ([clock milliseconds] - $start) / 1000.0 }]
  lappend times $name $seconds
  puts [format "eco: %s took %.1f s" $name $seconds]
}

# EDIT PROCS
# An edit script changes the design only through these. They touch connections and nets, never
# cells, and stop the stage on a name that does not exist.
proc eco::instance { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco::pin { inst_name pin_name } {
  set iterm [[instance $inst_name] findITerm $pin_name]
  if { $iterm == "NULL" } {
    error "eco: instance $inst_name has no pin $pin_name"
  }
  if { [$iterm getSigType] in {POWER GROUND} } {
    error "eco: $inst_name/$pin_name is a supply pin"
  }
  return $iterm
}

proc eco::net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    error "eco: no net $name"
  }
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    error "eco: net $name is a supply or special net"
  }
  return $net
}

proc eco::driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [$bterm getName]
    }
  }
  return ""
}

proc eco::touch { net reason } {
  variable touched
  variable edits
  dict set touched [$net getName] $net
  lappend edits $reason
  puts "eco: $reason"
}

proc eco_create_net { name } {
  if { [[ord::get_db_block] findNet $name] != "NULL" } {
    error "eco: net $name exists already"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  eco::touch $net "create net $name"
  return $name
}

proc eco_disconnect { inst_name pin_name } {
  set iterm [eco::pin $inst_name $pin_name]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    error "eco: $inst_name/$pin_name is not connected"
  }
  $iterm disconnect
  eco::touch $net "disconnect $inst_name/$pin_name from [$net getName]"
}

# A spare is fixed and dont_touch from its placement on, with its tie nets, so that no repair
# uses it. The edit script frees the ones it takes, which changes no cell.
proc eco_free_spare { inst_name } {
  set inst [eco::instance $inst_name]
  if { ![string match spare_g* $inst_name] } {
    error "eco: $inst_name is not a spare"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
      $net setDoNotTouch 0
    }
  }
  lappend eco::edits "free spare $inst_name"
  puts "eco: free spare $inst_name"
}

# What a taken cell implements, for the stage's report and the ECO record
proc eco_role { inst_name role } {
  eco::instance $inst_name
  lappend eco::roles $inst_name $role
}

# A pin is moved by a disconnect and a connect, so that every change of a net is named in the
# edit script.
proc eco_connect { inst_name pin_name net_name } {
  set iterm [eco::pin $inst_name $pin_name]
  set net [eco::net $net_name]
  if { [$iterm getNet] != "NULL" } {
    error "eco: $inst_name/$pin_name is on [[$iterm getNet] getName], disconnect it first"
  }
  if { [$iterm isOutputSignal] && [eco::driver $net] != "" } {
    error "eco: $net_name is driven by [eco::driver $net] already"
  }
  $iterm connect $net
  eco::touch $net "connect $inst_name/$pin_name to $net_name"
}

# A pin moved from its tie or old net onto another net
proc eco_move { inst_name pin_name net_name } {
  eco_disconnect $inst_name $pin_name
  eco_connect $inst_name $pin_name $net_name
}

# A new net driven from a cell's output
proc eco_drive { inst_name pin_name net_name } {
  eco_create_net $net_name
  eco_connect $inst_name $pin_name $net_name
}

# CELL SNAPSHOT
# Master, origin, orientation and status of every cell, fill and taps included. Any difference
# from the start fails the stage, whatever made it.
proc eco::cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

proc eco::compare_cells { start when } {
  set now [cells]
  set added {}
  set removed {}
  set changed {}
  dict for {name cell} $now {
    if { ![dict exists $start $name] } {
      lappend added $name
    } elseif { [dict get $start $name] != $cell } {
      lappend changed $name
    }
  }
  dict for {name cell} $start {
    if { ![dict exists $now $name] } {
      lappend removed $name
    }
  }
  set faults {}
  foreach {kind names} [list added $added removed $removed "moved or resized" $changed] {
    if { [llength $names] > 0 } {
      lappend faults "[llength $names] $kind ([join [lrange $names 0 4] {, }])"
    }
  }
  if { [llength $faults] > 0 } {
    error "eco: cells changed $when: [join $faults {; }]"
  }
}

# START
# The level's signed-off database and constraints, from the base variant's results.
eco::step read {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(ECO_BASE)/6_final.odb
  read_sdc $::env(ECO_BASE)/6_final.sdc
  if { [env_var_exists_and_non_empty ECO_SDC] } {
    read_sdc $::env(ECO_SDC)
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
}
set start_cells [eco::cells]

# EDITS
eco::step edits {
  source_step_tcl PRE GLOBAL_ROUTE
  global_route -start_incremental
  source $::env(ECO_EDITS)
  eco::compare_cells $start_cells "by the edits"
  if { [dict size $eco::touched] == 0 } {
    error "eco: $::env(ECO_EDITS) touched no net"
  }
  foreach net [dict values $eco::touched] {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# ROUTING
# Only the touched nets lost their wires. No placement step runs and fill stays in place, so that
# every layer but the rerouted metal keeps the base layout.
eco::step global_route {
  global_route -end_incremental
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
eco::step detailed_route {
  detailed_route {*}$route_args
}
eco::compare_cells $start_cells "by routing"

# RESULTS
# The stock final report turns 6_1_fill into the variant's 6_final files and extraction.
eco::step write {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  # The variant's constraints, as written by the flow and as given to it, are the base's with the
  # edit's own after them.
  set own [expr { [env_var_exists_and_non_empty ECO_SDC] ? $::env(ECO_SDC) : {} }]
  foreach {from to} {6_final.sdc 6_1_fill.sdc 1_2_yosys.sdc 1_2_yosys.sdc} {
    set sdc [open $::env(RESULTS_DIR)/$to w]
    foreach path [concat [list $::env(ECO_BASE)/$from] $own] {
      set source [open $path]
      puts -nonewline $sdc [read $source]
      close $source
    }
    close $sdc
  }
  file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
}

set summary [open $::env(REPORTS_DIR)/eco.txt w]
puts $summary "edits $::env(ECO_EDITS)"
foreach edit $eco::edits {
  puts $summary "  $edit"
}
puts $summary "touched_nets [lsort [dict keys $eco::touched]]"
foreach {inst_name role} $eco::roles {
  puts $summary "role $inst_name $role"
}
foreach {name seconds} $eco::times {
  puts $summary [format "seconds_%s %.1f" $name $seconds]
}
close $summary
