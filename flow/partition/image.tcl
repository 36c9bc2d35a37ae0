# Picture of the placed partition
source flow/setup.tcl
read_stage $level_dir/7_place.odb

# supply straps and rails hide the cells
save_image -resolution 0.2 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} runs/bank_partition_place.png
