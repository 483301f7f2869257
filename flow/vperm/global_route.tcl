# UPPER LAYERS
# At the top, M6 and M7 carry the buses over the lanes and the transpose banks, where no cell pin
# lies below. The stock reserve of a quarter of their tracks, kept for pin access and vias among
# cells, left up to 1,281 tracks over capacity on M6, over banks 1 and 2 and over the lanes where
# the window buses come down to their pins (route_unit_10). M6 keeps no reserve beyond the grid's
# own blockages, and M7 a tenth.
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.10

# M4
# With M6 free, one gcell edge stayed one track over on M4 in the north strip above bank 1, where
# the port buffers' rows meet the banks' pins. M4 keeps a fifth.
set_global_routing_layer_adjustment M4 0.20

# DESIGN REPAIR
# The stock step repairs slew and load again on the global routes. At the top it put about 7,000
# buffers on nets that broke no slew, capacitance or fanout limit, for margins of its own on nets
# into or over the lanes, and those buffers spent the top's share of the lanes' port budgets
# (top_cells_1, port_budgets_1). Timing repair still follows, and sign-off checks the limits.
proc ::repair_design_helper { args } {
  puts "Design repair on the global routes left out"
}
