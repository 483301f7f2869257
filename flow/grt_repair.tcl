source $::env(FLOW_DIR)/dont_use.tcl
source $::env(FLOW_DIR)/repair_procs.tcl

# INPUT BUFFERS OF BINDING PORTS
# The input buffer of each port in STRONG_PORT_BUFFERS takes STRONG_PORT_BUFFER_CELL and is kept
# from repair, with RESET_TRUNK_FREE its nets too (repair_procs.tcl).
if { [env_var_exists_and_non_empty STRONG_PORT_BUFFERS] } {
  strong_port_buffers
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

# PORT PATHS ACROSS THE TOP
# A scan input's path into a partition is timed in shift mode alone, which the flow does not time,
# and the paths between the partitions and the ports cross the top on long wires. In the
# wide-pitch top INVx1 and INVx2 cells on the way to lane 3's scan inputs took scan_in[9] 25.7 ps
# over its shift budget in flat timing, the other lanes' keeping about 190 ps, and with those
# upsized two BUFx2 on 14 and 28 fF took lane 3's scan_out[1] 3.7 ps over its budget; on the
# reset's way to lane 0 a BUFx3 and a BUFx4f left it 16.2 ps short against the budget views, and
# 17.3 ps at a drive of 4 (route_wide_4). With
# PORT_PATH_DRIVE set, each buffer or inverter on the way from an input that PORT_PATH_INPUTS names
# to a partition's pin, and from a partition's pin that PORT_PATH_OUTPUTS names to a port, past hold
# padding and kept cells, takes at least that drive in its family and flavour.
proc port_path_cells { net depth to_port } {
  set cells {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { $depth > 16 || [[$inst getMaster] isBlock] || ![regexp {^(BUF|INV|HB)} $master] } {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if { $to_port ? [reaches_port $out [expr { $depth + 1 }]] : [reaches_partition $iterm] } {
      lappend cells $inst
      lappend cells {*}[port_path_cells $out [expr { $depth + 1 }] $to_port]
    }
  }
  return $cells
}

# Whether a net, or a buffer or inverter that it feeds, drives a port of the level
proc reaches_port { net depth } {
  if { [$net getBTerms] != "" } {
    return 1
  }
  if { $depth > 16 } {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && ![[$inst getMaster] isBlock] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
         && [reaches_port [[$inst findITerm Y] getNet] [expr { $depth + 1 }]] } {
      return 1
    }
  }
  return 0
}

# Whether a partition's pin is one that PORT_PATH_OUTPUTS names
proc port_path_output { name } {
  foreach pattern $::env(PORT_PATH_OUTPUTS) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

if { [env_var_exists_and_non_empty PORT_PATH_DRIVE] } {
  set block [ord::get_db_block]
  set path_cells {}
  foreach port [get_ports $::env(PORT_PATH_INPUTS)] {
    lappend path_cells {*}[port_path_cells [[$block findBTerm [get_full_name $port]] getNet] 0 0]
  }
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [port_path_output [[$iterm getMTerm] getName]] } {
        lappend path_cells {*}[port_path_cells [$iterm getNet] 0 1]
      }
    }
  }
  set upsized 0
  foreach inst [lsort -unique $path_cells] {
    set name [[$inst getMaster] getName]
    if { [$inst isDoNotTouch] || ![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> family drive fast flavour]
         || $drive >= $::env(PORT_PATH_DRIVE) } {
      continue
    }
    set master [[ord::get_db] findMaster ${family}x$::env(PORT_PATH_DRIVE)${fast}_ASAP7_75t_$flavour]
    if { $master == "NULL" } {
      set master [[ord::get_db] findMaster ${family}x$::env(PORT_PATH_DRIVE)_ASAP7_75t_$flavour]
    }
    if { $master == "NULL" } {
      error "port paths: no ${family}x$::env(PORT_PATH_DRIVE) of $flavour for [$inst getName]"
    }
    puts "Port path [$inst getName]: $name to [$master getName]"
    $inst swapMaster $master
    incr upsized
  }
  puts "Port paths across the top: $upsized cells upsized"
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
# own branch ended at -2.8 ps of hold at SS in flat timing (route_wide_3). With SCAN_HOP_NET_UM set,
# only hops whose own net the global route takes over that many um are padded: the crosstalk bound
# drops such a net's couplings at FF as it does the clock nets', and global routing estimates a
# long hop slower than the routed wires.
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

