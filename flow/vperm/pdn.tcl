# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 straps over the top's own rows only, since the lanes carry their own
# M5 straps and the strips above and below them hold the north and south pins. The column of the
# top region gets M5 at half the pitch, for the transpose-buffer SRAMs. M8 and M9 run over
# everything and are the unit's supply pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

set lane_edges {}
set sram_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] == "vperm_lane" } {
    lappend lane_edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  } elseif { [$master isBlock] } {
    lappend sram_cells [$master getName]
  }
}
set columns {}
set west [$core xMin]
foreach edges [lsort -integer -index 0 $lane_edges] {
  lappend columns [list $west [lindex $edges 0]]
  set west [lindex $edges 1]
}
lappend columns [list $west [$core xMax]]

foreach column $columns {
  lassign $column left right
  set strap_pitch 5.4
  if { $right - $left > 20 * $dbu } {
    set strap_pitch 2.7
  }
  set count [expr { int((($right - $left) / double($dbu) - 1.6) / $strap_pitch) + 1 }]
  set offset [expr { ($left - [$core xMin]) / double($dbu) + 1.2 }]
  if { $right - $left > 4 * $dbu } {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
      -offset $offset -number_of_straps $count
  }
}

# The M6 pads of the M5 to M8 stacks are as tall as the M8 strap, and M6 may be at most 0.64 um
# tall, so M8 is kept narrow and laid at a finer pitch instead.
add_pdn_stripe -grid core -layer M8 -width 0.576 -spacing 2.124 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANE GRID
# Via stacks join the top's M8 straps to the lanes' M5 straps where they cross.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells vperm_lane -halo 0
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch 0.078

# SRAM GRID
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_cells] \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid sram -layers {M4 M5}
