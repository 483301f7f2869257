read_db $::env(COUPLING_DB)
set block [ord::get_db_block]

# PARASITICS WITH EVERY COUPLING
# The final report's extraction turns each coupling under the default threshold into a capacitance
# to ground: in release 1.4's lane that is 47% of the coupling capacitance, and at the top 15%.
# At threshold 0 every coupling is kept as one, and each net's total is unchanged.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -coupling_threshold 0
write_spef $::env(COUPLING_OUT)/6_final_cc.spef

# ROUTED LENGTHS
# One line a signal net: name, routed length in um, the level's ports on it and the pins of
# hardened blocks on it (instance, master, pin), so that a net crossing a lane's boundary can be
# joined with the lane's part of it.
set micron [$block getDbUnitsPerMicron]
set table [open $::env(COUPLING_OUT)/6_final_nets.txt w]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  set length [expr { $wire == "NULL" ? 0.0 : double([$wire getLength]) / $micron }]
  set ports [lmap bterm [$net getBTerms] { $bterm getName }]
  set blocks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$master getType] == "BLOCK" } {
      lappend blocks "[[$iterm getInst] getName]:[$master getName]:[[$iterm getMTerm] getName]"
    }
  }
  puts $table [format "net %s %s %.3f ports %s blocks %s" [$net getName] [$net getSigType] $length \
    [expr { $ports == {} ? "-" : [join $ports ,] }] [expr { $blocks == {} ? "-" : [join $blocks ,] }]]
}
close $table
