# The spare flops are dont_touch but while the chains are stitched and the clock tree is built,
# which cannot connect a dont_touch flop.
proc hold_spare_flops { value } {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match spare_g* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]] } {
      $inst setDoNotTouch $value
      incr count
    }
  }
  utl::info FLW 867 "[expr { $value ? "Held" : "Freed" }] $count spare flops."
}
