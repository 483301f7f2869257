source $::env(FLOW_DIR)/clock_procs.tcl
source $::env(FLOW_DIR)/vperm/tap_procs.tcl
source $::env(FLOW_DIR)/clock_rc.tcl

# Arrivals for the balance come from a global route of the placed design, not from placement
# estimates. The estimates take every clock wire at the platform's clock RC, which put the long
# H-tree arms on M6 and M7 49 ps later than routing did at SS, and the short own branch 18 ps
# later (route_unit_3), so the own branch was padded 44 ps too far.
# The clock tree stage does not carry the routing layer settings, so they are given here as the
# platform and the top's configuration give them: signals on M2 to M7, clocks on M4 to M7.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
proc clock_estimates { } {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# Put one buffer between a net's driver and all its loads, next to the driver
proc pad_net { net_name index } {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set loads [$net getITerms]
  if { [$net getBTerms] != "" } {
    lassign [iterm_centre [lindex [$net getBTerms] 0]] x y
    set y [expr { $y + 2 * [$block getDbUnitsPerMicron] }]
  } else {
    set driver [$net getFirstOutput]
    lassign [iterm_centre $driver] x y
    set loads [lsearch -all -inline -not -exact $loads $driver]
  }
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master pad_${net_name}_$index]
  set padded [odb::dbNet_create $block pad_${net_name}_${index}_out]
  $padded setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $padded
  }
  [clock_input $buffer] connect $net
  foreach mterm [$master getMTerms] {
    if { [$mterm getIoType] == "OUTPUT" && [$mterm getSigType] == "SIGNAL" } {
      [$buffer findITerm [$mterm getName]] connect $padded
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc sink_mean { sinks corner } {
  if { $corner == "" } {
    return [mean [late_arrivals $sinks]]
  }
  return [mean [corner_arrivals $sinks $corner]]
}

# Pad the net until the mean arrival at the sinks is within half a pad of the target, read at the
# slow corner unless another is named. A branch buffer is padded at its input, where each pad
# drives one buffer.
proc pad_to { net_name sinks target { corner "" } { ceiling "" } } {
  set block [ord::get_db_block]
  set step 15.0
  for { set index 0 } { $index < 40 } { incr index } {
    set before [sink_mean $sinks $corner]
    if { $target - $before < $step / 2 } {
      break
    }
    set branch [$block findInst $net_name]
    if { $branch != "NULL" } {
      set input [clock_input $branch]
      set feed_net [$input getNet]
      $input disconnect
      set feed [odb::dbNet_create $block pad_feed_${net_name}_$index]
      $feed setSigType CLOCK
      $input connect $feed
      set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] pad_${net_name}_$index]
      [clock_input $driver] connect $feed_net
      [$driver findITerm Y] connect $feed
      $driver setLocation [[$branch getBBox] xMin] [[$branch getBBox] yMin]
      $driver setPlacementStatus PLACED
    } else {
      pad_net $net_name $index
    }
    clock_estimates
    set step [expr { max(5.0, [sink_mean $sinks $corner] - $before) }]
  }
  puts [format "Padded %s with %d buffers: sinks at %.1f ps, target %.1f ps%s" \
    $net_name $index [sink_mean $sinks $corner] $target [expr { $corner == "" ? "" : " at $corner" }]]
  trim_branch $net_name $sinks $target $corner $ceiling
}

