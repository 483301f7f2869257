read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(REPORT_DIR)/placed.def
gui::show "source $::env(FLOW_DIR)/picture_view.tcl" false
