# The list marks the library cells of one session's timer and is not kept in the database, so
# each session that sizes or adds cells applies it again before it does. The stock floorplan
# step, and the detailed-placement step that runs place_repair.tcl, apply it nowhere else.
if { ![env_var_exists_and_non_empty DONT_USE_CELLS] } {
  error "dont-use list: DONT_USE_CELLS is not set"
}
set_dont_use $::env(DONT_USE_CELLS)
