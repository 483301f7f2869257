# HOLD PADDING
# Hold padding before a register can leave its setup short at SS where the register is clocked
# early at SS and late at FF against the port budgets' mean arrival (the scan inputs' chain
# heads), or where the padding went in with setup allowed to fail (grt_repair.tcl). After routing,
# at each register input whose setup at SS is under SETUP_REPAIR_MARGIN, the buffers that feed it
# alone are moved to LVT one at a time, while its hold at FF stays at TRIM_HOLD_FLOOR or more.
# LVT gains about four times as much setup at SS as it costs hold at FF, and a move keeps the
# cell's footprint, so no wire changes.
if { ![env_var_exists_and_non_empty TRIM_HOLD_FLOOR] && ![env_var_exists_and_non_empty TRIM_SETUP_MARGIN] } {
  return
}
source $::env(FLOW_DIR)/dont_use.tcl
source $::env(FLOW_DIR)/repair_procs.tcl

# Parasitics as the final report extracts them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/5_2_route_trim.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Setup at SS, and hold at FF and, where the level has it, at the slow corner with hold budgets
proc end_slack { pin side } {
  if { $side == "max" } {
    return [get_property [find_timing_paths -to $pin -path_delay max -scene [sta::find_scene slow]] slack]
  }
  set worst ""
  foreach corner {fast slowhold} {
    if { [lsearch -exact $::env(CORNERS) $corner] < 0 } {
      continue
    }
    set slack [get_property [find_timing_paths -to $pin -path_delay min -scene [sta::find_scene $corner]] slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Register inputs with setup at SS under a target, and the output ports too where asked
proc short_ends { target { with_ports 0 } } {
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -scene [sta::find_scene slow] -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max $target] {
    if { $with_ports || ![get_property [$path_end pin] is_port] } {
      lappend ends [$path_end pin]
    }
  }
  return $ends
}

# Buffers and delay cells in a row before a register input, each the only load of the next
proc feeding_buffers { pin } {
  set chain {}
  set iterm [sta::sta_to_db_pin $pin]
  while { 1 } {
    set net [$iterm getNet]
    set loads 0
    foreach load [$net getITerms] {
      incr loads [$load isInputSignal]
    }
    set driver [$net getFirstOutput]
    if { $loads != 1 || $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      break
    }
    lappend chain $inst
    set iterm [$inst findITerm A]
  }
  return $chain
}

# Each step takes the move that gains most setup with hold left at the floor, and steps end when
# setup reaches the target or no move is left.
set db [ord::get_db]
set moved 0
if { [env_var_exists_and_non_empty TRIM_HOLD_FLOOR] } {
  set target $::env(SETUP_REPAIR_MARGIN)
  set floor $::env(TRIM_HOLD_FLOOR)
  set ends [short_ends $target]
  foreach pin $ends {
    set candidates {}
    foreach inst [feeding_buffers $pin] {
      set name [[$inst getMaster] getName]
      if { [regsub {_ASAP7_75t_R$} $name _ASAP7_75t_L twin] && [lsearch -glob $::env(DONT_USE_CELLS) $twin] < 0 } {
        lappend candidates $inst
      }
    }
    set setup [end_slack $pin max]
    while { $setup < $target && [llength $candidates] > 0 } {
      set best ""
      set best_setup $setup
      foreach inst $candidates {
        set master [$inst getMaster]
        regsub {_ASAP7_75t_R$} [$master getName] _ASAP7_75t_L twin
        $inst swapMaster [$db findMaster $twin]
        set trial [end_slack $pin max]
        if { [end_slack $pin min] >= $floor && $trial > $best_setup } {
          set best $inst
          set best_setup $trial
        }
        $inst swapMaster $master
      }
      if { $best == "" } {
        break
      }
      regsub {_ASAP7_75t_R$} [[$best getMaster] getName] _ASAP7_75t_L twin
      $best swapMaster [$db findMaster $twin]
      set candidates [lsearch -all -inline -not -exact $candidates $best]
      set setup $best_setup
      incr moved
      puts [format "Hold padding of %s: %s to %s, setup %.1f ps, hold %.1f ps" [get_full_name $pin] \
        [$best getName] $twin $setup [end_slack $pin min]]
    }
  }
  puts "Hold padding: $moved buffers moved to LVT at [llength $ends] register inputs under $target ps"
}

# SETUP ON THE ROUTED WIRES
# The flat timing of each placement reads the routed lane's own wires, where lane 0's select path
# kept 2.4 ps at SS with lane_index held at 0 although global routing had repaired it to the margin,
# and at the top the routed wires left 62 of lane 2's register-file inputs up to 3.9 ps over their
# budget behind an RVT port buffer, and at 909 ps a lane's spill outputs kept 9.5 ps behind the
# HB2xp67 that hold repair had made their port buffer. The cells of the worst path to each end, a
# register input or an output port, under TRIM_SETUP_MARGIN
# move one flavour faster (RVT to LVT, LVT to SLVT), the one that gains most first, while its hold
# stays at TRIM_HOLD_FLOOR (TRIM_SETUP_HOLD_FLOOR where no padding is trimmed) or more, as does
# the hold of every other register that the cell feeds. A partition does this with each placement's
# value held in turn, and every level with its test ports at 0, which left free put the top's test
# paths into the lanes' budget views first. A flavour keeps the footprint and the pins, so no wire
# changes.
proc faster_twin { master_name } {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if { [regsub "${from}\$" $master_name $to twin] } {
      if { [lsearch -glob $::env(DONT_USE_CELLS) $twin] < 0 && [[ord::get_db] findMaster $twin] != "NULL" } {
        return $twin
      }
      return ""
    }
  }
  return ""
}

# Worst hold through a cell's outputs, so that a faster cell that feeds other registers too keeps
# their hold as well as the path's own
proc output_hold { inst } {
  set worst ""
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_min]
    if { $slack != "" && $slack != "INF" && ($worst == "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return $worst
}

proc path_cells { path_end { twin faster_twin } } {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] || [get_property $pin direction] != "output" } {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    if { [$twin [[$inst getMaster] getName]] != "" && ![$inst isDoNotTouch] } {
      lappend cells $inst
    }
  }
  return $cells
}

