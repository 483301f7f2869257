# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on the upper layers, so it
# is estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

source $::env(FLOW_DIR)/spare_procs.tcl
hold_spare_flops 0

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from the
# registers. Their clock pins are taken off the clock here and hung on the register tree after it.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] == "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    if { [sta::is_clock [sta::db_to_sta_pin $iterm]] } {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
}
puts "Took [llength $::sram_clock_pins] SRAM clock pins off the clock: $::sram_clock_pins"
