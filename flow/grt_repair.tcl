source $::env(FLOW_DIR)/dont_use.tcl
source $::env(FLOW_DIR)/repair_procs.tcl

# INPUT BUFFERS OF BINDING PORTS
# In the wide-pitch lane the buffer on rst_n ended as a BUFx2, sized down by hold repair for the
# reset's hold window, and drove the long net from the pin to the reset's tree in 57 ps at SS,
# which left the reset 13.5 ps short of its 675 ps budget after routing. In the wide-pitch top
# hold repair made it a delay cell of 67 ps in front of all four lanes. The input buffer of each
# port in STRONG_PORT_BUFFERS takes STRONG_PORT_BUFFER_CELL and is kept from repair, so that hold
# is padded on the branches that need it.
if { [env_var_exists_and_non_empty STRONG_PORT_BUFFERS] } {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster $::env(STRONG_PORT_BUFFER_CELL)]
  if { $strong == "NULL" } {
    error "input buffers: no cell $::env(STRONG_PORT_BUFFER_CELL)"
  }
  foreach port [get_ports $::env(STRONG_PORT_BUFFERS)] {
    set loads [[[$block findBTerm [get_full_name $port]] getNet] getITerms]
    if { [llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
      error "input buffers: [get_full_name $port] has no input buffer of its own"
    }
    set buffer [[lindex $loads 0] getInst]
    puts "Input buffer [$buffer getName] of [get_full_name $port]: [[$buffer getMaster] getName] to [$strong getName]"
    $buffer swapMaster $strong
    $buffer setDoNotTouch 1
    # With RESET_TRUNK_FREE set, the net that the buffer drives takes no padding either. In the
    # wide-pitch top hold repair put a 44 ps HB2xp67 on it, in front of every lane, and the reset
    # reached lane 3's commit counter 4.8 ps late in flat timing at SS (route_wide_3).
    if { [env_var_exists_and_non_empty RESET_TRUNK_FREE] } {
      set driven [[$buffer findITerm Y] getNet]
      $driven setDoNotTouch 1
      puts "Net [$driven getName] after the input buffer of [get_full_name $port] kept from padding"
    }
  }
}

# PLACEMENTS OF A PARTITION
# The stock repair above timed the tied ports free alone, so the placements' repair runs again,
# last in the stage and with SETUP_REPAIR_MARGIN kept in hand.
if { [env_var_exists_and_non_empty TIED_PORTS] } {
  repair_setup_in_placements $::env(SETUP_REPAIR_MARGIN)
}

# HOLD PADDING
# Hold repair stops short where one more buffer would take more setup than these estimates leave,
# as on the scan inputs, and routing then shows 2 to 4 ps less hold than estimated. Where
# route_trim.tcl trims the padding after routing, hold is repaired again to 14 ps (the 10 ps
# margin and what routing takes), at the ends that miss it alone and with setup allowed to fail,
# and the trim wins the setup back on the routed wires.
if { [env_var_exists_and_non_empty TRIM_HOLD_FLOOR] } {
  source $::env(HOLD_REPAIR_TCL)
  repair_hold_missed 14
}

# DRIVERS OF LONG NETS
# Under the crosstalk bound an INVx1 inside a lane, on a 24 fF net of the select logic, took 145 ps
# at SS and its path 53 ps (speed_909_2). The x1 driver of a signal net whose pins span more than
# LONG_NET_DRIVER_UM um takes the x2 cell of its family, which keeps the cell count.
if { [env_var_exists_and_non_empty LONG_NET_DRIVER_UM] } {
  set block [ord::get_db_block]
  set span_limit [expr { $::env(LONG_NET_DRIVER_UM) * [$block getDbUnitsPerMicron] }]
  set upsized 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "SIGNAL" || [$net isSpecial] } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if { ![regsub {x1_ASAP7_75t_(R|L|SL)$} $name {x2_ASAP7_75t_\1} twin] || [$inst isDoNotTouch] } {
      continue
    }
    set master [[ord::get_db] findMaster $twin]
    if { $master == "NULL" || [lsearch -glob $::env(DONT_USE_CELLS) $twin] >= 0 } {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    if { $span > $span_limit } {
      $inst swapMaster $master
      incr upsized
    }
  }
  puts "Drivers of long nets: $upsized x1 cells moved to x2"
}