# The top's flow counts the unit's port delays from the mean clock arrival of its own registers and
# the lanes' clock pins, the flat timing from that of every register of the unit, most of them in
# the lanes. In the wide-pitch top the two differed by 47 ps at SS, which left an output 7.1 ps short
# in flat timing behind three delay cells that the flow read 40.3 ps clear (reset_split_wide_1).
# Output ports of a level with TRIM_PORT_SETUP_MARGIN are trimmed to that margin instead.
proc end_target { pin target } {
  if { [get_property $pin is_port] && [env_var_exists_and_non_empty TRIM_PORT_SETUP_MARGIN] } {
    return $::env(TRIM_PORT_SETUP_MARGIN)
  }
  return $target
}

set swapped 0
if { [env_var_exists_and_non_empty TRIM_SETUP_MARGIN] } {
  set target $::env(TRIM_SETUP_MARGIN)
  set search [expr { [env_var_exists_and_non_empty TRIM_PORT_SETUP_MARGIN] ? max($target, $::env(TRIM_PORT_SETUP_MARGIN)) : $target }]
  set floor [expr { [env_var_exists_and_non_empty TRIM_HOLD_FLOOR] ? $::env(TRIM_HOLD_FLOOR) : $::env(TRIM_SETUP_HOLD_FLOOR) }]
  set values [expr { [env_var_exists_and_non_empty TIED_PORTS] ? $::env(TIED_PORT_VALUES) : "free" }]
  foreach value $values {
    set held [expr { $value == "free" ? [hold_test_ports] : [hold_placement $value] }]
    foreach pin [short_ends $search 1] {
      set setup [end_slack $pin max]
      while { $setup < [end_target $pin $target] } {
        set worst [find_timing_paths -to $pin -path_delay max -scene [sta::find_scene slow]]
        set best ""
        set best_setup $setup
        foreach inst [path_cells $worst] {
          set master [$inst getMaster]
          set hold_before [output_hold $inst]
          $inst swapMaster [$db findMaster [faster_twin [$master getName]]]
          set trial [end_slack $pin max]
          set hold_after [output_hold $inst]
          set fanout_kept [expr { $hold_after == "" || $hold_after >= min($floor, $hold_before) }]
          if { [end_slack $pin min] >= $floor && $fanout_kept && $trial > $best_setup + 0.05 } {
            set best $inst
            set best_setup $trial
          }
          $inst swapMaster $master
        }
        if { $best == "" } {
          break
        }
        set twin [faster_twin [[$best getMaster] getName]]
        $best swapMaster [$db findMaster $twin]
        set setup $best_setup
        incr swapped
        puts [format "Setup with placement %s of %s: %s to %s, setup %.1f ps" $value \
          [get_full_name $pin] [$best getName] $twin $setup]
      }
    }
    if { $held != {} } {
      unset_case_analysis $held
    }
  }
}
puts "Setup on the routed wires: $swapped cells moved one flavour faster"

