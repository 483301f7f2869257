# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M5 straps are the lane's supply pins, where the top lands its via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2

# Over the SRAMs, and one pitch east of them where the SRAMs' clock buffers sit, a second set of
# straps halves the pitch. At 5.4 um the queue SRAM, 8.36 um wide, had one strap of each net
# across it, and fed only where the top's via stacks land, it dropped 1.29% (run lane_ir_1).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_west [expr { [[$block getCoreArea] xMin] / double($dbu) }]
set sram_west ""
set sram_east ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set west [expr { [$box xMin] / double($dbu) }]
    set east [expr { [$box xMax] / double($dbu) }]
    if { $sram_west == "" || $west < $sram_west } { set sram_west $west }
    if { $sram_east == "" || $east > $sram_east } { set sram_east $east }
  }
}
set first [expr { int(ceil(($sram_west - 2.7 - $core_west - 3.9) / 5.4)) }]
set last [expr { int(floor(($sram_east + 5.4 - $core_west - 3.9) / 5.4)) }]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
  -offset [expr { 3.9 + 5.4 * $first }] -number_of_straps [expr { $last - $first + 1 }]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRID
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend sram_cells [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_cells] \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid sram -layers {M4 M5}
