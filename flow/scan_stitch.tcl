# SCAN_CHAINS lists each clock with its chain ports, such as "clk:0-15". A clock's flops are cut
# into horizontal bands of equal count, one a chain, and each chain runs east along the lower half
# of its band and back west along the upper half, so both of its ends lie on the west side.
set block [ord::get_db_block]
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/spare_procs.tcl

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

set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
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

    # The RTL ties scan_out low, and that tie net may feed constant inputs too. It keeps the
    # port's name once the port leaves it, and read back from a DEF it would join the port again,
    # so it is renamed.
    set tied [$scan_out getNet]
    $scan_out disconnect
    if { $tied != "NULL" && [$tied getName] == [$scan_out getName] } {
      $tied rename "scan_out_low_$index"
    }

    # Port buffering has passed over the tied port, so the chain's last flop gets its buffer here.
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$index"]
    set port_net [odb::dbNet_create $block [$scan_out getName]]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    lassign [lrange [$scan_out getFirstPinLocation] 1 2] x y
    set core [$block getCoreArea]
    $buffer setLocation [expr { max([$core xMin], min($x, [$core xMax] - [$port_buffer getWidth])) }] \
      [expr { max([$core yMin], min($y, [$core yMax] - [$port_buffer getHeight])) }]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 812 "Stitched $count flops on $clock into $chains chains of at most $length."
}

hold_spare_flops 1
eliminate_dead_logic

# Supplies of the scan output buffers
global_connect
