# The setup repair before detailed placement runs in a session that applies no dont-use list, and
# at the top it shrank port buffers and repeaters to sub-x1 cells. An HB1xp67 on the port buffer of
# rf_wr_data[153] took lane 2's output 2.2 ps over its port budget (top_cells_6), so the top applies
# the list before the shared repair.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/place_repair.tcl