# HOLD ON THE ROUTED WIRES
# Hold repair pads in steps of a whole buffer, about 10 ps at FF and 25 at SS, and where setup and
# hold both bind, as on the top's reset into the lanes, it stopped 0.1 ps short of hold with 16 ps
# of setup left (speed_909_2). At each end under TRIM_HOLD_TARGET ps of hold, the cells of its
# worst hold path move one flavour slower (SLVT to LVT, LVT to RVT), the one that gains most first,
# while the setup through the cell's outputs stays at TRIM_HOLD_SETUP_FLOOR, or where it was if
# lower.
proc slower_twin { master_name } {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if { [regsub "${from}\$" $master_name $to twin] } {
      if { [lsearch -glob $::env(DONT_USE_CELLS) $twin] < 0 && [[ord::get_db] findMaster $twin] != "NULL" } {
        return $twin
      }
      return ""
    }
  }
  return ""
}

proc output_setup { inst } {
  set worst ""
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if { $slack != "" && $slack != "INF" && ($worst == "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return $worst
}

set slowed 0
if { [env_var_exists_and_non_empty TRIM_HOLD_TARGET] } {
  set target $::env(TRIM_HOLD_TARGET)
  set held [hold_test_ports]
  foreach path_end [find_timing_paths -path_delay min -scene [sta::find_scene fast] -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max $target] {
    set pin [$path_end pin]
    if { [get_property $pin is_port] } {
      continue
    }
    set hold [end_slack $pin min]
    while { $hold < $target } {
      set worst [find_timing_paths -to $pin -path_delay min -scene [sta::find_scene fast]]
      set best ""
      set best_hold $hold
      foreach inst [path_cells $worst slower_twin] {
        set master [$inst getMaster]
        set setup_before [output_setup $inst]
        $inst swapMaster [$db findMaster [slower_twin [$master getName]]]
        set trial [end_slack $pin min]
        set setup_after [output_setup $inst]
        if { $setup_before != "" && $setup_after != "" && $setup_after >= min($::env(TRIM_HOLD_SETUP_FLOOR), $setup_before)
             && $trial > $best_hold + 0.05 } {
          set best $inst
          set best_hold $trial
        }
        $inst swapMaster $master
      }
      if { $best == "" } {
        break
      }
      set twin [slower_twin [[$best getMaster] getName]]
      $best swapMaster [$db findMaster $twin]
      set hold $best_hold
      incr slowed
      puts [format "Hold of %s: %s to %s, hold %.1f ps" [get_full_name $pin] [$best getName] $twin $hold]
    }
  }
  if { $held != {} } {
    unset_case_analysis $held
  }
}
puts "Hold on the routed wires: $slowed cells moved one flavour slower"
