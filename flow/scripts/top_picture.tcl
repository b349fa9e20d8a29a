# Picture of the final top: cells and every routing layer, over the whole die.
# QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/scripts/top_picture.tcl
# reads $build/6_final.odb and writes $build/reports/6_final_layout.png.
source flow/scripts/top_setup.tcl
read_db $build/6_final.odb
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
save_image -area $area -width 1600 $build/reports/6_final_layout.png