# STRONGER DRIVERS OF LONG NETS
# Under the crosstalk bound the select logic's x2 and x4 drivers of 25 fF nets took up to 81 ps a
# stage at SS (xtalk_bound_2). The driver of a net whose pins span more than LONG_NET_STRONG_UM um
# takes the next drive of its family, where the family has one and no list bars it.
if { [env_var_exists_and_non_empty LONG_NET_STRONG_UM] } {
  set block [ord::get_db_block]
  set span_limit [expr { $::env(LONG_NET_STRONG_UM) * [$block getDbUnitsPerMicron] }]
  set drives {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if { [regexp {^([A-Z][A-Z0-9]*)x(\d+)(p\d+)?_ASAP7_75t_(R|L|SL)$} [$master getName] -> family whole fraction flavour]
           && ![string match {*DC} $family] && [lsearch -glob $::env(DONT_USE_CELLS) [$master getName]] < 0 } {
        set drive [expr { $whole + ($fraction == "" ? 0 : double("0.[string range $fraction 1 end]")) }]
        dict lappend drives ${family}_$flavour [list $drive [$master getName]]
      }
    }
  }
  set strengthened 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "SIGNAL" || [$net isSpecial] } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if { [$inst isDoNotTouch] || [string match {S*DF*} $name] || [string match {DFF*} $name]
         || ![regexp {^([A-Z][A-Z0-9]*)x(\d+)(p\d+)?_ASAP7_75t_(R|L|SL)$} $name -> family whole fraction flavour]
         || ![dict exists $drives ${family}_$flavour] } {
      continue
    }
    set box [$net getTermBBox]
    if { [$box dx] + [$box dy] <= $span_limit } {
      continue
    }
    set drive [expr { $whole + ($fraction == "" ? 0 : double("0.[string range $fraction 1 end]")) }]
    set next ""
    foreach entry [lsort -real -index 0 [dict get $drives ${family}_$flavour]] {
      if { [lindex $entry 0] > $drive } {
        set next [lindex $entry 1]
        break
      }
    }
    if { $next != "" } {
      $inst swapMaster [[ord::get_db] findMaster $next]
      incr strengthened
    }
  }
  puts "Stronger drivers of long nets: $strengthened cells one drive up"
}