# A pad moves the sinks by 13 to 25 ps at SS, so the padding alone ended up to 10.7 ps past its
# target (route_unit_14). A branch buffer is then sized to the master that brings the sinks'
# mean closest to the target. Its wires keep their estimates, since a size changes no route. A
# branch balanced at another corner may also name a ceiling for its sinks' mean at SS, which every
# master that it takes must keep, or the one nearest to it where none does.
set ::trim_masters {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
proc trim_branch { net_name sinks target { corner "" } { ceiling "" } } {
  set branch [[ord::get_db_block] findInst $net_name]
  if { $branch == "NULL" } {
    return
  }
  set first [$branch getMaster]
  set first_gap [expr { abs([sink_mean $sinks $corner] - $target) }]
  set best ""
  foreach master [concat [list $first] [lmap name $::trim_masters { [ord::get_db] findMaster ${name}_ASAP7_75t_R }]] {
    if { $master == "NULL" } {
      error "clock balance: a master of the trim list is missing"
    }
    $branch swapMaster $master
    set gap [expr { abs([sink_mean $sinks $corner] - $target) }]
    set over [expr { $ceiling == "" ? 0.0 : max(0.0, [sink_mean $sinks ""] - $ceiling) }]
    if { $best == "" || $over < $best_over || ($over == $best_over && $gap < $best_gap) } {
      set best $master
      set best_gap $gap
      set best_over $over
    }
  }
  $branch swapMaster $best
  puts [format "Sized %s from %s to %s: sinks at %.1f ps, %.1f ps from the target (%.1f before)%s" \
    $net_name [$first getName] [$best getName] [sink_mean $sinks $corner] $best_gap $first_gap \
    [expr { $ceiling == "" ? "" : [format ", %.1f ps at SS against a ceiling of %.1f ps" [sink_mean $sinks ""] $ceiling] }]]
}

# BALANCE
# Targets are read late, at the slow corner unless noted. The fifth branch and the gated branch
# are padded up to the mean of the lanes' sinks, the banks' branch up to SRAM_CLOCK_LEAD before
# the registers that launch the banks' inputs, and axi_clk up to the top's own clk sinks.
set_propagated_clock [all_clocks]
clock_estimates

set lane_sinks {}
foreach inst [lane_instances] {
  lappend lane_sinks [lindex [lane_tap $inst slow] 1]
}
pad_to clk_branch_own [own_sinks clk clk_branch_own] [mean $lane_sinks]
pad_to clk_branch_gated [branch_sinks clk_branch_gated] [mean $lane_sinks]

# The window branch is padded to the lanes' sinks at FF instead. Balanced at SS, the window
# registers came 14 to 24 ps ahead of the lanes at FF, because the top's branch is mostly cells
# and the lanes' arms mostly wire, and hold repair padded 770 window pins (hold_buffers_2).
set lane_sinks_fast {}
foreach inst [lane_instances] {
  lappend lane_sinks_fast [lane_sinks_at $inst fast]
}
# At SS the padding then comes out later than the lanes, and more so with a weak branch buffer, so
# the branch is sized to keep its sinks' mean at SS within WINDOW_SLOW_CEILING ps of the lanes'
# (route_unit_24: a BUFx2 there put the window registers 70 ps after the lanes at SS and the unit's
# skew at 119 ps).
foreach window_branch {clk_branch_window clk_branch_window_east} {
  if { [[ord::get_db_block] findInst $window_branch] != "NULL" } {
    pad_to $window_branch [branch_sinks $window_branch] [mean $lane_sinks_fast] fast \
      [expr { [mean $lane_sinks] + $::env(WINDOW_SLOW_CEILING) }]
  }
}
set bank_pins {}
set launch_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] != "vperm_lane" } {
    lappend bank_pins {*}[get_pins [$inst getName]/* -filter "is_clock == 1"]
    lappend launch_pins {*}[launch_clock_pins [$inst getName]]
  }
}
pad_to clk_branch_banks $bank_pins [expr { [mean [late_arrivals $launch_pins]] - $::env(SRAM_CLOCK_LEAD) }]
pad_to [[[[ord::get_db_block] findBTerm axi_clk] getNet] getName] [own_sinks axi_clk] \
  [mean [late_arrivals [own_sinks clk]]]
write_tap_report $::env(REPORTS_DIR)/4_cts_taps.rpt slow

source $::env(FLOW_DIR)/cts_repair.tcl
