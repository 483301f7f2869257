set views $::env(HANDOFF_DIR)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
source $::env(HANDOFF_PROCS)

# LIBRARIES
foreach lef $::env(HANDOFF_LEF) {
  read_lef $lef
}
foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty $liberty
}

# NETLISTS
# Both levels as one netlist, the lanes from their own.
read_verilog $views/netlist/vperm_lane.v
read_verilog $views/netlist/vperm.v
link_design -hier vperm
fact lane_cells [lmap lane $lanes { llength [get_cells -quiet $lane/*] }]
fact srams [llength [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_64x64" *]]

# PARASITICS
read_spef $views/spef/vperm.spef
foreach lane $lanes {
  read_spef -path $lane $views/spef/vperm_lane.spef
}
annotation_facts

# CONSTRAINTS
read_mode $views/sdc/vperm_shift.sdc

fact done 1
close $facts
