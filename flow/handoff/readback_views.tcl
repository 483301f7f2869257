set views $::env(HANDOFF_DIR)
source $::env(HANDOFF_PROCS)

# LIBRARIES
# The top is linked with the lane's and the SRAM's views, beside the unit's own LEF and Liberty.
set lefs [concat $::env(HANDOFF_LEF) $views/lane/vperm_lane.lef $views/vperm.lef]
foreach lef $lefs {
  read_lef $lef
}
fact lef_files [llength $lefs]
set libraries [concat $::env(HANDOFF_LIBERTY) $views/lane/vperm_lane_slow.lib]
foreach liberty $libraries {
  read_liberty $liberty
}
fact liberty_files [llength $libraries]

# NETLIST
read_verilog $views/netlist/vperm.v
link_design vperm

set block [ord::get_db_block]
set lanes [get_cells -quiet -filter "ref_name == vperm_lane" *]
fact lane_instances [llength $lanes]
set lane_views 0
foreach lane $lanes {
  set master [[$block findInst [get_full_name $lane]] getMaster]
  if { [$master getType] == "BLOCK" && [get_lib_cells -quiet */vperm_lane] != {} } {
    incr lane_views
  }
}
fact lane_views $lane_views
fact top_srams [llength [get_cells -quiet -filter "ref_name == fakeregfile_64x64" *]]

# PARASITICS
read_spef $views/spef/vperm.spef
annotation_facts

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
# A variant's own functional constraints (vperm_*_func.sdc) follow the unit's.
read_mode $views/sdc/vperm_func.sdc {*}[lsort [glob -nocomplain $views/sdc/vperm_*_func.sdc]]

# UNIT PINS
# Each port of the netlist must be a pin of the unit's LEF and of each corner's Liberty cell, in the
# same direction.
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
fact netlist_ports [dict size $ports]

proc compare { name pins } {
  set differing 0
  dict for {port direction} $::ports {
    if { ![dict exists $pins $port] || [dict get $pins $port] != $direction } {
      incr differing
    }
  }
  foreach pin [dict keys $pins] {
    if { ![dict exists $::ports $pin] } {
      incr differing
    }
  }
  fact ${name}_pins [dict size $pins]
  fact ${name}_differing $differing
}

set unit [[ord::get_db] findMaster vperm]
if { $unit != "NULL" } {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  fact lef_macro "[$unit getType] [expr { [$unit getWidth] / double($dbu) }] [expr { [$unit getHeight] / double($dbu) }]"
  set pins {}
  set supplies {}
  foreach mterm [$unit getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      lappend supplies "[$mterm getName]:[llength [$mterm getMPins]]"
    } else {
      dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  fact lef_supplies [lsort $supplies]
  compare lef $pins
}

foreach corner {slow typical fast} {
  read_liberty $views/vperm_$corner.lib
  set cell [get_lib_cells -quiet vperm_$corner/vperm]
  if { $cell == {} } {
    continue
  }
  set pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    dict set pins [get_name $pin] [get_property $pin direction]
  }
  compare liberty_$corner $pins
}

foreach corner {typical fast} {
  read_liberty $views/lane/vperm_lane_$corner.lib
  fact lane_liberty_$corner [llength [get_lib_cells -quiet vperm_lane_$corner/vperm_lane]]
}

fact done 1
close $facts
