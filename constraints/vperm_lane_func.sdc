# CLOCK
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# TEST CONTROLS
# Held at 0 in sign-off alone. Placement and repair read this file with scan_en and test_mode free, so that the
# shift paths get their hold repair in the same run. Shift itself is signed off from vperm_lane_shift.sdc.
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
# Every output holds its value for 40 ps after the mean arrival, which the lane's paths to its
# outputs give at FF with few hold buffers, so that the top may clock its capturing registers up to
# that much later.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# REGISTER FILE PORTS
# These inputs come from the unit's pins with no register between. The unit's port delays count
# from the top's own registers, which at FF clock about 18 ps before the lanes' registers, so the
# lane takes their data from 50 ps before its mean arrival. The top's flow times these paths
# against the lane's budget views with its reference register read late and the lane's clock pin
# early, 45 ps more than flat timing, so the top takes 90 ps of the cycle beyond the unit's 350 ps.
set rf_inputs [get_ports {rf_rd_gnt rf_rd_data rf_wr_slot}]
set rf_outputs [get_ports {rf_rd_req rf_rd_addr rf_wr_en rf_wr_addr rf_wr_data rf_wr_be}]
set_input_delay {*}$outside -max 440 $rf_inputs
set_input_delay {*}$outside -min -50 $rf_inputs
set_output_delay {*}$outside -max 440 $rf_outputs
set_output_delay {*}$outside -min -40 $rf_outputs

# SEQUENCER AND WINDOW COMMANDS
set command_inputs [get_ports {seq_* win_*}]
set_input_delay {*}$outside -max 500 $command_inputs
set_input_delay {*}$outside -min 0 $command_inputs

# SOURCE SLICES AND STATUS
set status_outputs [get_ports {src_* stat_*}]
set_output_delay {*}$outside -max 650 $status_outputs
set_output_delay {*}$outside -min -40 $status_outputs

# SPILL LINKS
# The outputs leave the wire between two lanes 150 ps of the cycle. At 200 ps the launching lane's
# path from its register to the pin missed by 4.9 ps, while the wire, across a channel or the top
# region, kept over 200 ps of slack in flat timing (speed_909_2).
set spill_inputs [get_ports {spill_inner_rx_* spill_outer_rx_*}]
set spill_outputs [get_ports {spill_inner_tx_* spill_outer_tx_*}]
set_input_delay {*}$outside -max 500 $spill_inputs
set_input_delay {*}$outside -min 0 $spill_inputs
set_output_delay {*}$outside -max 650 $spill_outputs
set_output_delay {*}$outside -min -40 $spill_outputs

# RESET, LANE NUMBER AND TEST PORTS
# scan_in comes from the unit's pins with no register between, as the register-file inputs do, and
# takes its data from 50 ps before the mean arrival for the same reason. rst_n, which clears some
# lane registers from the pin itself, is the only one of these inputs that func mode times for
# setup, and its window is split between the levels more tightly: each ps of its hold window costs
# about two of setup at SS in hold padding on its trunk, so the lane takes it from 15 ps before the
# mean arrival and the top reaches the lanes up to 650 ps after it.
set other_inputs [get_ports {rst_n lane_index scan_en test_mode scan_in}]
set_input_delay {*}$outside -max 650 $other_inputs
set_input_delay {*}$outside -min 0 [get_ports {lane_index scan_en test_mode}]
set_input_delay {*}$outside -min -50 [get_ports scan_in]
set_input_delay {*}$outside -min -15 [get_ports rst_n]
set_output_delay {*}$outside -max 650 [get_ports scan_out]
set_output_delay {*}$outside -min -40 [get_ports scan_out]

# SCAN INPUTS
# scan_in reaches the SI pins of the scan flops alone (flat timing checks it), and with scan_en at
# 0 every scan flop takes D, so no func-mode cycle depends on it. Its setup is timed in shift
# mode, since the shift-mode hold padding behind it would miss a func cycle by up to 70 ps. Hold
# stays timed.
set_false_path -setup -from [get_ports scan_in]
