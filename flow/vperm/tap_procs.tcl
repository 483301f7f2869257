proc lane_instances { } {
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == "vperm_lane" } {
      dict set lanes [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $lanes]] {
    lappend sorted [dict get $lanes $name]
  }
  return $sorted
}

# Mean of the lane view's shortest and longest clock tree path, rising, at the given slew
proc lane_insertion { corner slew } {
  set library [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) *vperm_lane_*.lib]
  set channel [open $library]
  set text [read $channel]
  close $channel
  regexp {lu_table_template\(template_2\)[^\}]*index_1\("([^"]*)"\)} $text -> index
  set index [split $index ,]
  set pin [string range $text [string first {pin("clk")} $text] end]
  set total 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    regexp "timing_type : $kind;\[^\}\]*cell_rise\\(template_2\\) \{\\s*values\\(\"(\[^\"\]*)\"\\)" $pin -> values
    set values [split $values ,]
    set last [expr { [llength $index] - 2 }]
    set step 0
    while { $step < $last && $slew > [lindex $index [expr { $step + 1 }]] } {
      incr step
    }
    set x0 [lindex $index $step]
    set x1 [lindex $index [expr { $step + 1 }]]
    set y0 [lindex $values $step]
    set y1 [lindex $values [expr { $step + 1 }]]
    set total [expr { $total + $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0) }]
  }
  return [expr { $total / 2 }]
}

# Late rising arrival at a lane's clk pin and at the lane's own sinks behind it
proc lane_tap { inst corner } {
  set pin [get_pins [$inst getName]/clk]
  set tap [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  return [list $tap [expr { $tap + [lane_insertion $corner $slew] }]]
}

# Branch that clocks a register pin: the H-tree buffer reached through buffers and inverters
# alone, or gated. With through_gates the walk goes on through clock gates to the branch above.
proc sink_branch { iterm { through_gates 0 } } {
  set net [$iterm getNet]
  while { [set driver [$net getFirstOutput]] != "NULL" } {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match clk_branch_* [$inst getName]] } {
      return [$inst getName]
    }
    if { ![string match BUF* $master] && ![string match *INV* $master] } {
      if { !$through_gates || ![string match ICG* $master] } {
        return gated
      }
    }
    set net [[clock_input $inst] getNet]
  }
  return port
}

# Register clock pins of clk on the given H-tree branch, gates included
proc branch_sinks { branch } {
  set sinks {}
  foreach pin [own_sinks clk] {
    if { [sink_branch [sta::sta_to_db_pin $pin] 1] == $branch } {
      lappend sinks $pin
    }
  }
  return $sinks
}

# A clock gate launches into the lanes if most of its registers drive a lane pin through buffers
# and inverters
proc gate_feeds_lanes { gate } {
  set registers 0
  set feeding 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr registers
    set nets {}
    foreach output [[$iterm getInst] getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend nets [$output getNet]
      }
    }
    for { set depth 0 } { $depth < 3 && $nets != "" } { incr depth } {
      set next {}
      foreach net $nets {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if { [$master getName] == "vperm_lane" } {
            incr feeding
            set next {}
            set depth 3
            break
          }
          if { [$load isInputSignal] && [regexp {^(BUF|INV)} [$master getName]] } {
            lappend next [[[$load getInst] findITerm Y] getNet]
          }
        }
        if { $depth == 3 } {
          break
        }
      }
      set nets $next
    }
  }
  return [expr { $registers > 0 && 2 * $feeding > $registers }]
}

# Late rising arrivals at register clock pins at one corner. Pin properties give the latest over
# all corners, so each is read from the capture clock of the worst hold path into its register.
proc corner_arrivals { pins corner } {
  set data_pins {}
  foreach pin $pins {
    set inst [get_full_name [get_cells -of_objects $pin]]
    lappend data_pins {*}[get_pins -quiet $inst/* -filter "direction == input && is_clock == 0"]
  }
  set arrival {}
  foreach path_end [find_timing_paths -path_delay min -scene $corner -to $data_pins \
                      -group_path_count [llength $data_pins] -endpoint_path_count 1] {
    set capture [$path_end target_clk_path]
    if { $capture != "NULL" } {
      dict set arrival [get_full_name [$capture pin]] [expr { [$capture arrival] * 1e12 }]
    }
  }
  set arrivals {}
  foreach pin $pins {
    if { [dict exists $arrival [get_full_name $pin]] } {
      lappend arrivals [dict get $arrival [get_full_name $pin]]
    }
  }
  if { 2 * [llength $arrivals] < [llength $pins] } {
    error "clock balance: [llength $arrivals] of [llength $pins] sinks timed at $corner"
  }
  return $arrivals
}

# Late rising arrival at a lane's own sinks at one corner, as lane_tap gives it at the slow one
proc lane_sinks_at { inst corner } {
  set pin [get_pins [$inst getName]/clk]
  set inputs [get_pins [$inst getName]/* -filter "direction == input && is_clock == 0"]
  set path_end [lindex [find_timing_paths -path_delay min -scene $corner -to $inputs -group_path_count 1] 0]
  if { $path_end == "" || [$path_end target_clk_path] == "NULL" } {
    error "clock balance: no hold path into [$inst getName] at $corner"
  }
  set tap [expr { [[$path_end target_clk_path] arrival] * 1e12 }]
  set vertex [lindex [$pin vertices] 0]
  set slew [$vertex slew_scenes_string rise [list [sta::find_scene $corner]] max 0 3]
  return [expr { $tap + [lane_insertion $corner $slew] }]
}

# The top's own register clock pins of a clock on the given branches, SRAMs, lanes and gates aside
proc own_sinks { clock { branch * } } {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] || [string match ICG* [$master getName]] } {
      continue
    }
    if { $branch == "*" || [string match $branch [sink_branch $iterm]] } {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc late_arrivals { pins } {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival != "" } {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc write_tap_report { file corner } {
  set report [open $file w]
  puts $report [format "%-24s %10s %10s %10s" point tap_ps sinks_ps insertion_ps]
  foreach inst [lane_instances] {
    lassign [lane_tap $inst $corner] tap sinks
    puts $report [format "%-24s %10.1f %10.1f %10.1f" [$inst getName]/clk $tap $sinks [expr { $sinks - $tap }]]
  }
  foreach group {{clk *} {clk clk_branch_own} {clk gated} {axi_clk *}} {
    lassign $group clock branch
    set arrivals [late_arrivals [own_sinks $clock $branch]]
    puts $report [format "%-24s %10s %10.1f %10s  min %.1f max %.1f over %d sinks" "own $clock $branch" - \
      [mean $arrivals] - [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  }
  close $report
}
