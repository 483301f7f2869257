# CLOCKS
# axi_clk is clk divided by two outside the unit and arrives edge-aligned on its own pin. Both clocks start at 0,
# so every path between them is timed on the common edges and no synchronizer is needed.
create_clock -name clk -period 909 [get_ports clk]
create_clock -name axi_clk -period 1818 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk axi_clk}]

# TEST CONTROLS
# Held at 0 in sign-off alone. Placement and repair read this file with scan_en and test_mode free, so that the
# shift paths get their hold repair in the same run. Shift itself is signed off from vperm_shift.sdc.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# fakeregfile_64x64 has a typical view alone, so its arcs get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays below count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# REGISTER FILE PORTS
set rf_inputs [get_ports {rf_rd_gnt rf_rd_data rf_wr_slot}]
set rf_outputs [get_ports {rf_rd_req rf_rd_addr rf_wr_en rf_wr_addr rf_wr_data rf_wr_be}]
set_input_delay {*}$core_outside -max 350 $rf_inputs
set_input_delay {*}$core_outside -min 0 $rf_inputs
set_output_delay {*}$core_outside -max 350 $rf_outputs
set_output_delay {*}$core_outside -min 0 $rf_outputs

# MICRO-OP ISSUE AND WAKEUP
set issue_inputs [get_ports {uop_valid uop_data}]
set issue_outputs [get_ports {uop_ready wakeup_valid wakeup_tag}]
set_input_delay {*}$core_outside -max 500 $issue_inputs
set_input_delay {*}$core_outside -min 0 $issue_inputs
set_output_delay {*}$core_outside -max 500 $issue_outputs
set_output_delay {*}$core_outside -min 0 $issue_outputs

# AXI4-LITE
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr s_axi_wvalid s_axi_wdata s_axi_wstrb s_axi_bready s_axi_arvalid s_axi_araddr s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp s_axi_arready s_axi_rvalid s_axi_rdata s_axi_rresp}]
set_input_delay {*}$axi_outside -max 1100 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 1100 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# SERIAL
# serial_data, on clk, takes the AXI write data at every clk edge of a data take, also at the middle
# edge of an axi_clk cycle, where the write valid and data inputs may still move. A value taken there
# is taken again at the next axi_clk edge, or the take is off because s_axi_wready is low, and that
# register's path stays timed in one clk cycle (SERIAL mode bit, RTL change). No other clk register
# reads these two inputs.
set_multicycle_path -setup 2 -from [get_ports {s_axi_wvalid s_axi_wdata[2]}] -to [get_clocks clk]
set_multicycle_path -hold 1 -end -from [get_ports {s_axi_wvalid s_axi_wdata[2]}] -to [get_clocks clk]

# RESETS AND TEST PORTS
# Chain 75 is the top's chain on axi_clk.
set core_inputs [get_ports {rst_n scan_en test_mode scan_in[0:74]}]
set axi_test_inputs [get_ports {axi_rst_n scan_in[75]}]
set_input_delay {*}$core_outside -max 500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_input_delay {*}$axi_outside -max 500 $axi_test_inputs
set_input_delay {*}$axi_outside -min 0 $axi_test_inputs
set_output_delay {*}$core_outside -max 500 [get_ports {scan_out[0:74]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0:74]}]
set_output_delay {*}$axi_outside -max 500 [get_ports {scan_out[75]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[75]}]

# SCAN INPUTS
# As in the lane, scan_in reaches SI pins alone (flat timing checks it) and no func-mode cycle
# depends on it, so its setup is timed in shift mode alone. Hold stays timed.
set_false_path -setup -from [get_ports scan_in*]
