# Spare groups are placed after global placement, at the sites that the level's spare_sites.tcl
# gives, so that a later metal-only change finds gates and flops nearby. Every input is tied low
# through a tie cell of the group, and outputs stay open. The gates, ties and tie nets are fixed
# and dont_touch from here on, so that repair never sizes, buffers or removes them. The flops are
# left free until scan_stitch.tcl has put them into the chains, and for the clock tree, which
# cannot connect a dont_touch flop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set tie_pins 16

proc microns_to_dbu { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# RECIPES
set recipes {}
set recipe_file [open $::env(FLOW_DIR)/spare_groups.txt]
foreach line [split [read $recipe_file] \n] {
  if { [regexp {^\s*(#|$)} $line] } {
    continue
  }
  if { [llength $line] != 3 || ![string is integer [lindex $line 2]] } {
    utl::error FLW 861 "spare_groups.txt: cannot read '$line'."
  }
  lassign $line kind master_name count
  if { [[ord::get_db] findMaster $master_name] == "NULL" } {
    utl::error FLW 862 "spare_groups.txt: no master $master_name."
  }
  dict lappend recipes $kind $master_name $count
}
close $recipe_file

# ROWS AND FIXED CELLS
# Row pieces by their lower edge, and the fixed cells in each row, taps among them.
array unset ::row_pieces
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::row_pieces([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}
array unset ::blocked
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER} } {
    continue
  }
  set box [$inst getBBox]
  lappend ::blocked([$box yMin]) [list [$box xMin] [$box xMax]]
}

# Nearest x inside a row piece at the site's height, so that a site over a macro moves beside it
proc snap_site { x y width } {
  set best ""
  foreach row_y [array names ::row_pieces] {
    foreach piece $::row_pieces($row_y) {
      lassign $piece x0 x1 orient site_width y1
      if { $y < $row_y || $y >= $y1 } {
        continue
      }
      if { $x1 - $x0 <= $width } {
        set snapped [expr { ($x0 + $x1) / 2 }]
      } else {
        set snapped [expr { max($x0 + $width / 2, min($x, $x1 - $width / 2)) }]
      }
      if { $best == "" || abs($snapped - $x) < abs($best - $x) } {
        set best $snapped
      }
    }
  }
  if { $best == "" } {
    utl::error FLW 863 "No row at y [expr { $y / 1000.0 }] um for a spare group."
  }
  return $best
}

# Cells left to right in the window of the rows nearest the site, row by row
proc pack_group { masters x y width } {
  set window_x0 [expr { $x - $width / 2 }]
  set window_x1 [expr { $x + $width / 2 }]
  set rows [lsort -command [list apply { {y a b} {
    set order [expr { abs($a - $y) - abs($b - $y) }]
    expr { $order != 0 ? $order : $a - $b }
  }} $y] [array names ::row_pieces]]

  set places {}
  set next 0
  foreach row_y $rows {
    if { $next == [llength $masters] } {
      break
    }
    foreach piece $::row_pieces($row_y) {
      lassign $piece x0 x1 orient site_width
      set start [expr { max($x0, $window_x0) }]
      set end [expr { min($x1, $window_x1) }]
      if { $start >= $end } {
        continue
      }
      set cursor [expr { $x0 + (($start - $x0 + $site_width - 1) / $site_width) * $site_width }]
      while { $next < [llength $masters] } {
        set master [lindex $masters $next]
        set right [expr { $cursor + [$master getWidth] }]
        if { $right > $end } {
          break
        }
        set clash ""
        if { [info exists ::blocked($row_y)] } {
          foreach span $::blocked($row_y) {
            if { [lindex $span 0] < $right && [lindex $span 1] > $cursor } {
              set clash [lindex $span 1]
            }
          }
        }
        if { $clash != "" } {
          set cursor [expr { $x0 + (($clash - $x0 + $site_width - 1) / $site_width) * $site_width }]
          continue
        }
        lappend places [list $cursor $row_y $orient]
        lappend ::blocked($row_y) [list $cursor $right]
        set cursor $right
        incr next
      }
    }
    if { abs($row_y - $y) > [microns_to_dbu 12] } {
      break
    }
  }
  if { $next < [llength $masters] } {
    utl::error FLW 864 "No room for a spare group at ([expr { $x / 1000.0 }], [expr { $y / 1000.0 }]) um."
  }
  return $places
}

proc input_pins { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend pins $iterm
    }
  }
  return $pins
}

