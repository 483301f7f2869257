# SERIAL
# The ECO's serial_data flop takes the AXI write data at every clk edge of a data take. Only the take
# at the axi_clk edge is read, since the SERIAL flop loads from it only while a write response is
# held, and no data is taken then (Agassiz-VPERM SERIAL mode bit, RTL change).
set_multicycle_path -setup 2 -from [get_clocks axi_clk] -to [get_pins spare_g02_01/D]
set_multicycle_path -hold 1 -from [get_clocks axi_clk] -to [get_pins spare_g02_01/D]
