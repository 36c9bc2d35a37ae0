# tau_top global routing on M2 to M7 (M1 to M5 blocked over the partitions), and repair at global route
source flow/top/setup.tcl
source flow/top/legalize.tcl
source flow/model_limits.tcl

# Settings of this stage (runs/top_route_layers.rst):
# - resistance-aware layer assignment for the most critical nets: ASAP7's M3 has three times the resistance of
#   M6 a micron, and the routed top's worst path took 271 ps in a 200 um wire, 83 um of it on M3;
# - setup repair over every failing endpoint, not the worst only;
# - repair_design's buffers that legalization leaves more than far_buffer_um outside the box of their net's
#   driver and loads are taken off again, and the route is then made again whole (0: kept).
set grt_layer_args {-resistance_aware -critical_nets_percentage 20}
set setup_repair_tns 100
set far_buffer_um 0
set partition_input_slew_ps {}
# With partition_input_slew_ps set, repair here reads copies of the partition's models with that slew limit on
# their inputs (flow/model_limits.tcl); the hand-off models stay as they are.
if {$partition_input_slew_ps ne ""} {
  file mkdir $level_dir/9_global_route_models
  foreach corner $corners {
    file copy -force $abstract_dir/${partition}_$corner.lib $level_dir/9_global_route_models/${partition}_$corner.lib
    add_input_max_transition $level_dir/9_global_route_models/${partition}_$corner.lib $partition_input_slew_ps
  }
  set abstract_dir $level_dir/9_global_route_models
}
read_top_stage $level_dir/8_cts.odb
# Layer RC fitted to a routed top's extraction in place of the platform's: with the platform's values this
# stage read -25.8 ps at SS where the route's extraction read -97.5 ps, with the fitted ones -72.3 ps on the
# same database (runs/top_layer_rc.rst).
source flow/top/layer_rc.tcl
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

# Distance in um of a cell's origin outside the box of the pins that its input and output nets connect.
proc outside_net_box {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      set box [[$other getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  if {![llength $xs]} { return 0 }
  lassign [$inst getLocation] x y
  set dx [expr {max(0, [tcl::mathfunc::min {*}$xs] - $x, $x - [tcl::mathfunc::max {*}$xs])}]
  set dy [expr {max(0, [tcl::mathfunc::min {*}$ys] - $y, $y - [tcl::mathfunc::max {*}$ys])}]
  return [expr {($dx + $dy) / 1000.0}]
}

# Buffers that repair added (not in cells_before) and that legalization left more than limit_um outside their
# nets' box are taken off again: in the spine's full rows legalization moved some 40 um and more, and their
# nets then ran out to them and back.
proc remove_far_buffers {cells_before limit_um} {
  set added 0
  set far {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $cells_before [$inst getName]]} continue
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    incr added
    if {[outside_net_box $inst] > $limit_um} {
      lappend far [$inst getName]
    }
  }
  utl::info FLW 144 "$added buffers added by repair, [llength $far] of them more than $limit_um um outside their nets' box"
  if {[llength $far]} {
    remove_buffers {*}$far
  }
}

# Global route
# M2 carries most of the pin access under the cells, so it keeps more spare capacity than the upper layers.
# A first run at 0.25 on M3 to M7 and 50 congestion iterations was still in maze routing after an hour; the
# upper layers now keep 0.15 as in the partition, and routing goes on with whatever overflow is left after 20
# iterations, which the congestion report and the log then give.
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3-M7 0.15
global_route -congestion_iterations 20 -allow_congestion -verbose {*}$grt_layer_args \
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
set cells_before_repair [dict create]
foreach inst [[ord::get_db_block] getInsts] { dict set cells_before_repair [$inst getName] 1 }
if {$far_buffer_um > 0} {
  repair_design -max_wire_length 200
  legalize
  remove_far_buffers $cells_before_repair $far_buffer_um
  global_route -congestion_iterations 20 -allow_congestion -verbose {*}$grt_layer_args \
    -congestion_report_file $level_dir/9_congestion_repair_design.rpt
} else {
  repair_design -max_wire_length 200
  global_route -start_incremental
  legalize
  global_route -end_incremental -allow_congestion -congestion_report_file $level_dir/9_congestion_repair_design.rpt
}

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -skip_last_gasp -repair_tns $setup_repair_tns -max_passes 40 -verbose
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
