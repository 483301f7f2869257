# Agassiz-VPERM unit in the wide-pitch outline: the shared top with its four lane partitions
kind = "block"
kit = "asap7"
cells = 28000                     # twice the 14,000-cell estimate of the top's own logic
related_clocks = [["clk", "axi_clk"]]   # axi_clk is clk divided by two, delivered edge-aligned on its own pin

[limits]
ir_drop_pct = 2.0                 # the top's share of the unit's 3% static drop; each lane holds 1%

[routing]
top_layer = "M7"                  # the top routes on M1 to M7
top_supply_layer = "M9"           # M8 and M9 carry power

[power]
macro_mw = { fakeregfile_64x64 = 1.5 }

# functional clocks: 1.0 GHz core clock at SS, 0.63 V, 100 C, and its edge-aligned half-rate AXI clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

# scan shift: 100 MHz on both clock pins
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# scan shift ports: tester budget of 30% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# north edge: register file read and write ports, per lane
[[timing.port]]
name = "rf_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# south edge: micro-op issue and wakeup
[[timing.port]]
name = "uop_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "wakeup_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# south edge: AXI4-Lite, timed to axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# resets, test controls and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained workload throughput: cycles per micro-op over back-to-back streams
[[goal]]
figure = "bench_short_uop_cycles"
max = 16.5

[[goal]]
figure = "bench_gather_uop_cycles"
max = 64.5

# outline: about 533.1 x 66.1 um at a lane pitch of about 109.3 um, four lanes at 54% starting utilization, the top region and channels within 10 um
[[goal]]
figure = "die_area_um2"
max = 35260