# SITES
# spare_sites gives {kind optional x y} in microns. An optional site is kept only where a cell
# of the design lies within 22 um of it and of no site kept before it.
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/spare_sites.tcl
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER} || ![string match CORE* [$master getType]] } {
    continue
  }
  set box [$inst getBBox]
  lappend cells [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set reach [microns_to_dbu 22]
set kept {}
foreach site [lsort -index 1 -integer [spare_sites]] {
  lassign $site kind optional x y
  set x [microns_to_dbu $x]
  set y [microns_to_dbu $y]
  if { $optional } {
    set needed 0
    foreach cell $cells {
      lassign $cell cell_x cell_y
      if { hypot($cell_x - $x, $cell_y - $y) > $reach } {
        continue
      }
      set covered 0
      foreach other $kept {
        if { hypot($cell_x - [lindex $other 1], $cell_y - [lindex $other 2]) <= $reach } {
          set covered 1
          break
        }
      }
      if { !$covered } {
        set needed 1
        break
      }
    }
    if { !$needed } {
      continue
    }
  }
  lappend kept [list $kind $x $y]
}

# GROUPS
# Flops take the level's SPARE_CLOCK, or the clock that the sites give their kind.
proc spare_clock_net { kind } {
  set clock $::env(SPARE_CLOCK)
  if { [info exists ::spare_clock_of] && [dict exists $::spare_clock_of $kind] } {
    set clock [dict get $::spare_clock_of $kind]
  }
  set port [[ord::get_db_block] findBTerm $clock]
  if { $port == "NULL" } {
    utl::error FLW 871 "No clock port $clock for the spare flops of kind $kind."
  }
  return [$port getNet]
}
set scan_enable [$block findNet scan_en]
set group 0
set spare_count 0
set flops 0
foreach site $kept {
  lassign $site kind x y
  incr group
  set prefix [format "spare_g%02d" $group]

  set masters {}
  set pins 0
  foreach {master_name count} [dict get $recipes $kind] {
    set master [[ord::get_db] findMaster $master_name]
    for { set index 0 } { $index < $count } { incr index } {
      lappend masters $master
    }
  }
  set masters [lsort -command [list apply { {a b} {
    expr { [$b getWidth] - [$a getWidth] }
  }}] $masters]
  set width [microns_to_dbu [dict get $::spare_window $kind]]
  set members {}
  set member 0
  foreach master $masters {
    incr member
    set inst [odb::dbInst_create $block $master [format "%s_%02d" $prefix $member]]
    lappend members $inst
    if { [string match SDF* [$master getName]] } {
      incr pins
    } else {
      incr pins [llength [input_pins $inst]]
    }
  }
  set ties {}
  for { set index 0 } { $index < ($pins + $tie_pins - 1) / $tie_pins } { incr index } {
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$index]
    set net [odb::dbNet_create $block ${prefix}_low$index]
    [$tie findITerm L] connect $net
    lappend ties $tie
  }

  set x [snap_site $x $y $width]
  set all [concat $members $ties]
  foreach inst $all place [pack_group [lmap inst $all { $inst getMaster }] $x $y $width] {
    lassign $place place_x place_y orient
    $inst setOrient $orient
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus FIRM
  }

  # TIES AND FLOPS
  set slot 0
  foreach inst $members {
    if { [string match SDF* [[$inst getMaster] getName]] } {
      set tied [list [$inst findITerm D]]
      [$inst findITerm CLK] connect [spare_clock_net $kind]
      [$inst findITerm SE] connect $scan_enable
      set output [odb::dbNet_create $block ${prefix}_q[string range [$inst getName] end-1 end]]
      [$inst findITerm QN] connect $output
      incr flops
    } else {
      set tied [input_pins $inst]
    }
    foreach iterm $tied {
      set net [[[lindex $ties [expr { $slot / $tie_pins }]] findITerm L] getNet]
      $iterm connect $net
      incr slot
    }
    if { ![string match SDF* [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
    }
  }
  foreach tie $ties {
    [[$tie findITerm L] getNet] setDoNotTouch 1
    $tie setDoNotTouch 1
  }
  incr spare_count [llength $all]
  utl::info FLW 865 "$prefix ($kind): [llength $all] cells at ([expr { $x / double($dbu) }], [expr { $y / double($dbu) }]) um."
}
utl::info FLW 866 "Placed $group spare groups, $spare_count cells, $flops of them flops."
global_connect
