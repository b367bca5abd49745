# Routed picture: QT_QPA_PLATFORM=offscreen openroad -gui flow/route_picture.tcl
source flow/settings.tcl
read_db $out_dir/eco/patched.odb
set box [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area [list 0 0 [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]] -width 1600 $out_dir/eco/route.png
