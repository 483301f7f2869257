# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on the upper layers, so it
# is estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

source $::env(FLOW_DIR)/spare_procs.tcl
hold_spare_flops 0

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from the
# registers, and would clock the SRAMs' gates as registers, a leaf later than the registers that
# launch the SRAMs' inputs. Each macro clock pin therefore leaves the clock here: the CLK pin of the
# clock gate that drives it, so that the macro pin stays on the gate's output, or the pin itself
# where no gate drives it. cts_repair.tcl hangs them on the register tree after it.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] == "NULL" || ![$iterm isInputSignal] || ![sta::is_clock [sta::db_to_sta_pin $iterm]] } {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver != "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
      set gate [$driver getInst]
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$gate getName]]
      [$gate findITerm CLK] disconnect
    } else {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] ""]
      $iterm disconnect
    }
  }
}
puts "Took [llength $::sram_clock_pins] macro clock pins off the clock: $::sram_clock_pins"
