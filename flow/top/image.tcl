# Picture of the placed or routed top (IMAGE_STAGE place or route)
source flow/top/setup.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]
read_top_stage $level_dir/[dict get {place 7_place.odb route final.odb} $stage]

# supply straps hide the cells
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution 0.2 [file normalize runs/tau_top_$stage.png]
