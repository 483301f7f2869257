proc iterm_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Manhattan distance from a point to the output pin of a net's driver
proc driver_distance { net x y } {
  lassign [iterm_centre [$net getFirstOutput]] driver_x driver_y
  return [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
}

# The net among leaves whose driver lies nearest to a point, and that distance
proc nearest_leaf { leaves x y } {
  set best ""
  foreach net $leaves {
    set distance [driver_distance $net $x $y]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# The CLK pin of a clock gate, or the input of a buffer or inverter
proc clock_input { inst } {
  set clock [$inst findITerm CLK]
  if { $clock != "NULL" } {
    return $clock
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Nets that drive register clock pins from a buffer and reach a clock port through buffers and
# pairs of inverters alone. The tree builder may use inverters (INV, CKINVDC) in the upper levels.
proc clock_leaf_nets { } {
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { $net == "NULL" || [lsearch -exact $leaves $net] >= 0 } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set upstream $net
    set plain 1
    set inversions 0
    while { [$upstream getBTerms] == "" } {
      set driver [$upstream getFirstOutput]
      if { $driver == "NULL" } {
        set plain 0
        break
      }
      set master [[$driver getInst] getMaster]
      if { [string match *INV* [$master getName]] } {
        incr inversions
      } elseif { ![string match BUF* [$master getName]] } {
        set plain 0
        break
      }
      set upstream [[clock_input [$driver getInst]] getNet]
    }
    if { $plain && $upstream != $net && $inversions % 2 == 0 } {
      lappend leaves $net
    }
  }
  return $leaves
}

# Nets above a leaf with the leaf's polarity, nearest first, up to the root net of the tree
# builder's tree: a port, an H-tree branch or a clock gate drives that one.
proc clock_ancestors { leaf } {
  set nets {}
  set net [[clock_input [[$leaf getFirstOutput] getInst]] getNet]
  set inversions 0
  while { 1 } {
    if { $inversions % 2 == 0 } {
      lappend nets $net
    }
    set driver [$net getFirstOutput]
    if { [$net getBTerms] != "" || $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![string match clkbuf_* [$inst getName]] || !([string match BUF* $master] || [string match *INV* $master]) } {
      break
    }
    if { [string match *INV* $master] } {
      incr inversions
    }
    set net [[clock_input $inst] getNet]
  }
  return $nets
}

# Clock pins of the registers whose outputs reach an instance's data inputs
proc launch_clock_pins { inst_name } {
  set data_pins [get_pins -quiet $inst_name/* -filter "direction == input && is_clock == 0"]
  set clock_pins {}
  foreach cell [get_fanin -to $data_pins -startpoints_only -only_cells -flat] {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if { $clock_pin != "" } {
      lappend clock_pins $clock_pin
    }
  }
  return $clock_pins
}

proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

# Place a cell beside a macro pin, outside the macro
proc place_beside { inst iterm } {
  lassign [iterm_centre $iterm] x y
  set box [[$iterm getInst] getBBox]
  if { $x < ([$box xMin] + [$box xMax]) / 2 } {
    set x [expr { $x - [[$inst getMaster] getWidth] }]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Drivers of the macro clock pins that cts_prepare.tcl took off the clock, each placed beside its
# pins with its clock input on the net feed: a pin's own clock gate, or a BUFx12f for the pins of a
# macro that no gate drives. Returns the driver and its macro pins, in pairs.
proc sram_clock_drivers { entries feed } {
  set block [ord::get_db_block]
  set ungated {}
  set drivers {}
  foreach entry $entries {
    lassign $entry inst_name pin_name gate_name
    if { $gate_name == "" } {
      dict lappend ungated $inst_name $pin_name
      continue
    }
    set gate [$block findInst $gate_name]
    place_beside $gate [[$block findInst $inst_name] findITerm $pin_name]
    [clock_input $gate] connect $feed
    lappend drivers $gate [list [get_pins $inst_name/$pin_name]]
  }
  dict for {inst_name pin_names} $ungated {
    set inst [$block findInst $inst_name]
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
    set index [llength [$block getInsts]]
    set buffer [odb::dbInst_create $block $master sram_clkbuf_$index]
    set net [odb::dbNet_create $block sram_clknet_$index]
    $net setSigType CLOCK
    [clock_input $buffer] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin_name $pin_names {
      [$inst findITerm $pin_name] connect $net
    }
    place_beside $buffer [$inst findITerm [lindex $pin_names 0]]
    lappend drivers $buffer [lmap pin_name $pin_names { get_pins $inst_name/$pin_name }]
  }
  return $drivers
}
