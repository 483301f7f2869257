source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Taps carry no logic, so the netlist for the equivalence check leaves them out.
set taps {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if { [$cell getType] == "CORE_WELLTAP" } {
      lappend taps [$cell getName]
    }
  }
}
write_verilog -remove_cells $taps $::env(NETLIST)
