# M2 AND M4
# Each M5 strap pair is joined to the M1 and M2 rails by a stack of vias at every row, whose pads
# close most M2 and M4 tracks across the strap columns. On top of those, the stock reserve of a
# quarter of the tracks left 12 gcell edges over capacity at a strap column among the select
# logic, which detailed routing cleared (route_lane_3). The reserve is a sixth on M2 and M4.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M4 0.15
