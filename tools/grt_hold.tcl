# Hold repair at the ends that miss the margin alone. Without -hold_missed_only laypnr also pads
# the ends that meet hold narrowly (RSZ-9495), which took 258 buffers in one lane run that had no
# hold violation (route_lane_margin_1).
proc repair_hold_missed { margin } {
  repair_timing_helper -hold -hold_margin $margin -hold_missed_only -allow_setup_violations
}
