# The gcell grid keeps the global route's capacity and usage of every layer. Usage counts the
# tracks that wires take and those that the grid and the lanes' obstructions block, as the router
# counts them. A gcell belongs to a lane when its centre lies inside the lane's box.
read_db $::env(ROUTE_USE_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
if { $grid == "NULL" } {
  error "route use: $::env(ROUTE_USE_DB) holds no gcell grid"
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# GCELL CENTRES
proc centres { lines end } {
  set centres {}
  foreach start $lines next [concat [lrange $lines 1 end] $end] {
    lappend centres [expr { ($start + $next) / 2 }]
  }
  return $centres
}
set x_centres [centres [$grid getGridX] [$die xMax]]
set y_centres [centres [$grid getGridY] [$die yMax]]
if { [llength $x_centres] < 2 || [llength $y_centres] < 2 } {
  error "route use: grid of [llength $x_centres] by [llength $y_centres] gcells"
}

# REGIONS
set regions [list unit [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "vperm_lane" } {
    set box [$inst getBBox]
    lappend regions [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if { [llength $regions] != 10 } {
  error "route use: [expr { [llength $regions] / 2 - 1 }] lanes, expected four"
}

proc span { centres low high } {
  set indices {}
  set index 0
  foreach centre $centres {
    if { $centre >= $low && $centre < $high } {
      lappend indices $index
    }
    incr index
  }
  return $indices
}

# USE BY LAYER
set report [open $::env(ROUTE_USE_REPORT) w]
puts $report [format "%-8s %-5s %10s %10s %7s %9s %8s" region layer capacity usage use_% overflow gcells]
set layers {}
foreach layer [$tech getLayers] {
  if { [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= [[$tech findLayer M7] getRoutingLevel] } {
    lappend layers $layer
  }
}
foreach {name box} $regions {
  lassign $box x_low y_low x_high y_high
  set columns [span $x_centres $x_low $x_high]
  set rows [span $y_centres $y_low $y_high]
  foreach layer $layers {
    set capacity 0.0
    set usage 0.0
    set overflow 0.0
    foreach x $columns {
      foreach y $rows {
        set tracks [$grid getCapacity $layer $x $y]
        set used [$grid getUsage $layer $x $y]
        set capacity [expr { $capacity + $tracks }]
        set usage [expr { $usage + $used }]
        if { $used > $tracks } {
          set overflow [expr { $overflow + $used - $tracks }]
        }
      }
    }
    set share [expr { $capacity > 0 ? 100.0 * $usage / $capacity : 0.0 }]
    puts $report [format "%-8s %-5s %10.0f %10.0f %7.1f %9.0f %8d" $name [$layer getName] $capacity $usage $share \
      $overflow [expr { [llength $columns] * [llength $rows] }]]
  }
}

# OVERFLOW
# Every gcell over its capacity, with its centre in um
set x_all [span $x_centres [$die xMin] [$die xMax]]
set y_all [span $y_centres [$die yMin] [$die yMax]]
foreach layer $layers {
  foreach x $x_all {
    foreach y $y_all {
      set over [expr { [$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y] }]
      if { $over > 0 } {
        puts $report [format "overflow %-5s %3.0f tracks at (%.2f, %.2f) um" [$layer getName] $over \
          [expr { [lindex $x_centres $x] / double($dbu) }] [expr { [lindex $y_centres $y] / double($dbu) }]]
      }
    }
  }
}
close $report

set total 0.0
foreach layer $layers {
  foreach x [span $x_centres [$die xMin] [$die xMax]] {
    foreach y [span $y_centres [$die yMin] [$die yMax]] {
      set total [expr { $total + [$grid getCapacity $layer $x $y] }]
    }
  }
}
if { $total == 0 } {
  error "route use: the gcell grid of $::env(ROUTE_USE_DB) holds no capacity"
}
