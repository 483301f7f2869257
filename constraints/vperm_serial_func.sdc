# SERIAL
# serial_data, on clk, takes the AXI write data at every clk edge of a data take, also at the middle
# edge of an axi_clk cycle, where the write valid and data inputs may still move. A value taken there
# is taken again at the next axi_clk edge, or the take is off because s_axi_wready is low, and that
# register's path stays timed in one clk cycle (Agassiz-VPERM SERIAL mode bit, RTL change). No other
# clk register reads these two inputs.
set_multicycle_path -setup 2 -from [get_ports {s_axi_wvalid s_axi_wdata[2]}] -to [get_clocks clk]
set_multicycle_path -hold 1 -end -from [get_ports {s_axi_wvalid s_axi_wdata[2]}] -to [get_clocks clk]
