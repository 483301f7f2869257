set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set inputs $::env(FLAT_INPUTS)
set out $::env(FLAT_OUT)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
file mkdir $out

source flow/flat_procs.tcl
read_flat_unit $inputs $lanes
read_flat_parasitics $inputs $lanes
check_annotation $out/annotation.txt $::env(FLAT_UNANNOTATED_LIMIT)

set extra {}
if { [info exists ::env(FLAT_EXTRA_SDC)] } {
  set extra $::env(FLAT_EXTRA_SDC)
}
read_flat_constraints $mode $extra

# SINK GROUPS
proc under { pins prefix } {
  set found {}
  foreach pin $pins {
    if { [string match $prefix [get_full_name $pin]] } {
      lappend found $pin
    }
  }
  return $found
}

proc outside_lanes { pins } {
  set found {}
  foreach pin $pins {
    if { ![string match u_lane* [get_full_name $pin]] } {
      lappend found $pin
    }
  }
  return $found
}

# SRAM pins count as sinks and endpoints of the level that holds them.
set clock_pins [concat [all_registers -clock_pins] \
  [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_64x64" *] -filter "is_clock == 1"]]
set data_pins [concat [all_registers -data_pins] \
  [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_64x64" *] -filter "direction == input && is_clock == 0"]]
foreach lane $lanes {
  set starts($lane) [under $clock_pins $lane/*]
  set ends($lane) [under $data_pins $lane/*]
}
set starts(top) [outside_lanes $clock_pins]
set ends(top) [outside_lanes $data_pins]
set lane_starts [concat {*}[lmap lane $lanes { set starts($lane) }]]
set lane_ends [concat {*}[lmap lane $lanes { set ends($lane) }]]

# SLACK BY GROUP
set summary [open $out/summary.txt w]
set report [open $out/paths.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "inputs $inputs"

proc worst { name args } {
  foreach {check kind} {max setup min hold} {
    set paths [find_timing_paths {*}$args -path_delay $check -group_path_count 1 -endpoint_path_count 1]
    if { $paths == {} } {
      error "flat timing: no $kind path in group $name"
    }
    # One path comes back for each path group, so the worst is picked here.
    set path [lindex $paths 0]
    foreach candidate $paths {
      if { [get_property $candidate slack] < [get_property $path slack] } {
        set path $candidate
      }
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $::summary [format "%-16s %-5s %9.1f ps  %s -> %s" $name $kind $slack $start $end]
    puts $::report "GROUP $name $kind"
    sta::with_output_to_variable text {
      report_checks {*}$args -path_delay $check -format full_clock_expanded -fields {slew cap input_pins} -digits 1
    }
    puts $::report $text
  }
}

worst overall
foreach {from to} {u_lane0 u_lane1 u_lane1 u_lane0 u_lane1 u_lane2 u_lane2 u_lane1 u_lane2 u_lane3 u_lane3 u_lane2} {
  worst "lane[string index $from end]_to_lane[string index $to end]" -from $starts($from) -to $ends($to)
}
worst top_to_lane -from $starts(top) -to $lane_ends
worst lane_to_top -from $lane_starts -to $ends(top)
foreach {name family} {top_to_lane_win win_* top_to_lane_seq seq_* lane_to_top_src src_* lane_to_top_stat stat_*} {
  worst $name -through [get_pins u_lane*/$family]
}
foreach lane $lanes {
  worst "inside_$lane" -from $starts($lane) -to $ends($lane)
}
worst inside_top -from $starts(top) -to $ends(top)

# PORTS AND SRAMS
set srams [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_64x64" *]
worst from_ports -from [all_inputs -no_clocks]
worst to_ports -to [all_outputs]
worst into_srams -to [get_pins -of_objects $srams -filter "direction == input && is_clock == 0"]
worst out_of_srams -from [get_pins -of_objects $srams -filter "is_clock == 1"]

# SCAN INPUTS
# The func constraints time scan_in's setup in shift mode alone, which holds only while every path
# from it ends at an SI pin or a scan output. FLAT_SCAN_INPUTS names the ports.
if { $mode == "func" } {
  set scan_ends {}
  set stray {}
  foreach path [find_timing_paths -from [get_ports $::env(FLAT_SCAN_INPUTS)] -path_delay min \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [get_full_name [get_property $path endpoint]]
    lappend scan_ends $end
    if { ![string match */SI $end] && ![string match scan_out* $end] } {
      lappend stray $end
    }
  }
  set scan_ends [lsort -unique $scan_ends]
  set stray [lsort -unique $stray]
  puts $summary [format "%-16s %d endpoints from %s, %d of them neither SI nor scan_out" scan_inputs \
    [llength $scan_ends] $::env(FLAT_SCAN_INPUTS) [llength $stray]]
  if { $scan_ends == {} || $stray != {} } {
    close $summary
    error "flat timing: $::env(FLAT_SCAN_INPUTS) reach [llength $scan_ends] endpoints, [llength $stray] neither SI nor scan_out\
      ([lrange $stray 0 4])"
  }
}

# SRAM CLOCK GATES
# Clock-gating setup and hold at the enables of the two gates of every SRAM. In shift mode both
# enables are held low through test_mode, so no path reaches them and the group is timed in func
# mode alone.
set sram_count [llength $srams]
set gate_enables {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
  if { [string match *u_read_gate.u_icg [get_full_name $cell]] || [string match *u_write_gate.u_icg [get_full_name $cell]] } {
    lappend gate_enables [get_pins [get_full_name $cell]/ENA]
  }
}
if { $sram_count == 0 || [llength $gate_enables] != 2 * $sram_count } {
  error "flat timing: [llength $gate_enables] SRAM clock gates for $sram_count SRAMs"
}
if { $mode == "func" } {
  worst sram_gates -to $gate_enables
}

# CLOCK ARRIVALS
# Late rising arrival at every sink, the same measure as the top's tap report.
proc arrivals { name pins } {
  set low {}
  set high {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival == {} || $arrival == "INF" || $arrival == "-INF" } {
      continue
    }
    if { $low == {} || $arrival < $low } { set low $arrival }
    if { $high == {} || $arrival > $high } { set high $arrival }
  }
  if { $low == {} } {
    error "flat timing: no clock arrival at the $name sinks"
  }
  puts $::summary [format "%-16s arrival %7.1f - %7.1f ps  (%d sinks)" $name $low $high [llength $pins]]
  return [list $low $high]
}

set spread {}
foreach lane $lanes {
  lappend spread {*}[arrivals $lane $starts($lane)]
}
set top_clk_sinks [all_registers -clock [get_clocks clk] -clock_pins]
lappend spread {*}[arrivals top_clk [outside_lanes $top_clk_sinks]]
lappend spread {*}[arrivals top_axi_clk [all_registers -clock [get_clocks axi_clk] -clock_pins]]
set spread [lsort -real $spread]
puts $summary [format "%-16s insertion %7.1f ps  skew %6.1f ps" unit [lindex $spread end] \
  [expr { [lindex $spread end] - [lindex $spread 0] }]]

close $summary
close $report

# NAMED ENDPOINTS
# Worst setup and hold slack at each pin or port of FLAT_ENDPOINTS (a file, one name a line), for the
# paths that an ECO changed. A name that the layout lacks, or one with no timed path, is said so.
if { [info exists ::env(FLAT_ENDPOINTS)] } {
  set source [open [need_file $::env(FLAT_ENDPOINTS)]]
  set names [lsearch -all -inline -not [split [read $source] \n] {}]
  close $source
  set listing [open $out/endpoints.txt w]
  foreach name $names {
    set object [get_pins -quiet $name]
    if { $object == {} } {
      set object [get_ports -quiet $name]
    }
    if { $object == {} } {
      puts $listing [format "%-48s absent" $name]
      continue
    }
    set row [format "%-48s" $name]
    foreach kind {max min} {
      set slack [get_property $object slack_$kind]
      if { $slack == "" || $slack == "INF" || abs($slack) > 1e6 } {
        append row [format "  %-5s %9s" $kind untimed]
      } else {
        append row [format "  %-5s %9.1f ps" $kind $slack]
      }
    }
    puts $listing $row
  }
  close $listing
}

# LANE PORTS
# Each lane pin is timed at the leaf pins of its net, an input at the lane's own cells and an output
# at the lane's own driver (leaf_pins), so that the whole wire of the top counts as outside the lane.

# Data arrival or required time at a leaf pin over both transitions, as {min-side max-side
# clocks}: earliest and latest arrival, or latest hold and earliest setup required time, with the
# launching clock edges. Unconstrained required times come back as 1e30 and are left out.
proc pin_times { pin kind } {
  set vertex [lindex [$pin vertices] 0]
  set clocks {}
  set times(min) {}
  set times(max) {}
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while { [$paths has_next] } {
        set path [$paths next]
        set time [$path $kind]
        if { [string match "*(clock *" [$path tag]] || abs($time) > 1.0 } {
          continue
        }
        if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock edge] } {
          set clock unclocked
          set edge {}
        }
        lappend times($side) [sta::time_sta_ui $time]
        lappend clocks $clock$edge
      }
      $paths finish
    }
  }
  if { $times(min) == {} || $times(max) == {} } {
    return {}
  }
  if { $kind == "arrival" } {
    return [list [tcl::mathfunc::min {*}$times(min)] [tcl::mathfunc::max {*}$times(max)] [lsort -unique $clocks]]
  }
  return [list [tcl::mathfunc::max {*}$times(min)] [tcl::mathfunc::min {*}$times(max)] [lsort -unique $clocks]]
}

