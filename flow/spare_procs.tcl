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
# to the leaf net of its own clock whose buffer output lies nearest to its clock pin where that
# buffer is nearer than its own by more than 2 um, the margin that scripts/spares.py allows, so
# that a flop already beside its leaf stays. A flop's clock is the port that its clock net leads
# back to, and its leaves are those of clock_leaf_nets (clock_procs.tcl) that lead back to the same
# port. Runs after the tree is built and before timing repair.
proc clock_port_of { net } {
  set upstream $net
  while { [$upstream getBTerms] == "" } {
    set driver [$upstream getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set upstream [[clock_input [$driver getInst]] getNet]
  }
  return [[lindex [$upstream getBTerms] 0] getName]
}

proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Distances run between cell centres, as scripts/spares.py measures them, and only leaves that
# clock a functional flop count, so that a spare never lands on the net of an SRAM's clock gate.
proc spare_flops_to_nearest_leaf { leaves } {
  set block [ord::get_db_block]
  set margin [expr { 2.0 * [$block getDbUnitsPerMicron] }]
  set leaves_of {}
  foreach net $leaves {
    set clocks_flop 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [string match SDF* [[$inst getMaster] getName]] && ![string match spare_g* [$inst getName]] } {
        set clocks_flop 1
        break
      }
    }
    if { $clocks_flop } {
      dict lappend leaves_of [clock_port_of $net] $net
    }
  }
  set moved 0
  set flops 0
  foreach inst [$block getInsts] {
    if { ![string match spare_g* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]] } {
      continue
    }
    incr flops
    set clock_pin [$inst findITerm CLK]
    set current [$clock_pin getNet]
    set port [clock_port_of $current]
    if { ![dict exists $leaves_of $port] } {
      utl::error FLW 868 "No leaf net of clock $port for the spare flop [$inst getName]."
    }
    lassign [inst_centre $inst] x y
    set best ""
    foreach net [dict get $leaves_of $port] {
      lassign [inst_centre [[$net getFirstOutput] getInst]] driver_x driver_y
      set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
      if { $best == "" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
    lassign [inst_centre [[$current getFirstOutput] getInst]] driver_x driver_y
    set current_distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
    if { $current != $best && $current_distance > $best_distance + $margin } {
      $clock_pin disconnect
      $clock_pin connect $best
      incr moved
      puts "Spare flop [$inst getName] moved from [$current getName], [expr { $current_distance / 1000.0 }] um\
        from its buffer, to [$best getName] of $port, [expr { $best_distance / 1000.0 }] um"
    }
  }
  utl::info FLW 869 "Moved $moved of $flops spare flops to the nearest leaf of their clock."
}
