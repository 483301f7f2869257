# Each north pin stands straight above the lane pin that it feeds, so the top joins them with one
# M5 wire across the strip. The other pins are centred on the south edge of the top region.
source $::env(FLOW_DIR)/pin_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr { [$die yMax] / double($dbu) }]

# NORTH EDGE
foreach bterm [$block getBTerms] {
  if { ![string match rf_* [$bterm getName]] } {
    continue
  }
  set lane_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] getName] == "vperm_lane" } {
      set lane_pin $iterm
    }
  }
  if { $lane_pin == "" } {
    utl::error FLW 841 "[$bterm getName] reaches no lane pin."
  }
  set box [$lane_pin getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $die_height] -force_to_die_boundary
}

# SOUTH EDGE
set west {}
foreach pattern {scan_in* s_axi_* axi_rst_n axi_clk} {
  lappend west {*}[ports $pattern]
}
set east {}
foreach pattern {rst_n uop_* wakeup_* scan_en test_mode scan_out*} {
  lappend east {*}[ports $pattern]
}

set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "vperm_lane" } {
    lappend lanes [$inst getName]
  }
}
set lanes [lsort -dictionary $lanes]
set region_west [[[$block findInst [lindex $lanes 1]] getBBox] xMax]
set region_east [[[$block findInst [lindex $lanes 2]] getBBox] xMin]
set centre [expr { ($region_west + $region_east) / 2.0 / $dbu }]
set step 0.096

place_row [ports clk] M5 0 $centre 0.048
place_row [lreverse $west] M5 0 [expr { $centre - 1.0 }] -$step
place_row $east M5 0 [expr { $centre + 1.0 }] $step
