set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set inputs $::env(FLAT_INPUTS)
set out $::env(FLAT_OUT)
set nets_dir $::env(XTALK_NETS)
set factor $::env(XTALK_FACTOR)
set scope $::env(XTALK_SCOPE)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
file mkdir $out

# UNIT AS THE FLAT TIMING READS IT
source flow/flat_procs.tcl
read_flat_unit $inputs $lanes
read_flat_parasitics $inputs $lanes
set limit $::env(FLAT_UNANNOTATED_LIMIT)
check_annotation $out/annotation.txt $limit
set extra {}
if { [info exists ::env(FLAT_EXTRA_SDC)] } {
  set extra $::env(FLAT_EXTRA_SDC)
}
read_flat_constraints $mode $extra

set summary [open $out/summary.txt w]
set paths [open $out/paths.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "scope $scope"
puts $summary "factor $factor"
puts $summary "inputs $inputs"
foreach clock [all_clocks] {
  puts $summary [format "clock %s %.1f ps" [get_name $clock] [get_property $clock period]]
}

# NETS OF THE BOUND
# Every flat net that is long or on a bus, from scripts/xtalk_nets.py. A flat net is found in the
# timer by the first of its parts, whose net is joined with the others across the lane pins.
set table [open [need_file $nets_dir/nets.txt]]
set pattern {^flat (\S+) length (\S+) long (yes|no) kind (data|clock) buses (\S+) coupling (\S+)}
append pattern { file_coupling (\S+) total (\S+) pins (\S+) parts (\S+)$}
set records {}
set line_number 0
while { [gets $table line] >= 0 } {
  incr line_number
  if { ![regexp $pattern $line -> name length long kind buses coupling file_coupling total pins parts] } {
    error "xtalk bound: unparsed line $line_number of $nets_dir/nets.txt"
  }
  lassign [split [lindex [split $parts ,] 0] :] owner part
  set net_name [expr { $owner == "vperm" ? $part : "$owner/$part" }]
  set net [get_nets -quiet $net_name]
  if { $net == {} } {
    error "xtalk bound: no net $net_name in the linked unit"
  }
  lappend records [dict create name $name net $net long $long kind $kind buses [split $buses ,] \
    coupling $coupling file_coupling $file_coupling total $total pins $pins]
}
close $table
if { $records == {} } {
  error "xtalk bound: no net in $nets_dir/nets.txt"
}
puts "Bound: [llength $records] flat nets listed"

# FIGURES OF A NET
# The stage of a net runs from its driver cell's input, the clock pin of a register, to its latest
# load (earliest at the fast corner, whose bound is on hold), so that couplings on the nets
# before it do not count here.
proc pin_time { pin side } {
  set times {}
  foreach edge {rise fall} {
    set time [get_property $pin arrival_${side}_$edge]
    if { $time != "" && $time != "INF" && $time != "-INF" && abs($time) < 1e6 } {
      lappend times $time
    }
  }
  if { $times == {} } {
    return {}
  }
  return [tcl::mathfunc::$side {*}$times]
}

proc extreme { side values } {
  set found [lsearch -all -inline -not $values {}]
  if { $found == {} } {
    return {}
  }
  return [tcl::mathfunc::$side {*}$found]
}

proc net_figures { net side } {
  set leaves [leaf_pins [lindex [get_pins -of_objects $net] 0]]
  set driver {}
  set loads {}
  foreach pin $leaves {
    if { [$pin is_driver] } {
      set driver $pin
    } elseif { [$pin is_load] } {
      lappend loads $pin
    }
  }
  set capacitance [get_property $net capacitance]
  if { $driver == {} || $loads == {} || [get_property $driver is_port] } {
    return [list $capacitance {} {}]
  }
  set cell [get_cells -of_objects $driver]
  set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"]
  if { $inputs == {} } {
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
  }
  set start [extreme $side [lmap pin $inputs { pin_time $pin $side }]]
  set end [extreme $side [lmap pin $loads { pin_time $pin $side }]]
  set slack [get_property $driver slack_$side]
  set stage [expr { $start == {} || $end == {} ? {} : $end - $start }]
  if { $slack == "" || $slack == "INF" || abs($slack) > 1e6 } {
    set slack {}
  }
  return [list $capacitance $stage $slack]
}

# The check of this corner: setup at SS, hold at FF
set side [expr { $corner == "slow" ? "max" : "min" }]
proc take_figures { label } {
  set figures {}
  foreach record $::records {
    lappend figures [net_figures [dict get $record net] $::side]
  }
  set ::figures($label) $figures
}

proc worst { label } {
  foreach {check kind} {max setup min hold} {
    set paths [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1]
    if { $paths == {} } {
      error "xtalk bound: no $kind path"
    }
    set path [lindex $paths 0]
    foreach candidate $paths {
      if { [get_property $candidate slack] < [get_property $path slack] } {
        set path $candidate
      }
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    puts $::summary [format "worst %-8s %-5s %9.1f ps  %s -> %s" $label $kind $slack $start $end]
    puts $::paths "PATH $label $kind"
    sta::with_output_to_variable text {
      report_checks -from $start -to $end -path_delay $check -format full_clock_expanded \
        -fields {slew cap} -digits 1
    }
    puts $::paths $text
  }
}

# Each bounded net's capacitance must have moved by the factor on its couplings as the file holds
# them, against the couplings as extracted, or the file was not read as meant.
proc check_moved { kind factor } {
  set checked 0
  foreach record $::records figures $::figures(nominal) {
    if { [dict get $record kind] != $kind || ($::scope == "long" && [dict get $record long] != "yes") } {
      continue
    }
    set expected [expr { [lindex $figures 0] + $factor * [dict get $record file_coupling]
                         - [dict get $record coupling] }]
    set found [get_property [dict get $record net] capacitance]
    if { abs($found - $expected) > 0.01 + 0.002 * abs($expected) } {
      error [format "xtalk bound: %s has %.4f fF, %.4f fF expected with its couplings times %s" \
        [dict get $record name] $found $expected $factor]
    }
    incr checked
  }
  if { $checked == 0 } {
    error "xtalk bound: no $kind net to check"
  }
  puts $::summary [format "moved %-5s %6d nets, couplings times %s" $kind $checked $factor]
}

# Both levels' files of one kind of net. The long nets' files are written for each lane instance,
# since whether a lane net is long depends on the top's wire at that instance; the whole
# extraction is one file for the four lanes.
proc read_bound { kind factor } {
  if { $::scope == "long" } {
    read_spef -coupling_reduction_factor $factor [need_file $::nets_dir/long_${kind}_vperm.spef]
    foreach lane $::lanes {
      read_spef -path $lane -coupling_reduction_factor $factor \
        [need_file $::nets_dir/long_${kind}_$lane.spef]
    }
  } else {
    read_spef -coupling_reduction_factor $factor [need_file $::nets_dir/all_${kind}_vperm.spef]
    foreach lane $::lanes {
      read_spef -path $lane -coupling_reduction_factor $factor \
        [need_file $::nets_dir/all_${kind}_vperm_lane.spef]
    }
  }
  check_annotation $::out/annotation_$kind.txt $::limit
}

# NOMINAL
take_figures nominal
worst nominal

# BOUND ON DATA NETS
# Each net's own figures are taken here, with the clock nets as extracted.
read_bound data $factor
check_moved data $factor
take_figures bound

# CLOCK NETS BOTH WAYS
# A factor on the clock nets moves the launching and the capturing clock together, so the bound is
# taken with the long clock nets at the data nets' factor and again at the other one, and the worse
# of the two counts. The sinks' arrivals are compared with the nominal ones.
set srams [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_64x64" *]
set sinks [concat [all_registers -clock_pins] [get_pins -quiet -of_objects $srams -filter "is_clock == 1"]]
set nominal_arrivals [lmap pin $sinks { pin_time $pin $side }]
set other [expr { $factor > 1 ? 0 : 2 }]
foreach {label clock_factor} [list same $factor other $other] {
  read_bound clock $clock_factor
  check_moved clock $clock_factor
  worst clock_$label
  set shifts {}
  foreach pin $sinks nominal $nominal_arrivals {
    set time [pin_time $pin $side]
    if { $time != {} && $nominal != {} } {
      lappend shifts [expr { $time - $nominal }]
    }
  }
  puts $summary [format "sinks %-5s %6d clock pins, clock nets times %s, arrival moved %.1f to %.1f ps" \
    $label [llength $shifts] $clock_factor [extreme min $shifts] [extreme max $shifts]]
}

# NETS
# One line a listed net: bounded or not, the share of coupling in its capacitance as extracted, and
# its capacitance, stage delay and slack nominal and bounded.
proc shown { value } {
  return [expr { $value == {} ? "-" : [format %.2f $value] }]
}
set listing [open $out/nets.txt w]
foreach record $records nominal $figures(nominal) bound $figures(bound) {
  dict with record {
    set ratio [expr { $total > 0 ? $coupling / $total : 0.0 }]
    puts $listing [format "net %s long %s kind %s buses %s ratio %.3f cap %s %s stage %s %s slack %s %s pins %s" \
      $name $long $kind [join $buses ,] $ratio [shown [lindex $nominal 0]] [shown [lindex $bound 0]] \
      [shown [lindex $nominal 1]] [shown [lindex $bound 1]] [shown [lindex $nominal 2]] [shown [lindex $bound 2]] $pins]
  }
}
close $listing
puts $summary "end"
close $summary
close $paths
