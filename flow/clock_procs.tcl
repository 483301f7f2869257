proc iterm_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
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
