# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 straps over the top's own rows only, since the lanes carry their own
# M5 straps and the strips above and below them hold the north and south pins. The column of the
# top region gets M5 at half the pitch, for the transpose-buffer SRAMs. M8 and M9 run over
# everything. The supply pins are the M9 straps, and the hand-off LEF adds the M8 straps.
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

# NORTH STRIP
# The rows that the floorplan adds over each lane (strip_rows.tcl) take their supply from M5
# stubs above each of the lane's own M5 strap pairs, where no north pin lies, and from a VDD and
# a VSS strap on M8 along the strip. Fed only from the columns 78 um apart, the rails of those
# rows dropped 12% in the bump-fed run on route_unit_3. The stubs also fall in the south strip,
# where they join the M8 straps above them.
set strip_low ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] != "vperm_lane" } {
    continue
  }
  set strip_low [[$inst getBBox] yMax]
  set transform [$inst getTransform]
  set mirrored [expr { [$inst getOrient] != "R0" }]
  foreach mpin [[$master findMTerm VSS] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if { [[$geometry getTechLayer] getName] != "M5" } {
        continue
      }
      set rect [odb::Rect]
      $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
      $transform apply $rect
      # In the lane, each VSS strap has its VDD strap 0.192 um east; mirrored, 0.192 um west.
      set west [expr { $mirrored ? [$rect xMin] - 192 : [$rect xMin] }]
      set centre [expr { ($west + 60 - [$core xMin]) / double($dbu) }]
      add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10 -offset $centre \
        -number_of_straps 2 -starts_with [expr { $mirrored ? "POWER" : "GROUND" }]
    }
  }
}
if { $strip_low == "" } {
  utl::error FLW 861 "No lane found for the north strip's supply."
}

# M8 is kept under 0.5 um wide, from which the deck asks 0.5 um of spacing, so that it may stand
# 0.04 um from the strip's own pair; the stacks' two rows of cuts (see the connects below) keep
# their M6 pads short however wide M8 is. One VDD and one VSS strap every 2.0 um carry the
# current across the die from the bumps. Laid over the routed top of route_unit_9 and fed at the
# bumps, M8 every 2.7 um dropped 2.04% at the transpose-buffer SRAMs, every 2.0 um 1.70%, and every
# 2.7 um with three rows of cuts 1.82% (runs vperm_u9, exp_xc and exp_xa); M8 every 5.4 um with M9
# 1.6 um wide had dropped 2.8% (run exp_v0, in the record of route_unit_6).
add_pdn_stripe -grid core -layer M8 -width 0.48 -spacing 0.52 -pitch 2.0 -offset 2.0
# The strip's own M8 pair, 0.3 um wide and 0.04 um apart, over the stubs above the lanes' halo.
# Where a strap of the pattern above already lies there, the pair's strap of that net gives way
# to it.
set strip_centre [expr { ($strip_low - [$core yMin]) / double($dbu) + $::env(MACRO_ROWS_HALO_Y) + 0.17 }]
add_pdn_stripe -grid core -layer M8 -width 0.3 -spacing 0.04 -pitch 10 -offset $strip_centre \
  -number_of_straps 2 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 3.2 -spacing 2.2 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Two rows of cuts a stack keep its M6 and M7 pads 0.13 um tall. With pads as tall as the M8
# strap, M8 every 2.7 um left the router six M6 spacing markers at bank 2's pins that it could
# not clear (route_unit_7).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANE GRID
# Via stacks join the top's M8 straps to the lanes' M5 straps where they cross.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells vperm_lane -halo 0
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch 0.078 -max_rows 2

# SRAM GRID
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_cells] \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
# Over each SRAM, three pairs of M5 straps 2.7 um apart, the middle pair on the SRAM's centre, and
# stacks from them to M8. The drop analysis draws an SRAM's whole current at its centre, and with
# the column's straps there the nearest one could stand 1.35 um away along a 0.096 um M4 pin:
# bank 2 then dropped 2.17% on VDD (route_unit_8), and 2.04% with these straps (route_unit_9).
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.384 \
  -starts_with POWER
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