# Early and late rising arrival of clk at a clock pin
proc clock_arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set times {}
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]] } {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
    if { $times == {} } {
      error "flat timing: no clk arrival at [get_full_name $pin]"
    }
    lappend found [tcl::mathfunc::$side {*}$times]
  }
  return $found
}

set ports [open $out/lane_ports.txt w]
puts $ports "mode $mode"
puts $ports "corner $corner"
puts $ports "inputs $inputs"

# Clocks of the paths through the lane pins
set lane_pins [get_pins [lmap lane $lanes { string cat $lane/* }]]
set port_clocks {}
foreach path [find_timing_paths -through $lane_pins -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
  foreach clock [list [get_property $path startpoint_clock] [get_property $path endpoint_clock]] {
    if { $clock != {} } {
      lappend port_clocks [get_name $clock]
    }
  }
}
puts $ports "clocks [lsort -unique $port_clocks]"

# Clock reference of each lane
# Arrival at the lane's clock pin, and the mean over its registers as the lane's SDC takes them
# (rising edge of clk, clock gates left out).
set clock_sinks [all_registers -rise_clock clk -edge_triggered -clock_pins]
foreach lane $lanes {
  set clock_pins [under [leaf_pins [get_pins $lane/clk]] $lane/*]
  if { [llength $clock_pins] != 1 } {
    error "flat timing: $lane/clk reaches [llength $clock_pins] cells in the lane, one expected"
  }
  lassign [clock_arrival [lindex $clock_pins 0]] pin_early pin_late
  set early_sum 0.0
  set late_sum 0.0
  set count 0
  foreach sink [under $clock_sinks $lane/*] {
    set outputs [get_pins -of_objects [$sink instance] -filter "direction == output"]
    if { 1 in [lmap output $outputs { sta::is_clock $output }] } {
      continue
    }
    lassign [clock_arrival $sink] early late
    set early_sum [expr { $early_sum + $early }]
    set late_sum [expr { $late_sum + $late }]
    incr count
  }
  if { $count == 0 } {
    error "flat timing: no register on clk in $lane"
  }
  puts $ports [format "reference %s %s %.2f %.2f %d %.2f %.2f" $lane [get_full_name [lindex $clock_pins 0]] \
    $pin_early $pin_late $count [expr { $early_sum / $count }] [expr { $late_sum / $count }]]
}

# One line for each pin
# A timed input gives its earliest and latest arrival, a timed output its hold and setup required
# time, each with the launching clocks. A constant gives its value twice and whether a tie cell
# or the case analysis holds it. An output that nothing loads in the top is open.
foreach lane $lanes {
  foreach name [lsort -dictionary [lmap pin [get_pins $lane/*] { get_full_name $pin }]] {
    set pin [get_pins $name]
    set name [string range $name [string length $lane/] end]
    if { $name == "clk" } {
      continue
    }
    set direction [get_property $pin direction]
    set own {}
    set far {}
    foreach leaf [leaf_pins $pin] {
      set inside [expr { [string first $lane/ [get_full_name $leaf]] == 0 }]
      set toward_lane [expr { $direction == "input" ? [$leaf is_driver] : [$leaf is_load] }]
      if { $inside && !$toward_lane } {
        lappend own $leaf
      } elseif { !$inside && $toward_lane } {
        lappend far $leaf
      }
    }
    set value X
    set source case
    foreach leaf [concat $own $far] {
      if { [sta::pin_sim_logic_value $leaf] != "X" } {
        set value [sta::pin_sim_logic_value $leaf]
      }
      if { [$leaf is_driver] && [$leaf liberty_port] != "NULL" && [[$leaf liberty_port] function] in {0 1} } {
        set source tie
      }
    }

    set line "port $lane $name $direction"
    if { $own == {} } {
      puts $ports "$line unconnected - - - -"
      continue
    }
    set leaf_name [get_full_name [lindex $own 0]]
    if { $value != "X" } {
      puts $ports "$line constant $leaf_name $value $value $source"
      continue
    }
    if { $far == {} } {
      puts $ports "$line open $leaf_name - - -"
      continue
    }

    set kind [expr { $direction == "input" ? "arrival" : "required" }]
    set low {}
    set high {}
    set clocks {}
    foreach leaf $own {
      set times [pin_times $leaf $kind]
      if { $times == {} } {
        continue
      }
      lassign $times min_side max_side leaf_clocks
      if { $low == {} || ($kind == "arrival" ? $min_side < $low : $min_side > $low) } {
        set low $min_side
      }
      if { $high == {} || ($kind == "arrival" ? $max_side > $high : $max_side < $high) } {
        set high $max_side
        set leaf_name [get_full_name $leaf]
      }
      set clocks [lsort -unique [concat $clocks $leaf_clocks]]
    }
    if { $low == {} } {
      puts $ports "$line untimed $leaf_name - - -"
    } else {
      puts $ports [format "%s timed %s %.2f %.2f %s" $line $leaf_name $low $high [join $clocks ,]]
    }
  }
}
close $ports
