gui::fit

# Cells and macros, without the supply grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true

# At most 1200 by 360 pixels, which keeps the file under 300 kB
set block [ord::get_db_block]
set width [expr { [[$block getBBox] getDX] / double([$block getDbUnitsPerMicron]) }]
set height [expr { [[$block getBBox] getDY] / double([$block getDbUnitsPerMicron]) }]
save_image -resolution [expr { max($width / 1200, $height / 360) }] $::env(REPORT_DIR)/placed.png
