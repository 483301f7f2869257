source $::env(SCRIPTS_DIR)/load.tcl
# The placed database unless NETLIST_STAGE names another, such as 6_final
set stage 3_place
if { [info exists ::env(NETLIST_STAGE)] } {
  set stage $::env(NETLIST_STAGE)
}
load_design $stage.odb $stage.sdc

# Taps and fill carry no logic, so the netlist for the equivalence and scan checks leaves them out.
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if { [$cell getType] in {CORE_WELLTAP CORE_SPACER} } {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
