# CLOCK WIRE CAPACITANCE
# The clock nets keep twice the layers' spacing (global_route.tcl), which the estimates from global
# routes do not model. On route_wide_3 the extracted clock wires carried 0.83 of their estimated
# capacitance (median of 152 nets), and the H-tree's three arms, about 300 um each on M6 and M7,
# 0.72. The estimates put the lanes' taps 40 ps at FF and 48 ps at SS later than routing did, and
# the top's own registers 9 and 20 ps later, so that repair padded the lanes' register-file inputs
# for 38 ps of hold at FF that routing did not ask for (route_wide_4).
# With CLOCK_CAP_SCALE set, each estimate from global routes is followed by a SPEF of the clock nets
# alone, their wire capacitance scaled by CLOCK_CAP_SCALE, or by CLOCK_ARM_CAP_SCALE for a clock
# net whose pins span more than CLOCK_ARM_UM um (scripts/clock_spef.py), which the timer reads over
# the estimates. Resistance and the signal nets keep their estimates.
if { [env_var_exists_and_non_empty CLOCK_CAP_SCALE] && [info commands ::estimate_parasitics_unscaled] == "" } {
  rename ::estimate_parasitics ::estimate_parasitics_unscaled
  proc ::estimate_parasitics { args } {
    if { [lsearch -exact $args -global_routing] < 0 } {
      return [uplevel 1 [list ::estimate_parasitics_unscaled {*}$args]]
    }
    if { [lsearch -exact $args -spef_file] >= 0 } {
      error "clock wire capacitance: estimate_parasitics -spef_file is taken by the scaling"
    }
    set stem $::env(OBJECTS_DIR)/clock_rc
    foreach old [glob -nocomplain ${stem}_*.spef] {
      file delete $old
    }
    uplevel 1 [list ::estimate_parasitics_unscaled {*}$args -spef_file $stem.spef]
    set block [ord::get_db_block]
    set arm_span [expr { $::env(CLOCK_ARM_UM) * [$block getDbUnitsPerMicron] }]
    set listing [open $stem.nets w]
    set arms 0
    set count 0
    foreach net [$block getNets] {
      if { [$net getSigType] != "CLOCK" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
        continue
      }
      set box [$net getTermBBox]
      if { [$box dx] + [$box dy] > $arm_span } {
        puts $listing "[$net getName] $::env(CLOCK_ARM_CAP_SCALE)"
        incr arms
      } else {
        puts $listing "[$net getName] $::env(CLOCK_CAP_SCALE)"
      }
      incr count
    }
    close $listing
    foreach scene [sta::scenes] {
      set name [$scene name]
      set estimated ${stem}_$name.spef
      if { ![file exists $estimated] } {
        error "clock wire capacitance: no estimate $estimated for scene $name"
      }
      exec python3 $::env(FLOW_DIR)/../scripts/clock_spef.py $estimated $stem.nets ${stem}_clock_$name.spef
      read_spef -corner $name ${stem}_clock_$name.spef
    }
    puts "Clock wire capacitance: $count clock nets scaled by $::env(CLOCK_CAP_SCALE), $arms of them over\
      $::env(CLOCK_ARM_UM) um by $::env(CLOCK_ARM_CAP_SCALE)"
  }
}