# Length of a net's global route in um
proc global_route_um { net } {
  set file $::env(REPORTS_DIR)/scan_hop_net.txt
  report_wire_length -net [$net getName] -global_route -file $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  if { ![regexp -line {^grt: \S+ (\S+) \d+\s*$} $text -> length] } {
    error "scan hop hold: no global route length of [$net getName] in $file"
  }
  return $length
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
        if { [env_var_exists_and_non_empty SCAN_HOP_NET_UM]
             && [global_route_um [[sta::sta_to_db_pin $pin] getNet]] <= $::env(SCAN_HOP_NET_UM) } {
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

# LEAST INPUT DELAYS
# The least input delays of the ports named, as the tree stage wrote them in 4_cts.sdc, each
# counted from its reference register's clock pin
proc least_input_delays { ports } {
  set names [lmap port $ports { get_full_name $port }]
  set channel [open $::env(RESULTS_DIR)/4_cts.sdc]
  set delays {}
  foreach line [split [read $channel] \n] {
    if { [regexp {^set_input_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -min -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
      $line -> value clock reference port] && [lsearch -exact $names $port] >= 0 } {
      lappend delays [list $value $clock $reference $port]
    }
  }
  close $channel
  return $delays
}

# Sets each least input delay lowered by a number of ps, 0 setting it back. Each port has one least
# delay, which a delay set without -add_delay replaces; with -add_delay the lower of the two stands,
# and the wide-pitch top's inputs kept their lowered delays to the end of the flow (route_wide_4).
proc lower_input_delays { delays lowered } {
  foreach entry $delays {
    lassign $entry value clock reference port
    set_input_delay [expr { $value - $lowered }] -clock [get_clocks $clock] -min \
      -reference_pin [get_pins $reference] [get_ports $port]
  }
}

# SCAN INPUT HOLD
# The scan inputs' setup is timed in shift mode alone, so hold padding behind them costs no func
# cycle. Their least input delays are lowered by SCAN_HOLD_EXTRA ps for one more hold repair, and
# set back after it.
if { [env_var_exists_and_non_empty SCAN_HOLD_EXTRA] } {
  set scan_delays [least_input_delays [get_ports scan_in*]]
  if { [llength $scan_delays] != [llength [get_ports scan_in*]] } {
    error "scan input hold: [llength $scan_delays] least delays in 4_cts.sdc for [llength [get_ports scan_in*]] scan inputs"
  }
  lower_input_delays $scan_delays $::env(SCAN_HOLD_EXTRA)
  repair_timing_helper -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  lower_input_delays $scan_delays 0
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
# (route_wide_3). The least delays of the inputs that INPUT_HOLD_PORTS names are lowered by
# INPUT_HOLD_EXTRA ps for one more hold repair at the ends that miss it alone, and set back after it.
if { [env_var_exists_and_non_empty INPUT_HOLD_EXTRA] } {
  set input_delays [least_input_delays [get_ports $::env(INPUT_HOLD_PORTS)]]
  if { $input_delays == {} } {
    error "input hold: no least input delay in 4_cts.sdc for $::env(INPUT_HOLD_PORTS)"
  }
  lower_input_delays $input_delays $::env(INPUT_HOLD_EXTRA)
  repair_timing_helper -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only
  lower_input_delays $input_delays 0
}

# The moved cells are legalized and their nets routed again.
if { [env_var_exists_and_non_empty TIED_PORTS] || [env_var_exists_and_non_empty TRIM_HOLD_FLOOR]
     || [env_var_exists_and_non_empty SCAN_HOLD_EXTRA] || [env_var_exists_and_non_empty HOLD_PAD_FLOOR]
     || [env_var_exists_and_non_empty LONG_NET_DRIVER_UM] || [env_var_exists_and_non_empty LONG_NET_STRONG_UM]
     || [env_var_exists_and_non_empty STRONG_PORT_BUFFERS] || [env_var_exists_and_non_empty OUTPUT_HOLD_EXTRA]
     || [env_var_exists_and_non_empty SCAN_HOP_HOLD_FLOOR] || [env_var_exists_and_non_empty INPUT_HOLD_EXTRA]
     || [env_var_exists_and_non_empty PORT_PATH_DRIVE] } {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_placements.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  write_guides $::env(RESULTS_DIR)/route.guide
}
