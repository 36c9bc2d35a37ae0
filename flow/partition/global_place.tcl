# Partition global placement, timing driven
source flow/setup.tcl
read_stage $level_dir/4_pdn.odb
read_flow_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$max_routing_layer

# Synthesis buffers are removed, and the placer's repair buffers the nets again
# from placed positions. No clock tree exists yet.
remove_buffers

global_placement -timing_driven -routability_driven -density 0.65

estimate_parasitics -placement
report_wns -max
report_tns -max

write_stage $level_dir/5_global_place.odb
