source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set failures 0

# CONSTRAINTS
# Every endpoint is timed, every register has a clock, and every input has a delay. The check returns 1 when clean.
if { ![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks] } {
  puts "CHECK FAIL constraints: check_setup reports unconstrained or unclocked logic"
  incr failures
}

# Names in the constraints that match nothing show as warnings of the timer while the flow reads them.
set unmatched 0
foreach log [glob -nocomplain $::env(LOG_DIR)/*.log] {
  set channel [open $log]
  foreach line [split [read $channel] \n] {
    if { [regexp {WARNING STA-\d+.*(not found|matched no|no matching)} $line] } {
      puts "CHECK FAIL constraints: [file tail $log]: $line"
      incr unmatched
    }
  }
  close $channel
}
if { $unmatched > 0 } {
  incr failures
}

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set inside [expr { [$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax] }]
  if { ![$inst isPlaced] || !$inside || [$inst getOrient] ni {R0 MY} } {
    puts "CHECK FAIL macro: [$inst getName] at [$inst getOrient], placed [$inst isPlaced], inside the die $inside"
    incr failures
  }
}

set faults_file $::env(REPORT_DIR)/ci_placement.rpt
file delete $faults_file
check_placement -verbose -report_file_name $faults_file
if { [file exists $faults_file] && [file size $faults_file] > 0 } {
  puts "CHECK FAIL placement: see $faults_file"
  incr failures
}

# SUPPLIES
# Every supply pin of every instance, macros included, is on a supply net.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || ![$net isSpecial] } {
      if { $open_supplies < 10 } {
        puts "CHECK FAIL supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
      incr open_supplies
    }
  }
}
if { $open_supplies > 0 } {
  incr failures
}

puts "placed-design checks: $failures failed"
if { $failures > 0 } {
  exit 1
}
