set facts [open $::env(HANDOFF_FACTS) w]

proc fact { key value } {
  puts $::facts "$key $value"
  flush $::facts
}

# Drivers without parasitics, split by whether their net has a load. A net that nothing reads
# (an unused output) has no routing and so no SPEF entry; one with a load must have one.
source [file join [file dirname [file normalize $::env(HANDOFF_PROCS)]] .. annotation_procs.tcl]

proc annotation_facts {} {
  sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if { ![regexp {Found (\d+) unannotated drivers} $text -> total]
       || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial] } {
    error "read-back: no annotation count"
  }
  fact unannotated $total
  fact unannotated_loaded [loaded_unannotated $text]
  fact partially_unannotated $partial
}

# Port delays count from the mean clock arrival of the built tree.
proc read_mode { sdc args } {
  set ::clock_tree_built 1
  foreach path [concat [list $sdc] $args] {
    read_sdc $path
  }
  set_propagated_clock [all_clocks]
  fact clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
  foreach {check kind} {max setup min hold} {
    sta::with_output_to_variable text { report_worst_slack -$check -digits 1 }
    if { [regexp {worst slack\s+\S+\s+(-?[0-9.]+)} $text -> slack] } {
      fact ${kind}_slack $slack
    }
  }
}
