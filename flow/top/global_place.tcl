# tau_top global placement around the fixed partitions and queue macros
source flow/top/setup.tcl

read_top_stage $level_dir/4_pdn.odb
read_constraints func

# The floorplan fills the top's rows about half with the scan netlist. A target density of 0.62 spreads
# the cells evenly and leaves room for repair.
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

write_stage $level_dir/5_global_place.odb
