# Rows in the north strip over each lane, for the buffers of the north ports.
#
# The row cutting around the lanes removes every row piece over a lane's width, also those above
# its halo, so the north pins would find no row within 70 um. This adds back each row that lies
# wholly between the lane's halo and the core's top edge, from the row piece west of the lane to
# the one east of it (four sites short of each), with its orientation and site, and puts taps in
# it every 20 um, offset by 10 um from one row to the next, and at both ends, as the tap cell
# script does elsewhere.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set tap_step [expr { 20 * $dbu }]

set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "vperm_lane" } {
    lappend lanes $inst
  }
}
if { [llength $lanes] != 4 } {
  utl::error FLW 851 "Found [llength $lanes] lanes, expected four."
}

# Row pieces by their lower edge
array set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend pieces([$box yMin]) $row
}

set added_rows 0
set added_taps 0
foreach lane $lanes {
  set lane_box [$lane getBBox]
  foreach y [lsort -integer [array names pieces]] {
    set first [lindex $pieces($y) 0]
    set site [$first getSite]
    set row_height [$site getHeight]
    if { $y < [$lane_box yMax] + $halo_y || $y + $row_height > [$core yMax] } {
      continue
    }
    # The pieces either side of the lane at this height
    set west ""
    set east ""
    foreach row $pieces($y) {
      set box [$row getBBox]
      if { [$box xMax] <= [$lane_box xMin] && ($west == "" || [$box xMax] > [[$west getBBox] xMax]) } {
        set west $row
      }
      if { [$box xMin] >= [$lane_box xMax] && ($east == "" || [$box xMin] < [[$east getBBox] xMin]) } {
        set east $row
      }
    }
    if { $west == "" || $east == "" } {
      utl::error FLW 852 "No row piece beside [$lane getName] at y [expr { $y / double($dbu) }] um."
    }
    # Four sites apart from the pieces either side, so that each row keeps rails of its own: where
    # the rails ran on into a neighbour's, that neighbour's rails lost their M1 to M2 vias
    # (route_unit_6).
    set site_width [$site getWidth]
    set left [expr { [[$west getBBox] xMax] + 4 * $site_width }]
    set right [expr { [[$east getBBox] xMin] - 4 * $site_width }]
    set sites [expr { ($right - $left) / $site_width }]
    set orient [$west getOrient]
    set name "STRIP_ROW_[$lane getName]_[expr { $y / $row_height }]"
    odb::dbRow_create $block $name $site $left $y $orient HORIZONTAL $sites $site_width
    incr added_rows

    # Taps: both ends, and every 20 um between, offset by half a step in alternate rows
    set offset [expr { ($y / $row_height) % 2 ? $tap_step / 2 : $tap_step }]
    set positions [list $left [expr { $left + ($sites * $site_width) - $tap_width }]]
    for { set x [expr { $left + $offset }] } { $x < $right - $tap_width - 2 * $site_width } { incr x $tap_step } {
      lappend positions [expr { $left + (($x - $left) / $site_width) * $site_width }]
    }
    set index 0
    foreach x $positions {
      set tap [odb::dbInst_create $block $tap_master "${name}_TAP_$index"]
      $tap setOrient $orient
      $tap setLocation $x $y
      $tap setPlacementStatus FIRM
      $tap setSourceType DIST
      incr index
      incr added_taps
    }
  }
}
utl::info FLW 853 "Added $added_rows rows and $added_taps taps in the north strip over the lanes."
