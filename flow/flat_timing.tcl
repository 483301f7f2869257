set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set inputs $::env(FLAT_INPUTS)
set out $::env(FLAT_OUT)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
file mkdir $out

proc need_file { path } {
  if { ![file readable $path] } {
    error "flat timing: missing input $path"
  }
  return $path
}

# LIBRARIES
# The lane enters as its own netlist, so no view of it may be among the Liberty files.
foreach lef [split $::env(FLAT_LEF) " "] {
  read_lef [need_file $lef]
}
foreach liberty [split $::env(FLAT_LIBERTY) " "] {
  if { [string match *vperm_lane* $liberty] } {
    error "flat timing: $liberty is a view of the lane"
  }
  read_liberty [need_file $liberty]
}

# NETLISTS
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

# PARASITICS
read_spef [need_file $inputs/vperm/6_final.spef]
foreach lane $lanes {
  read_spef -path $lane [need_file $inputs/vperm_lane/6_final.spef]
}

# Count the drivers left without parasitics. A handful are tie and constant nets; a missing SPEF
# leaves thousands, and the run must stop there rather than time those nets as ideal wires.
sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set channel [open $out/annotation.txt w]
puts $channel $text
close $channel
if { ![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial] } {
  error "flat timing: no annotation count in $out/annotation.txt"
}
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
puts "Parasitics: $unannotated unannotated and $partial partially annotated drivers (limit $unannotated_limit)"
if { $unannotated + $partial > $unannotated_limit } {
  error "flat timing: too many drivers without parasitics, see $out/annotation.txt"
}

# CONSTRAINTS
# The port budgets count from the registers' mean arrival, so the tree counts as built and the
# clocks are propagated before the port delays are set.
set ::clock_tree_built 1
if { $mode == "func" } {
  set ::env(SIGNOFF_MODE) func
  set sdc constraints/vperm_func.sdc
} else {
  set sdc constraints/vperm_shift.sdc
}
rename create_clock create_clock_unpropagated
proc create_clock { args } {
  create_clock_unpropagated {*}$args
  set_propagated_clock [all_clocks]
}
source [need_file $sdc]
rename create_clock {}
rename create_clock_unpropagated create_clock
set_propagated_clock [all_clocks]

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
      report_checks {*}$args -path_delay $check -format full_clock_expanded -fields {slew cap} -digits 1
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
