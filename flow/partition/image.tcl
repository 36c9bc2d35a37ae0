# Picture of the placed or routed partition (IMAGE_STAGE place or route)
source flow/setup.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]
read_stage $level_dir/[dict get {place 7_place.odb route final.odb} $stage]

# supply straps and rails hide the cells
save_image -resolution 0.2 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} runs/bank_partition_$stage.png