# HOLD AT SINGLE ENDS
# A register input of this level still under HOLD_PAD_FLOOR ps of hold at FF, or at SS, gets a
# BUFx2 of its own, where its setup at SS keeps 30 ps more than the floor, so that no shared net is
# padded. At SS the clock trees' spread is widest, and a scan hop inside the wide-pitch top kept
# 0.2 ps of hold there in flat timing with 8.9 ps at FF (flat_wide_2).
if { [env_var_exists_and_non_empty HOLD_PAD_FLOOR] } {
  set floor $::env(HOLD_PAD_FLOOR)
  set padded 0
  foreach scene {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -scene [sta::find_scene $scene] -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $floor] {
      set pin [$path_end pin]
      if { [get_property $pin is_port] } {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if { [[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [get_property $pin is_clock] } {
        continue
      }
      set setup_path [find_timing_paths -to $pin -path_delay max -scene [sta::find_scene slow]]
      if { $setup_path == "" } {
        continue
      }
      set setup [get_property $setup_path slack]
      if { $setup == "" || $setup < $floor + 30 } {
        continue
      }
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -buffer_name hold_end -net_name hold_end
      incr padded
      puts [format "Hold at %s: %.1f ps at %s, setup %.1f ps at SS, padded" [get_full_name $pin] \
        [get_property $path_end slack] [expr { $scene == "fast" ? "FF" : "SS" }] $setup]
    }
  }
  puts "Hold at single ends: $padded register inputs padded"
}

# HOLD AT SCAN HOPS ACROSS LONG CLOCK NETS
# Two registers that take their clock through different long clock nets see those nets' spread
# between corners, and the crosstalk bound doubles or drops the couplings of nets longer than
# 50 um, clock nets among them. A scan input still under
# SCAN_HOP_HOLD_FLOOR ps of hold at FF, or at each corner that SCAN_HOP_HOLD_SCENES names, whose
# register and the one feeding it differ in the clock nets longer than SCAN_HOP_CLOCK_NET_UM um
# (pin spans) on their clock paths gets BUFx2 cells of its own, two at most a corner. Its setup is
# timed in shift mode alone. In the wide-pitch top a hop from a window register to one on the top's
# own branch ended at -2.8 ps of hold at SS in flat timing (route_wide_3).
proc net_span_um { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if { $xs == {} } {
    return 0.0
  }
  set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  return [expr { $span / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc long_clock_nets { inst limit } {
  set nets {}
  set iterm [$inst findITerm CLK]
  for { set level 0 } { $level < 40 && $iterm != "NULL" && $iterm != "" } { incr level } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      break
    }
    if { [net_span_um $net] > $limit } {
      lappend nets [$net getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set iterm [clock_input [$driver getInst]]
  }
  return $nets
}

if { [env_var_exists_and_non_empty SCAN_HOP_HOLD_FLOOR] } {
  source $::env(FLOW_DIR)/clock_procs.tcl
  set floor $::env(SCAN_HOP_HOLD_FLOOR)
  set padded 0
  set scenes [expr { [env_var_exists_and_non_empty SCAN_HOP_HOLD_SCENES] ? $::env(SCAN_HOP_HOLD_SCENES) : "fast" }]
  foreach scene $scenes {
    for { set round 0 } { $round < 2 } { incr round } {
      foreach path_end [find_timing_paths -path_delay min -scene [sta::find_scene $scene] -group_path_count 10000 \
        -endpoint_path_count 1 -slack_max $floor] {
        set pin [$path_end pin]
        if { [get_property $pin is_port] || [get_property $pin lib_pin_name] != "SI" } {
          continue
        }
        set start [get_property $path_end startpoint]
        if { [get_property $start is_port] } {
          continue
        }
        set capture [[sta::sta_to_db_pin $pin] getInst]
        set launch [[sta::sta_to_db_pin $start] getInst]
        if { [$capture isDoNotTouch] || [long_clock_nets $capture $::env(SCAN_HOP_CLOCK_NET_UM)]
             == [long_clock_nets $launch $::env(SCAN_HOP_CLOCK_NET_UM)] } {
          continue
        }
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -buffer_name hold_end -net_name hold_end
        incr padded
        puts [format "Hold at scan hop %s: %.1f ps at %s, clocked through other long nets, padded" \
          [get_full_name $pin] [get_property $path_end slack] [expr { $scene == "fast" ? "FF" : "SS" }]]
      }
    }
  }
  puts "Hold at scan hops across long clock nets: $padded buffers"
}

# SCAN INPUT HOLD
# The scan inputs' setup is timed in shift mode alone, so hold padding behind them costs no func
# cycle. Their least input delays, as the tree stage wrote them, are lowered by SCAN_HOLD_EXTRA ps
# for one more hold repair, and set back after it.
if { [env_var_exists_and_non_empty SCAN_HOLD_EXTRA] } {
  set channel [open $::env(RESULTS_DIR)/4_cts.sdc]
  set scan_delays {}
  foreach line [split [read $channel] \n] {
    if { [regexp {^set_input_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -min -add_delay(?: -reference_pin \[get_pins \{([^\}]+)\}\])? \[get_ports \{(scan_in\[\d+\])\}\]$} \
      $line -> value clock reference port] } {
      lappend scan_delays [list $value $clock $reference $port]
    }
  }
  close $channel
  if { [llength $scan_delays] != [llength [get_ports scan_in*]] } {
    error "scan input hold: [llength $scan_delays] least delays in 4_cts.sdc for [llength [get_ports scan_in*]] scan inputs"
  }
  # A delay counted from the flat mean (FLAT_MEAN_PORTS) names no reference pin.
  proc scan_input_delay { value clock reference port } {
    if { $reference == "" } {
      set_input_delay $value -clock [get_clocks $clock] -min [get_ports $port]
    } else {
      set_input_delay $value -clock [get_clocks $clock] -min -reference_pin [get_pins $reference] [get_ports $port]
    }
  }
  foreach entry $scan_delays {
    lassign $entry value clock reference port
    scan_input_delay [expr { $value - $::env(SCAN_HOLD_EXTRA) }] $clock $reference $port
  }
  repair_timing_helper -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  foreach entry $scan_delays {
    lassign $entry value clock reference port
    scan_input_delay $value $clock $reference $port
  }
}

# OUTPUT HOLD
# A lane's outputs reach the top and the next lanes on the lane's own clock, whose arrival differs
# between placements by the H-tree's tap spread, and the routed wires take a few ps of the hold
# that repair leaves. The lane's outputs ended 4.0 ps over their least delay at FF in sign-off, and
# lane 2's status outputs of the wide-pitch product 10.0 ps under it in flat timing (flat_wide_2).
# The least output delays, as the tree stage wrote them, are lowered by OUTPUT_HOLD_EXTRA ps for
# one more hold repair at the ends that miss it alone, and set back after it.
if { [env_var_exists_and_non_empty OUTPUT_HOLD_EXTRA] } {
  set channel [open $::env(RESULTS_DIR)/4_cts.sdc]
  set output_delays {}
  foreach line [split [read $channel] \n] {
    if { [regexp {^set_output_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -min -add_delay \[get_ports \{([^\}]+)\}\]$} \
      $line -> value clock port] } {
      lappend output_delays [list $value $clock $port]
    }
  }
  close $channel
  if { [llength $output_delays] != [llength [all_outputs]] } {
    error "output hold: [llength $output_delays] least delays in 4_cts.sdc for [llength [all_outputs]] outputs"
  }
  foreach entry $output_delays {
    lassign $entry value clock port
    set_output_delay [expr { $value - $::env(OUTPUT_HOLD_EXTRA) }] -clock [get_clocks $clock] -min [get_ports $port]
  }
  repair_timing_helper -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only
  foreach entry $output_delays {
    lassign $entry value clock port
    set_output_delay $value -clock [get_clocks $clock] -min [get_ports $port]
  }
}

# INPUT HOLD
# The top's flow counts the unit's port delays from the mean clock arrival of its own registers, the
# flat timing from that of every register of the unit, most of them in the lanes, which is earlier.
# An input that the flow read over the margin kept 3.3 ps less than nothing at SS in flat timing
# (route_wide_3). The least delays of the inputs that INPUT_HOLD_PORTS names, as the tree stage
# wrote them, are lowered by INPUT_HOLD_EXTRA ps for one more hold repair at the ends that miss it
# alone, and set back after it.
if { [env_var_exists_and_non_empty INPUT_HOLD_EXTRA] } {
  set channel [open $::env(RESULTS_DIR)/4_cts.sdc]
  set input_delays {}
  # The reset's ports of STRONG_PORT_BUFFERS keep their own padding, on the branches to the lanes
  # that the lanes' hold window asks for: padded here too, the reset reached lane 1's commit counter
  # 13.2 ps late in flat timing at SS (route_wide_3).
  set own_padding [expr { [env_var_exists_and_non_empty STRONG_PORT_BUFFERS] ? [get_ports $::env(STRONG_PORT_BUFFERS)] : {} }]
  foreach line [split [read $channel] \n] {
    if { [regexp {^set_input_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -min -add_delay(?: -reference_pin \[get_pins \{([^\}]+)\}\])? \[get_ports \{([^\}]+)\}\]$} \
      $line -> value clock reference port] && [lsearch -exact [lmap item $own_padding { get_full_name $item }] $port] < 0
         && [lsearch -exact [lmap item [get_ports $::env(INPUT_HOLD_PORTS)] { get_full_name $item }] $port] >= 0 } {
      lappend input_delays [list $value $clock $reference $port]
    }
  }
  close $channel
  if { $input_delays == {} } {
    error "input hold: no least input delay in 4_cts.sdc"
  }
  proc least_input_delay { value clock reference port } {
    if { $reference == "" } {
      set_input_delay $value -clock [get_clocks $clock] -min -add_delay [get_ports $port]
    } else {
      set_input_delay $value -clock [get_clocks $clock] -min -add_delay -reference_pin [get_pins $reference] [get_ports $port]
    }
  }
  foreach entry $input_delays {
    lassign $entry value clock reference port
    least_input_delay [expr { $value - $::env(INPUT_HOLD_EXTRA) }] $clock $reference $port
  }
  repair_timing_helper -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only
  foreach entry $input_delays {
    lassign $entry value clock reference port
    least_input_delay $value $clock $reference $port
  }
}

# The moved cells are legalized and their nets routed again.
if { [env_var_exists_and_non_empty TIED_PORTS] || [env_var_exists_and_non_empty TRIM_HOLD_FLOOR]
     || [env_var_exists_and_non_empty SCAN_HOLD_EXTRA] || [env_var_exists_and_non_empty HOLD_PAD_FLOOR]
     || [env_var_exists_and_non_empty LONG_NET_DRIVER_UM] || [env_var_exists_and_non_empty LONG_NET_STRONG_UM]
     || [env_var_exists_and_non_empty STRONG_PORT_BUFFERS] || [env_var_exists_and_non_empty OUTPUT_HOLD_EXTRA]
     || [env_var_exists_and_non_empty SCAN_HOP_HOLD_FLOOR] || [env_var_exists_and_non_empty INPUT_HOLD_EXTRA] } {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_placements.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  write_guides $::env(RESULTS_DIR)/route.guide
}
