# Each plain flop is replaced by its scan twin with the same drive and clock edge. Scan inputs are
# tied to the flop's own D until scan_stitch.tcl links the chains by location after global placement.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 801 "No net scan_en to drive the scan enables."
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix] } {
    if { [string match DFF* $master_name] || [string match DHL* $master_name] || [string match DLL* $master_name] } {
      utl::error FLW 802 "[$inst getName] ($master_name) has no scan twin."
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_${suffix}]
  if { $scan_master == "NULL" } {
    utl::error FLW 803 "No scan master for $master_name."
  }

  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    [$scan_flop findITerm $term] connect $net
  }
  [$scan_flop findITerm SI] connect [dict get $nets D]
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 804 "Swapped $swapped flops to scan flops."
