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

proc clock_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Nets that drive register clock pins from a buffer and reach a clock port through buffers and
# pairs of inverters alone. The tree builder may use inverters in the upper levels.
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
      if { [string match INV* [$master getName]] } {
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
