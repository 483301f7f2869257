# The lane's floorplan holds its pins, its grid and its SRAMs but no wires, so the layers that the
# lane will route on are blocked over its whole outline before the abstract is written, as the
# routed lane's abstract blocks them.
read_db $::env(RESULTS_DIR)/2_floorplan.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set top_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if { $level >= 1 && $level <= $top_layer } {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    puts "Abstract blocks [$layer getName]"
  }
}

write_abstract_lef -bloat_occupied_layers $::env(TRIAL_LEF)
