# tau_top global routing on M2 to M7 (M1 to M5 blocked over the partitions), and repair at global route
source flow/top/setup.tcl
source flow/top/legalize.tcl
read_top_stage $level_dir/8_cts.odb
set ::clock_tree_built 1
read_top_flow_constraints

# The tree builder gives the clock's root nets a non-default rule, which the
# global router drops where it is crowded (GRT-0273); incremental routing after
# repair then underflowed an edge's usage and stopped (GRT-0228, usage 65535).
# The rule is taken off every net before routing.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Legalization of the repair's new and resized cells. Placement and the clock-tree stage keep a site of
# padding beside each cell. With that padding at global route, in a spine at 80% utilization, setup at SS went
# from -145.1 to -299.2 ps over hold repair and its legalization; without it the same step kept -151.1 ps
# (runs/top_route_grid.rst). Over repair_design the step went from -270.1 to about -340 ps either way, and
# cells moved up to 90 um either way. Registers that repair did not resize stay where they are (setup.tcl).
proc legalize {} {
  set_placement_padding -global -left 0 -right 0
  legalize_around_registers -max_displacement {110 30}
}

# Global route
# M2 carries most of the pin access under the cells, so it keeps more spare capacity than the upper layers.
# A first run at 0.25 on M3 to M7 and 50 congestion iterations was still in maze routing after an hour; the
# upper layers now keep 0.15 as in the partition, and routing goes on with whatever overflow is left after 20
# iterations, which the congestion report and the log then give.
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3-M7 0.15
global_route -congestion_iterations 20 -allow_congestion -verbose \
  -congestion_report_file $level_dir/9_congestion.rpt

estimate_parasitics -global_routing
report_wns -max
report_tns -max
report_wns -min
report_tns -min

# Repair with global-route parasitics, where REPAIR is 1 (make's TOP_GRT_REPAIR, 1 by default). With overflow
# left, every repair re-routes its nets incrementally with congestion iterations: a run with 90 tracks over was
# still in repair_design 45 minutes after the route. The route now ends without overflow.
if {![info exists ::env(REPAIR)] || $::env(REPAIR) ne "1"} {
  utl::info FLW 95 "no repair at global route"
  estimate_parasitics -global_routing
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
  exit
}

# The scan enable tree is sized for shift and its buffers are kept from change; its nets stay open until the
# clock tree has cloned its gates onto them. Repair now leaves them as well: repair_design stopped on a net whose
# load is such a buffer (RSZ-3006).
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_enable_buffer_* [$inst getName]]} {
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}

# Wires over a partition stay unbuffered, as in placement.
record_registers
repair_design -max_wire_length 200
global_route -start_incremental
legalize
global_route -end_incremental -allow_congestion -congestion_report_file $level_dir/9_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -skip_last_gasp -repair_tns 0 -max_passes 40 -verbose
# hold repair may use the kit's LVT delay cells, as in the clock-tree stage
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 40 -verbose
set_dont_use $hold_cells
global_route -start_incremental
legalize
global_route -end_incremental -allow_congestion -congestion_report_file $level_dir/9_congestion_repair_timing.rpt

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
