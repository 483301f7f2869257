# Trial edit of the top: a spare buffer takes over the far loads of a long net.
#
# The function is kept: the loads see the same value, one buffer later. The spare is a BUFx4 of a
# spare group, the net is chosen by rule from the routed database, and only pins of placed cells
# change their nets (flow/eco.tcl checks that no cell is added, removed or moved).
#
# RULE
# Of the signal nets with a cell driver and at least six cell loads, none of them a clock, scan
# enable or macro pin, and no port on the net, take the longest (half perimeter of its pins) that
# has at least three loads within 15 um of a spare BUFx4's input and 30 um or more from the net's
# driver, each with at least 60 ps of setup slack at the flow's corner, estimated from placement.
# Nets of hold buffers, tie cells and spares are left out. Ties break by the count of such loads
# and then by name, so the choice repeats.
# The spare's input joins the net, and up to four of those loads, the nearest to it, move to a
# new net that the spare drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set near [expr { 15 * $dbu }]
set far [expr { 30 * $dbu }]
set min_slack 60.0
set most_moves 4

proc trial_center { iterm } {
  set box [$iterm getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc trial_distance { first second } {
  lassign $first x1 y1
  lassign $second x2 y2
  expr { abs($x1 - $x2) + abs($y1 - $y2) }
}

# The flow's estimate of parasitics from placement serves for the slack bound.
estimate_parasitics -placement

# SPARE BUFFERS
set spares {}
foreach inst [$block getInsts] {
  if { [string match spare_g* [$inst getName]] && [[$inst getMaster] getName] == "BUFx4_ASAP7_75t_R" } {
    lappend spares [list [$inst getName] [trial_center [$inst findITerm A]]]
  }
}
if { [llength $spares] == 0 } {
  error "eco trial: no spare BUFx4 in the top"
}
puts "eco trial: [llength $spares] spare BUFx4 cells"

# CANDIDATE NETS
set best {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] != "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]] > 0
       || [string match spare_g* $name] } {
    continue
  }
  set driver NULL
  set loads {}
  set usable 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$iterm isOutputSignal] } {
      set driver $iterm
      continue
    }
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if { [$master isBlock] || [$iterm isClocked] || [[$iterm getMTerm] getSigType] == "CLOCK"
         || $pin in {SE CLK} || [string match spare_g* [$inst getName]] } {
      set usable 0
      break
    }
    lappend loads $iterm
  }
  if { !$usable || $driver == "NULL" || [llength $loads] < 6 } {
    continue
  }
  set driver_inst [$driver getInst]
  if { [string match hold* [$driver_inst getName]] || [string match spare_g* [$driver_inst getName]]
       || [string match TIE* [[$driver_inst getMaster] getName]] } {
    continue
  }
  set source [trial_center $driver]
  set xs {}
  set ys {}
  foreach iterm [concat [list $driver] $loads] {
    lassign [trial_center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set length [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  foreach spare $spares {
    lassign $spare spare_name spare_pin
    set nearby {}
    foreach iterm $loads {
      set place [trial_center $iterm]
      set gap [trial_distance $place $spare_pin]
      if { $gap <= $near && [trial_distance $place $source] >= $far } {
        lappend nearby [list $iterm $gap]
      }
    }
    if { [llength $nearby] < 3 } {
      continue
    }
    set slack_ok 1
    foreach pair $nearby {
      set iterm [lindex $pair 0]
      set slack [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max]
      if { $slack == "INF" || $slack < $min_slack } {
        set slack_ok 0
        break
      }
    }
    if { !$slack_ok } {
      continue
    }
    set score [list $length [llength $nearby]]
    if { $best == {} || [lindex $score 0] > [lindex $best 0 0]
         || ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] > [lindex $best 0 1])
         || ($score == [lindex $best 0] && $name < [lindex $best 1]) } {
      set best [list $score $name $spare_name $nearby]
    }
  }
}
if { $best == {} } {
  error "eco trial: no net meets the rule"
}
lassign $best score net_name spare_name nearby
puts [format "eco trial: net %s (%.1f um half perimeter, %d loads near) onto spare %s" $net_name \
  [expr { [lindex $score 0] / double($dbu) }] [lindex $score 1] $spare_name]

# EDITS
set moved [lrange [lsort -integer -index 1 $nearby] 0 [expr { $most_moves - 1 }]]
eco_free_spare $spare_name
eco_disconnect $spare_name A
eco_connect $spare_name A $net_name
set branch [eco_create_net eco_trial_branch]
eco_connect $spare_name Y $branch
foreach pair $moved {
  set iterm [lindex $pair 0]
  set inst_name [[$iterm getInst] getName]
  set pin_name [[$iterm getMTerm] getName]
  eco_disconnect $inst_name $pin_name
  eco_connect $inst_name $pin_name $branch
}
