# The spare flops are dont_touch but while the chains are stitched and the clock tree is built,
# which cannot connect a dont_touch flop.
proc hold_spare_flops { value } {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match spare_g* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]] } {
      $inst setDoNotTouch $value
      incr count
    }
  }
  utl::info FLW 867 "[expr { $value ? "Held" : "Freed" }] $count spare flops."
}

# The tree builder clusters the spare flops with the registers around them, which left one of
# the top's on a leaf 28 um away where another lay 7 um away (route_unit_17). A spare flop moves
# to the leaf net of its level's clock (SPARE_CLOCK) whose buffer output lies nearest to its
# clock pin where that buffer is nearer than its own by more than 2 um, the margin that
# scripts/spares.py allows, so that a flop already beside its leaf stays. Leaves are those of
# clock_leaf_nets (clock_procs.tcl) that lead back to the SPARE_CLOCK port. Runs after the tree
# is built and before timing repair.
proc spare_flops_to_nearest_leaf { leaves } {
  set block [ord::get_db_block]
  set margin [expr { 2.0 * [$block getDbUnitsPerMicron] }]
  set own {}
  foreach net $leaves {
    set upstream $net
    while { [$upstream getBTerms] == "" } {
      set upstream [[clock_input [[$upstream getFirstOutput] getInst]] getNet]
    }
    if { [[lindex [$upstream getBTerms] 0] getName] == $::env(SPARE_CLOCK) } {
      lappend own $net
    }
  }
  if { [llength $own] == 0 } {
    utl::error FLW 868 "No leaf net of $::env(SPARE_CLOCK) for the spare flops."
  }
  set moved 0
  set flops 0
  foreach inst [$block getInsts] {
    if { ![string match spare_g* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]] } {
      continue
    }
    incr flops
    set clock_pin [$inst findITerm CLK]
    lassign [iterm_centre $clock_pin] x y
    lassign [nearest_leaf $own $x $y] best best_distance
    set current [$clock_pin getNet]
    set current_distance [driver_distance $current $x $y]
    if { $current != $best && $current_distance > $best_distance + $margin } {
      $clock_pin disconnect
      $clock_pin connect $best
      incr moved
      puts "Spare flop [$inst getName] moved from [$current getName], [expr { $current_distance / 1000.0 }] um\
        from its buffer, to [$best getName], [expr { $best_distance / 1000.0 }] um"
    }
  }
  utl::info FLW 869 "Moved $moved of $flops spare flops to the nearest leaf of $::env(SPARE_CLOCK)."
}
