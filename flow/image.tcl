read_db $::env(BUILD_DIR)/3_place.odb

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Pins/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit

# about 900 pixels across keeps the picture small
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 900.0}] $::env(BUILD_DIR)/reports/place.png
exit
