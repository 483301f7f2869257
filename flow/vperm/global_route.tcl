source $::env(FLOW_DIR)/clock_rc.tcl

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

# CLOCK AND STATUS SPACING
# The clock nets and the status bus keep twice the layers' spacing. Under the crosstalk bound the
# status nets, with couplings of up to 86% of their load, took 45 ps of a stage from lane 1's
# stat_mask_valid to the planner (xtalk_bound_2).
create_ndr -name clock_spacing -spacing *2 -width *1
assign_ndr -ndr clock_spacing -all_clocks
create_ndr -name status_spacing -spacing *2 -width *1
set status_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] != "vperm_lane" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [string match stat_* [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL" } {
      lappend status_nets [[$iterm getNet] getName]
    }
  }
}
foreach net [lsort -unique $status_nets] {
  assign_ndr -ndr status_spacing -net $net
}
puts "Status spacing on [llength [lsort -unique $status_nets]] nets"

# RESET SPACING
# In the wide-pitch outline the reset runs about 264 um from the unit's pin to lane 3's outer edge,
# and under the crosstalk bound its nets took the path to lane 3's write logic 39 ps past its
# nominal delay. With RESET_SPACING set, the nets from rst_n through its buffers to the lanes'
# pins keep twice the spacing as well.
if { [env_var_exists_and_non_empty RESET_SPACING] } {
  set block [ord::get_db_block]
  set reset_nets {}
  set frontier [list [[$block findBTerm rst_n] getNet]]
  while { [llength $frontier] > 0 } {
    set following {}
    foreach net $frontier {
      lappend reset_nets [$net getName]
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [$master getName]] } {
          foreach output [[$iterm getInst] getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend following [$output getNet]
            }
          }
        }
      }
    }
    set frontier $following
  }
  foreach net [lsort -unique $reset_nets] {
    assign_ndr -ndr status_spacing -net $net
  }
  puts "Reset spacing on [llength [lsort -unique $reset_nets]] nets"
}
