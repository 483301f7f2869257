# Pins are placed after the grid, so that north pins on M5 keep clear of the supply straps.
source $::env(FLOW_DIR)/pin_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die xMax] / double($dbu) }]
set die_height [expr { [$die yMax] / double($dbu) }]

# WEST EDGE
# Control and command pins face the sequencer in the south of the top region, window and
# source pins its transpose buffer in the north.
set south_groups [expr { [env_var_exists_and_non_empty LANE_SOUTH_PINS] ? $::env(LANE_SOUTH_PINS) : {} }]
set west {}
foreach pattern {rst_n test_mode scan_en lane_index* scan_in* scan_out* seq_* stat_* spill_inner_* win_cmd_* win_data* src_*} {
  if { [lsearch -exact $south_groups $pattern] < 0 } {
    lappend west {*}[ports $pattern]
  }
}
place_column $west M4 0 2.0 [expr { $die_height - 2.0 }]

# SOUTH EDGE, INNER CORNER
# The groups that LANE_SOUTH_PINS names leave the west edge for the south edge beside the inner
# corner, the first of them at the corner. The top reaches them on M6 over the lane.
if { $south_groups != {} } {
  set south {}
  foreach pattern $south_groups {
    lappend south {*}[ports $pattern]
  }
  place_row $south M5 0 1.0 0.144
}

# EAST EDGE
set east [ports spill_outer_*]
place_column $east M4 $die_width [expr { $die_height / 2 - 10.0 }] [expr { $die_height / 2 + 10.0 }]

# NORTH EDGE
# Read pins sit above the staging SRAM's pin side, write pins above the queue SRAM's.
proc sram_edge { pattern side } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      return [expr { [[$inst getBBox] $side] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
    }
  }
}
set north_step 0.192
place_row [lreverse [ports rf_rd_*]] M5 $die_height [expr { [sram_edge $::env(STAGING_SRAM) xMin] - 1.0 }] -$north_step
place_row [ports rf_wr_*] M5 $die_height [expr { [sram_edge $::env(QUEUE_SRAM) xMax] + 1.0 }] $north_step

# SOUTH EDGE
place_row [ports clk] M5 0 [expr { $die_width / 2 }] 0.048
