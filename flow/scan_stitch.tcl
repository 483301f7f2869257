# SCAN_CHAINS lists each clock with its chain ports, such as "clk:0-15". A clock's flops are cut
# into horizontal bands of equal count, one a chain, and each chain runs east along the lower half
# of its band and back west along the upper half, so both of its ends lie on the west side.
set block [ord::get_db_block]

proc scan_chain_ports { range } {
  lassign [split $range -] first last
  if { $last == "" } {
    set last $first
  }
  set ports {}
  for { set index $first } { $index <= $last } { incr index } {
    lappend ports $index
  }
  return $ports
}

proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# FLOPS BY CLOCK
set groups [split $::env(SCAN_CHAINS)]
set flops_of {}
if { [llength $groups] == 1 } {
  set clock [lindex [split [lindex $groups 0] :] 0]
  foreach inst [$block getInsts] {
    if { [string match SDF* [[$inst getMaster] getName]] } {
      dict lappend flops_of $clock $inst
    }
  }
} else {
  foreach group $groups {
    set clock [lindex [split $group :] 0]
    dict set flops_of $clock {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if { [string match SDF* [[$inst getMaster] getName]] } {
        dict lappend flops_of $clock $inst
      }
    }
  }
}

set total 0
dict for {clock flops} $flops_of {
  incr total [llength $flops]
}
set all_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match SDFL* $master_name] } {
    utl::error FLW 813 "[$inst getName] is clocked on the falling edge and would need to lead its chain."
  }
  if { [string match SDF* $master_name] } {
    incr all_flops
  }
}
if { $total != $all_flops } {
  utl::error FLW 811 "$total of $all_flops scan flops are on the listed clocks."
}

foreach group $groups {
  lassign [split $group :] clock range
  set ports [scan_chain_ports $range]
  set chains [llength $ports]
  set flops [dict get $flops_of $clock]
  set count [llength $flops]
  set length [expr { ($count + $chains - 1) / $chains }]

  # BANDS
  set by_y [lsort -integer -index 2 [lmap inst $flops { list $inst {*}[inst_centre $inst] }]]
  set bands {}
  for { set start 0 } { $start < $count } { incr start $length } {
    set band [lrange $by_y $start [expr { $start + $length - 1 }]]
    set half [expr { [llength $band] / 2 }]
    set east [lsort -integer -increasing -index 1 [lrange $band 0 [expr { $half - 1 }]]]
    set west [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    lappend bands [lmap entry [concat $east $west] { lindex $entry 0 }]
  }

  # Chains take ports in the order of their scan_in pins from south to north.
  set port_order [lsort -integer -index 1 [lmap index $ports {
    set pin [$block findBTerm "scan_in\[$index\]"]
    set y 0
    if { [$pin getFirstPinPlacementStatus] != "NONE" } {
      set y [lindex [$pin getFirstPinLocation] 2]
    }
    list $index $y
  }]]

  # LINKS
  foreach entry $port_order chain $bands {
    set index [lindex $entry 0]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set previous [$scan_in getNet]
    foreach flop $chain {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    $scan_out disconnect
    $scan_out connect $previous
  }
  utl::info FLW 812 "Stitched $count flops on $clock into $chains chains of at most $length."
}

eliminate_dead_logic
