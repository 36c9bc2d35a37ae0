# Partition global routing on M1 to M5, and repair at global route
source flow/setup.tcl
read_stage $level_dir/8_cts.odb
set ::clock_tree_built 1
read_flow_constraints

# Scan enable is held by case analysis in both sign-off modes, so its hold
# check from an ideal port arrival is no real path. Hold repair leaves it.
set_false_path -hold -from [get_ports scan_en]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$max_routing_layer

# The tree builder gives the clock's root nets a non-default rule, which the
# global router drops where it is crowded (GRT-0273); incremental routing after
# repair then underflowed an edge's usage and stopped (GRT-0228, usage 65535).
# The rule is taken off every net before routing.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Global route
# M2 carries most of the pin access under the cells, so it keeps more spare
# capacity than the upper layers. With 0.25 on M3 to M5 the router ended on 15
# cells over by one track, all in the 6 um gaps between the macro rows; 0.15
# gives them the track.
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3-$max_routing_layer 0.15
global_route -congestion_iterations 50 -congestion_report_file $level_dir/9_congestion.rpt

estimate_parasitics -global_routing
report_wns -max
report_tns -max
report_wns -min
report_tns -min

# Repair with global-route parasitics. The slew and capacitance keep a 20%
# margin: the router's parasitics put a shared adder's bank select (80 loads
# behind one INVx8) under the 320 ps limit, and extraction after detailed
# routing read 354 ps on 37 of its pins.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/9_congestion_repair_design.rpt

# Setup repair covers every violating endpoint. Held to the worst path, as after the tree, it stopped at -41 ps
# on the FADD paths into the banks' result registers after 40 passes; with every endpoint it took the global
# route from -66.5 ps to +0.3 ps in 1,201 iterations, about ten minutes here.
# A setup margin of 10 ps keeps room for the hold buffers that follow (2.6 ps
# of setup at global route) and for extraction after detailed routing, which
# read -3.3 ps on the global route's -2.3 ps.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -skip_last_gasp -repair_tns 100 -max_passes 200 -verbose
# the kit's hold buffers, for hold repair alone (cts.tcl)
set hold_buffers [get_lib_cells */HB?xp67_ASAP7_75t_L]
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 25 -verbose
# scan inputs that hold repair leaves (cts.tcl)
set hold_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set misses {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] eq "SI" && [get_property $pin slack_min] < 0} {
    lappend misses [[sta::sta_to_db_inst [$pin instance]] findITerm SI]
  }
}
foreach iterm $misses {
  set name [string map {. _ [ _ ] _ $ _ \\ {}} [[$iterm getInst] getName]]
  set buffer [odb::dbInst_create [ord::get_db_block] $hold_master scan_hold_$name]
  set net [odb::dbNet_create [ord::get_db_block] scan_hold_net_$name]
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[lrange [$iterm getAvgXY] 1 2]
  $buffer setPlacementStatus PLACED
}
utl::info FLW 69 "[llength $misses] scan inputs given a hold buffer of their own"
set_dont_use $hold_buffers
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/9_congestion_repair_timing.rpt

estimate_parasitics -global_routing
report_design_area
report_wns -max
report_tns -max
report_wns -min
report_tns -min
foreach corner $corners {
  puts "global route, $corner setup"
  report_checks -path_delay max -scenes $corner -format slack_only
  puts "global route, $corner hold"
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_wire_length -global_route -summary

write_stage $level_dir/9_global_route.odb
