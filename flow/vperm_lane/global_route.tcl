# M2 AND M4
# Each M5 strap pair is joined to the M1 and M2 rails by a stack of vias at every row, whose pads
# close most M2 and M4 tracks across the strap columns. On top of those, the stock reserve of a
# quarter of the tracks left 12 gcell edges over capacity at a strap column among the select
# logic, which detailed routing cleared (route_lane_3). The reserve is a sixth on M2 and M4.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M4 0.15

# CLOCK SPACING
# The clock nets keep twice the layers' spacing. Longer than 50 um, the lane's leaves carried
# couplings of up to 60% of their load, which the crosstalk bound doubles at SS on the launching
# lane's side of a path into the top (xtalk_bound_2).
create_ndr -name clock_spacing -spacing *2 -width *1
assign_ndr -ndr clock_spacing -all_clocks

# LONG NET SPACING
# Signal nets whose pins span more than LONG_NET_SPACING_UM um keep twice the layers' spacing too.
# The select logic's nets of 50 to 135 um carried couplings of about half their load, which the
# crosstalk bound doubles at SS (xtalk_bound_2).
if { [env_var_exists_and_non_empty LONG_NET_SPACING_UM] } {
  create_ndr -name long_spacing -spacing *2 -width *1
  set block [ord::get_db_block]
  set limit [expr { $::env(LONG_NET_SPACING_UM) * [$block getDbUnitsPerMicron] }]
  set spaced 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "SIGNAL" || [$net isSpecial] || [llength [$net getITerms]] < 2 } {
      continue
    }
    set box [$net getTermBBox]
    if { [$box dx] + [$box dy] > $limit } {
      assign_ndr -ndr long_spacing -net [$net getName]
      incr spaced
    }
  }
  puts "Long net spacing: $spaced nets over $::env(LONG_NET_SPACING_UM) um at twice the spacing"
}
