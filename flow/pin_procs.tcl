# Signal ports that match a pattern, by name and then by bit
proc ports { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [string match $pattern $name] && [$bterm getSigType] in {SIGNAL CLOCK} } {
      regexp {^(.*?)(?:\[([0-9]+)\])?$} $name -> base index
      lappend names [list $base [expr { $index == "" ? -1 : $index }] $name]
    }
  }
  set sorted [lsort -integer -index 1 $names]
  return [lmap entry [lsort -index 0 $sorted] { lindex $entry 2 }]
}

# Pins spread evenly along a vertical edge, from low to high.
proc place_column { names layer x low high } {
  set step [expr { ($high - $low) / max(1, [llength $names] - 1) }]
  set y $low
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr { $y + $step }]
  }
}

# One pin every step along a horizontal edge, skipping the supply straps on the same layer.
proc place_row { names layer y start step } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blocked {}
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { ![$wire isVia] && [[$wire getTechLayer] getName] == $layer } {
          lappend blocked [list [expr { [$wire xMin] / double($dbu) - 0.1 }] [expr { [$wire xMax] / double($dbu) + 0.1 }]]
        }
      }
    }
  }
  set x $start
  foreach name $names {
    foreach span $blocked {
      lassign $span left right
      if { $x > $left && $x < $right } {
        set x [expr { $step > 0 ? $right + $step : $left + $step }]
      }
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr { $x + $step }]
  }
}
