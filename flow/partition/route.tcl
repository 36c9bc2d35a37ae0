# Partition routing on M1 to M5, fill and the routed database (9_route), which the ECO reads
source flow/setup.tcl
read_stage $level_dir/9_global_route.odb
set ::clock_tree_built 1
read_flow_constraints

# Scan enable is held by case analysis in both sign-off modes, so its hold
# check from an ideal port arrival is no real path. Hold repair leaves it.
set_false_path -hold -from [get_ports scan_en]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$max_routing_layer

# Filler cells
# Every row is filled before detailed routing, so the router sees the fillers'
# rails and no cell is added next to a finished wire.
check_placement -verbose
# Fillers of both flavours: the placer wants fillers of each implant (DPL-0050 for SLVT without them).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# Detailed route
# The router stops after DROUTE_END_ITER optimization iterations where it is given (make's
# PARTITION_DROUTE_END_ITER, counted from zero): a clean build's route reached 8 markers by its 20th
# iteration and 3 by about its 50th, after more than six hours. What a bounded run leaves is in the
# DRC report and in sign-off's routing check.
set route_args {}
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
  lappend route_args -droute_end_iter $::env(DROUTE_END_ITER)
}
detailed_route {*}$route_args \
  -output_drc $level_dir/9_route_drc.rpt -drc_report_iter_step 5 -verbose 1
report_wire_length -detailed_route -summary

global_connect

# Extraction drops the router's patches, so the database and DEF are written
# first, ahead of the checks below.
write_stage $level_dir/9_route.odb
write_def $level_dir/9_route.def.tmp
file rename -force $level_dir/9_route.def.tmp $level_dir/9_route.def

check_power_grid -net VDD
check_power_grid -net VSS
# ASAP7 has no antenna rules, so the check finds nothing to repair.
check_antennas -report_file $level_dir/9_antennas.rpt

# Timing with extracted parasitics, each corner reading the SPEF on its own
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/9_route.spef
foreach corner $corners {
  read_spef -corner $corner $level_dir/9_route.spef
}
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 \
  > $level_dir/9_route_worst_path.rpt
report_checks -path_delay min -scenes ff -fields {slew cap fanout} -digits 1 \
  > $level_dir/9_route_worst_hold.rpt
report_clock_skew -setup
report_clock_skew -hold
report_wns -max
report_tns -max
report_wns -min
report_tns -min
foreach corner $corners {
  puts "extracted, $corner setup"
  report_checks -path_delay max -scenes $corner -format slack_only
  puts "extracted, $corner hold"
  report_checks -path_delay min -scenes $corner -format slack_only
}
