# The staging and queue SRAMs sit back to back on the north edge, pins facing out: the staging
# SRAM (R0) towards the window bank and source port on the west, the queue SRAM (MY) towards the
# write-back logic on the east. Both tops lie on the core's top edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

proc lane_sram { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == "fakeregfile_64x64" && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 821 "[llength $found] SRAMs match $pattern, expected one."
  }
  return [lindex $found 0]
}

set staging [lane_sram $::env(STAGING_SRAM)]
set queue [lane_sram $::env(QUEUE_SRAM)]
set width [expr { [[$staging getMaster] getWidth] / double($dbu) }]
set gap [expr { 2 * $::env(MACRO_ROWS_HALO_X) }]

set centre [expr { ([$core xMin] + [$core xMax]) / 2.0 / $dbu }]
# Rows of M4 pins land on tracks when the bottom edge is on the M4 pitch.
set pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
set bottom [expr { ([$core yMax] - [[$staging getMaster] getHeight]) / $pitch * $pitch / double($dbu) }]
set west [expr { $centre - $width - $gap / 2.0 }]
set east [expr { $centre + $gap / 2.0 }]

place_macro -macro_name [$staging getName] -location [list $west $bottom] -orientation R0
place_macro -macro_name [$queue getName] -location [list $east $bottom] -orientation MY
