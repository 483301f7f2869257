# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# TEST CONTROLS
# Shift holds the clock gates open, the SRAM enables blocked and the reset inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]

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
set outside [at_mean_arrival clk]

# ALL PORTS
# As in func mode, the register-file inputs and scan_in take their data from 50 ps before the mean
# arrival, rst_n from 15 ps before it, and every output holds its value for 40 ps after it. The top
# takes 400 ps beyond the unit's 3.0 ns, since its scan inputs cross the die from the west pins
# and carry the hold padding that shift mode and the crosstalk bound ask for (340 ps to lane 3 at SS
# in speed_909_2).
set unit_inputs [get_ports {rf_rd_gnt rf_rd_data rf_wr_slot scan_in}]
set lane_inputs [get_ports {seq_* win_* spill_inner_rx_* spill_outer_rx_* lane_index scan_en test_mode}]
set_input_delay {*}$outside -max 3400 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 $lane_inputs
set_input_delay {*}$outside -min -50 $unit_inputs
set_input_delay {*}$outside -min -15 [get_ports rst_n]
set_output_delay {*}$outside -max 3400 [all_outputs]
set_output_delay {*}$outside -min -40 [all_outputs]
