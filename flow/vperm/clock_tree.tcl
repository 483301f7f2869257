source $::env(FLOW_DIR)/cts_prepare.tcl
source $::env(FLOW_DIR)/clock_procs.tcl
source $::env(FLOW_DIR)/vperm/tap_procs.tcl

# LANE CLOCK PINS
# cts_prepare.tcl takes every macro's clock pin off the clock. The lanes' pins go on the
# H-tree's arms below, and only the SRAMs are left for cts_repair.tcl to hang on the leaves.
set block [ord::get_db_block]
set srams {}
foreach entry $::sram_clock_pins {
  if { [[[$block findInst [lindex $entry 0]] getMaster] getName] != "vperm_lane" } {
    lappend srams $entry
  }
}
set ::sram_clock_pins $srams

proc clock_buffer { name master_name x y input_net } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [clock_input $inst] connect $input_net
  foreach mterm [$master getMTerms] {
    if { [$mterm getIoType] == "OUTPUT" && [$mterm getSigType] == "SIGNAL" } {
      [$inst findITerm [$mterm getName]] connect $net
    }
  }
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] $y
  $inst setPlacementStatus PLACED
  return $net
}

# H-TREE
# Root above the clk pin at mid-height, a branch at the centre of each lane channel with two
# equal arms to its lanes' south clk pins, and a fifth branch beside the root for the top's own
# sinks. The tree builder then works below the fifth branch only. The clock gates hang on a
# branch of their own, because the builder would clock them with the registers and leave their
# trees late by their whole depth. Gates whose registers launch into the lanes (the window) take
# a further branch, which the balance pads at FF, where their hold to the lanes binds.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
set clk_port [$block findBTerm clk]
set clk_net [$clk_port getNet]
set sinks [$clk_net getITerms]
lassign [iterm_centre $clk_port] clk_x

set trunk [clock_buffer clk_root BUFx16f_ASAP7_75t_R $clk_x $middle $clk_net]
set own [clock_buffer clk_branch_own BUFx12f_ASAP7_75t_R $clk_x [expr { $middle - 2 * $dbu }] $trunk]
set gated [clock_buffer clk_branch_gated BUFx4_ASAP7_75t_R $clk_x [expr { $middle + 2 * $dbu }] $trunk]
set window [clock_buffer clk_branch_window BUFx4_ASAP7_75t_R $clk_x [expr { $middle + 4 * $dbu }] $trunk]
foreach iterm $sinks {
  set inst [$iterm getInst]
  $iterm disconnect
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    $iterm connect $own
  } elseif { [gate_feeds_lanes $inst] } {
    $iterm connect $window
    puts "Clock gate [$inst getName] on [$window getName]"
  } else {
    $iterm connect $gated
  }
}

set lanes [lane_instances]
foreach side {west east} pair [list [lrange $lanes 0 1] [lrange $lanes 2 3]] {
  lassign $pair first second
  set channel_x [expr { ([[$first getBBox] xMax] + [[$second getBBox] xMin]) / 2 }]
  set arm [clock_buffer clk_branch_$side BUFx12f_ASAP7_75t_R $channel_x $middle $trunk]
  foreach lane $pair {
    [$lane findITerm clk] connect $arm
  }
  puts "H-tree branch $side at x [expr { $channel_x / double($dbu) }] um feeds [$first getName] and [$second getName]"
}

# WINDOW BRANCHES ON THE ARMS
# With WINDOW_FROM_ARM set, the window's west and east gates take their clock from the west and
# the east arm's buffer, each through a branch of its own, so that their insertion holds as much
# wire as the lanes' arms and both arms carry the same load. Fed from the root in the wide-pitch
# outline, the window branch needed eight pad cells to meet the lanes at FF, which put its
# registers 41 ps after the lanes at SS and the unit's skew at 100.1 ps; on the west arm alone it
# spread the H-tree's taps by 15.6 ps (speed_wide_1). Each window branch's buffer sits beside its
# arm's buffer, so that the arm's net reaches its two lanes over equal wires. Placed at the root,
# the window buffer took the arm's net on past the inner lane, which then came 9 to 11 ps after the
# outer lane and spread the taps by 11.1 ps at SS (route_wide_4).
if { [env_var_exists_and_non_empty WINDOW_FROM_ARM] } {
  set window_buffer [$block findInst clk_branch_window]
  [clock_input $window_buffer] disconnect
  [clock_input $window_buffer] connect [$block findNet clk_branch_west_out]
  lassign [[$block findInst clk_branch_west] getLocation] west_x west_y
  $window_buffer setLocation $west_x [expr { $west_y + 2 * $dbu }]
  set east_arm [$block findInst clk_branch_east]
  set window_east [clock_buffer clk_branch_window_east [[$window_buffer getMaster] getName] \
    [expr { [[$east_arm getBBox] xMin] + [[$east_arm getMaster] getWidth] / 2 }] [expr { $middle + 2 * $dbu }] \
    [$block findNet clk_branch_east_out]]
  foreach iterm [$window getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]] && [string match *east* [$inst getName]] } {
      $iterm disconnect
      $iterm connect $window_east
      puts "Clock gate [$inst getName] on [$window_east getName]"
    }
  }
  puts "Window branches fed from clk_branch_west and clk_branch_east"
}

# TRANSPOSE BANKS
# The banks' clock pins hang on a branch of their own off the trunk, at the centre of their pins,
# which the balance pads to the arrival that their hold wants (clock_balance.tcl). The top's own
# tree has one level above its leaves, and even from its root the banks came after the source
# capture registers, which sit on a gated branch (route_unit_20).
set sum_x 0
set sum_y 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  lassign [iterm_centre [[$block findInst $inst_name] findITerm $pin_name]] x y
  incr sum_x $x
  incr sum_y $y
}
set count [llength $::sram_clock_pins]
set banks [clock_buffer clk_branch_banks BUFx12f_ASAP7_75t_R [expr { $sum_x / $count }] [expr { $sum_y / $count }] $trunk]
foreach {driver pins} [sram_clock_drivers $::sram_clock_pins $banks] {
  puts "Bank pins [join [lmap pin $pins { get_full_name $pin }]] clocked by [$driver getName] from [$banks getName]"
}
set sram_gates [lmap entry $::sram_clock_pins { lindex $entry 2 }]
set ::sram_clock_pins {}

# TREE NETS FOR THE BUILDER
# A clock gate's output gets a tree only if it is listed, so the gates below the fifth branch
# and the axi_clk pin are listed with it. The banks' gates drive one pin each and get none.
set tree_nets [list [$own getName] [[[$block findBTerm axi_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $sram_gates [$inst getName]] < 0 } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        lappend tree_nets [[$iterm getNet] getName]
      }
    }
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
puts "Tree builder nets: $tree_nets"

# RESET TRUNK
# With RESET_TRUNK_FREE set, the net from the rst_n pin to its input buffer takes no hold padding.
# In the wide-pitch outline a delay cell there took 44 ps at SS from every lane's reset, whose
# budget it broke by 41 ps, while only the top's own synchronizer needs the hold; repair then pads
# that branch alone.
if { [env_var_exists_and_non_empty RESET_TRUNK_FREE] } {
  set reset_trunk [[$block findBTerm rst_n] getNet]
  $reset_trunk setDoNotTouch 1
  puts "Reset trunk [$reset_trunk getName] kept from hold padding"
}
