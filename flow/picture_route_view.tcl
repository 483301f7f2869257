gui::fit

# Signal wiring on M4 and M5 and the macros, without cells, fill or the supply grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# 400 pixels square, which keeps the file under 300 kB
set block [ord::get_db_block]
set width [expr { [[$block getBBox] getDX] / double([$block getDbUnitsPerMicron]) }]
save_image -resolution [expr { $width / 400 }] $::env(REPORT_DIR)/routed.png
