source $::env(SCRIPTS_DIR)/load.tcl

# The written SDC names the slow library in set_driving_cell, so every corner reads the original
# constraints. Wires are timed on a global route, as the clock balance times them.
set ::clock_tree_built 1
load_design $::env(BUDGET_STAGE).odb 1_2_yosys.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/clock_procs.tcl
source $::env(FLOW_DIR)/vperm/tap_procs.tcl

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion
estimate_parasitics -global_routing

set corner $::env(CORNERS)
set block [ord::get_db_block]

# LANE VIEW
# The lane's own view gives its earliest and latest register behind the clk pin as a table on
# the pin's slew, and the view's insertion file the mean over all its registers.
proc need_file { path } {
  if { ![file readable $path] } {
    error "clock budget: $path is missing"
  }
  return $path
}
set channel [open [need_file $::env(BUDGET_LANE_VIEW)]]
set view [read $channel]
close $channel
set channel [open [need_file $::env(BUDGET_LANE_INSERTION)]]
set lane_mean [lindex [read $channel] 0]
close $channel
if { ![string is double -strict $lane_mean] } {
  error "clock budget: no mean insertion in $::env(BUDGET_LANE_INSERTION)"
}
if { ![regexp {lu_table_template\(template_2\)[^\}]*index_1\("([^"]*)"\)} $view -> index] } {
  error "clock budget: no slew index in $::env(BUDGET_LANE_VIEW)"
}
set index [split $index ,]
set clk_pin [string range $view [string first {pin("clk")} $view] end]

proc clock_tree_path { kind slew } {
  set pattern "timing_type : $kind;\[^\}\]*cell_rise\\(template_2\\) \{\\s*values\\(\"(\[^\"\]*)\"\\)"
  if { ![regexp $pattern $::clk_pin -> values] } {
    error "clock budget: no $kind in $::env(BUDGET_LANE_VIEW)"
  }
  set values [split $values ,]
  set step 0
  while { $step < [llength $::index] - 2 && $slew > [lindex $::index [expr { $step + 1 }]] } {
    incr step
  }
  lassign [lrange $::index $step [expr { $step + 1 }]] x0 x1
  lassign [lrange $values $step [expr { $step + 1 }]] y0 y1
  return [expr { $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0) }]
}

proc arrival_ps { pin } {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival == "" || $arrival == "INF" || $arrival == "-INF" } {
    error "clock budget: no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

proc branch_output { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    error "clock budget: no branch buffer $name"
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
}

proc spread { arrivals } {
  if { [llength $arrivals] == 0 } {
    error "clock budget: a group without timed sinks"
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [llength $arrivals]]
}

set report [open $::env(BUDGET_REPORT) w]
puts $report "corner $corner"
puts $report [format "%-26s %8s %8s %8s %6s" part min_ps mean_ps max_ps count]

# TRUNK
foreach branch {clk_branch_west clk_branch_east clk_branch_own clk_branch_gated clk_branch_window clk_branch_banks} {
  set arrival [arrival_ps [branch_output $branch]]
  set trunk($branch) $arrival
  puts $report [format "%-26s %8s %8.1f %8s %6d" "trunk $branch" - $arrival - 1]
}

# ARMS AND LANES
set unit {}
foreach inst [lane_instances] {
  set pin [get_pins [$inst getName]/clk]
  set tap [arrival_ps $pin]
  set branch [expr { [lsearch -exact [lrange [lane_instances] 0 1] $inst] >= 0 ? "clk_branch_west" : "clk_branch_east" }]
  set slew [get_property $pin slew_max_rise]
  set early [clock_tree_path min_clock_tree_path $slew]
  set late [clock_tree_path max_clock_tree_path $slew]
  puts $report [format "%-26s %8s %8.1f %8s %6d" "arm [$inst getName]" - [expr { $tap - $trunk($branch) }] - 1]
  puts $report [format "%-26s %8.1f %8.1f %8.1f %6s" "tap [$inst getName]" $tap $tap $tap -]
  puts $report [format "%-26s %8.1f %8.1f %8.1f %6s" "tree [$inst getName]" $early $lane_mean $late -]
  lappend unit [expr { $tap + $early }] [expr { $tap + $late }]
}

# TOP SINKS
# Register clock pins of the top, the SRAMs among them, apart from the lanes and the clock gates
set window [late_arrivals [branch_sinks clk_branch_window]]
set banks {}
set top {}
foreach clock {clk axi_clk} {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if { [$master getName] == "vperm_lane" || [string match ICG* [$master getName]] } {
      continue
    }
    set arrival [arrival_ps $pin]
    lappend top $arrival
    if { [$master isBlock] } {
      lappend banks $arrival
    }
  }
}
puts $report [format "%-26s %8.1f %8.1f %8.1f %6d" window {*}[spread $window]]
puts $report [format "%-26s %8.1f %8.1f %8.1f %6d" banks {*}[spread $banks]]
puts $report [format "%-26s %8.1f %8.1f %8.1f %6d" "own clk" {*}[spread [late_arrivals [own_sinks clk clk_branch_own]]]]
puts $report [format "%-26s %8.1f %8.1f %8.1f %6d" "gated clk" {*}[spread [late_arrivals [own_sinks clk gated]]]]
puts $report [format "%-26s %8.1f %8.1f %8.1f %6d" "own axi_clk" {*}[spread [late_arrivals [own_sinks axi_clk]]]]
puts $report [format "%-26s %8.1f %8.1f %8.1f %6d" "top sinks" {*}[spread $top]]

# UNIT
lappend unit {*}$top
lassign [spread $unit] low mean high
puts $report [format "%-26s %8s %8.1f %8s %6s" "unit insertion" - $high - -]
puts $report [format "%-26s %8s %8.1f %8s %6s" "unit skew" - [expr { $high - $low }] - -]
close $report
