# Agassiz-VPERM lane partition in the wide-pitch outline: one hardened block, placed four times
kind = "block"
kit = "asap7"
cells = 42000                     # twice the 21,000-cell estimate of one lane

[limits]
ir_drop_pct = 1.0                 # the lane's share of the unit's 3% static drop; the top holds 2%

[routing]
top_layer = "M5"                  # partitions route on M1 to M5

[power]
macro_mw = { fakeregfile_64x64 = 1.5 }

# functional clock: 1.0 GHz at SS, 0.63 V, 100 C; hold 10 ps, setup 30 ps
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# scan shift: 100 MHz on every clock pin
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# outline: 99.306 x 62.1 um (222 rows), the lane's cells and SRAMs at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 6170
