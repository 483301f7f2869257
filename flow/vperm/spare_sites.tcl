# A three by three grid over the top region between lanes 1 and 2, and two groups in each channel
# at a quarter and three quarters of its height. The strips north and south of each lane get two
# small groups, at a quarter and three quarters of its width, and the west and east edge strips
# one each, for the ties at the outer lanes' pins. The AXI group sits at the centre of the AXI4-Lite
# slave's registers, with its flops on axi_clk. The groups over and under the lanes are kept only
# where the design has cells that no other group reaches.
set ::spare_window {top 4.0 axi 4.0 channel 4.0 strip 3.0}
set ::spare_clock_of {axi axi_clk}

proc spare_sites { } {
  set block [ord::get_db_block]
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set core [$block getCoreArea]
  set lanes {}
  foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
    lappend lanes [[$block findInst $name] getBBox]
  }
  lassign $lanes lane0 lane1 lane2 lane3
  set bottom [expr { [$core yMin] / $dbu }]
  set top [expr { [$core yMax] / $dbu }]
  set height [expr { $top - $bottom }]
  set sites {}

  # TOP REGION
  set west [expr { [$lane1 xMax] / $dbu }]
  set east [expr { [$lane2 xMin] / $dbu }]
  foreach row {1 3 5} {
    foreach column {1 3 5} {
      lappend sites [list top 0 [expr { $west + ($east - $west) * $column / 6.0 }] [expr { $bottom + $height * $row / 6.0 }]]
    }
  }

  # AXI SLAVE
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if { [string match u_axi.* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]] } {
      set box [$inst getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    }
  }
  if { [llength $xs] == 0 } {
    utl::error FLW 870 "No register of the AXI4-Lite slave (u_axi) for its spare group."
  }
  lappend sites [list axi 0 [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]

  # CHANNELS
  foreach pair [list [list $lane0 $lane1] [list $lane2 $lane3]] {
    lassign $pair left right
    set x [expr { ([$left xMax] + [$right xMin]) / 2.0 / $dbu }]
    foreach share {0.25 0.75} {
      lappend sites [list channel 0 $x [expr { $bottom + $height * $share }]]
    }
  }

  # STRIPS
  foreach lane $lanes {
    set north [expr { ([$lane yMax] + [$core yMax]) / 2.0 / $dbu }]
    set south [expr { ([$core yMin] + [$lane yMin]) / 2.0 / $dbu }]
    foreach share {0.25 0.75} {
      set x [expr { ([$lane xMin] + [$lane dx] * $share) / $dbu }]
      lappend sites [list strip 1 $x $north] [list strip 1 $x $south]
    }
  }
  set middle [expr { $bottom + $height / 2 }]
  lappend sites [list strip 0 [expr { ([$core xMin] + [$lane0 xMin]) / 2.0 / $dbu }] $middle]
  lappend sites [list strip 0 [expr { ([$lane3 xMax] + [$core xMax]) / 2.0 / $dbu }] $middle]
  return $sites
}
