read_db $::env(HANDOFF_ODB)

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_ABSTRACT)

# SUPPLY STRAPS
# The abstract gives the supply pins only on M9, where the grid's pins were asked for. The core's
# grid also lands on the M8 straps, so these are listed for the LEF to carry as ports too.
set block [ord::get_db_block]
set straps [open $::env(HANDOFF_STRAPS) w]
puts $straps "units [$block getDbUnitsPerMicron]"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    error "abstract: no supply net $name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getWireShapeType] != "STRIPE" } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if { $layer in {M8 M9} } {
        puts $straps "$name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
close $straps
