# A three by three grid over the core, one lane group at the centre of each ninth. The north
# middle site falls between the SRAMs and moves to the nearest row beside them.
set ::spare_window {lane 4.5}

proc spare_sites { } {
  set block [ord::get_db_block]
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set core [$block getCoreArea]
  set sites {}
  foreach row {1 3 5} {
    foreach column {1 3 5} {
      set x [expr { ([$core xMin] + [$core dx] * $column / 6.0) / $dbu }]
      set y [expr { ([$core yMin] + [$core dy] * $row / 6.0) / $dbu }]
      lappend sites [list lane 0 $x $y]
    }
  }
  return $sites
}
