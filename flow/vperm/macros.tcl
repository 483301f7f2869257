# Lanes 0 and 1 are mirrored (MY) so that every lane's inner edge faces the top region. The lanes
# keep the die-edge strips at north, south, west and east, and the channels between lanes 0 and 1,
# and 2 and 3, are LANE_CHANNEL wide or a little less, so that every lane lands on the M5 pitch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m5_pitch [[[[ord::get_db] getTech] findLayer M5] getPitch]
set m4_pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc snap { value pitch } {
  return [expr { int(floor($value / $pitch)) * $pitch }]
}

# LANES
set lanes {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] == "vperm_lane" } {
    lappend lanes [$inst getName]
  } elseif { [$master isBlock] } {
    lappend srams [$inst getName]
  }
}
set lanes [lsort -dictionary $lanes]
if { [llength $lanes] != 4 } {
  utl::error FLW 831 "Found [llength $lanes] lanes, expected four."
}

set lane_master [[$block findInst [lindex $lanes 0]] getMaster]
set width [$lane_master getWidth]
set height [$lane_master getHeight]
set strip [expr { ([$die dy] - $height) / 2 }]
set strip [expr { $strip - $strip % $m4_pitch }]
set channel [expr { round($::env(LANE_CHANNEL) * $dbu) }]

set x0 [snap $strip $m5_pitch]
set x1 [snap [expr { $x0 + $width + $channel }] $m5_pitch]
set x3 [snap [expr { [$die xMax] - $strip - $width }] $m5_pitch]
set x2 [expr { $x3 - ($x1 - $x0) }]
foreach name $lanes x [list $x0 $x1 $x2 $x3] orient {MY MY R0 R0} {
  place_macro -macro_name $name -location [list [microns $x] [microns $strip]] -orientation $orient
}

# TRANSPOSE BUFFER
# The four banks lie along the north edge of the top region, pins towards its centre: the two
# western banks mirrored (MY), the two eastern ones R0, with room beside each pin side for its
# buffers.
set srams [lsort -dictionary $srams]
set region_west [expr { $x1 + $width + $channel }]
set region_east [expr { $x2 - $channel }]
set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [$sram_master getWidth]
set access [expr { round(6.0 * $dbu) }]
set core [$block getCoreArea]
set sram_y [expr { ([$core yMax] - [$sram_master getHeight]) / $m4_pitch * $m4_pitch }]
set centre [expr { ($region_west + $region_east) / 2 }]
# Banks 1 and 2 both face the middle gap, which gets twice the access width: at 6 um, the 300
# pin nets of the two banks asked for 1,244 tracks into it against 828 (route_unit_4).
set positions [list \
  [expr { $centre - 2 * $sram_width - 2 * $access }] \
  [expr { $centre - $sram_width - $access }] \
  [expr { $centre + $access }] \
  [expr { $centre + $sram_width + 2 * $access }]]
foreach name $srams x $positions orient {MY MY R0 R0} {
  place_macro -macro_name $name -location [list [microns $x] [microns $sram_y]] -orientation $orient
}
