# Partition ECO on the routed database: slew, clock-slew, setup and hold repair, then a new route of the changed nets
source flow/setup.tcl
source flow/eco.tcl
read_stage $eco_source
set ::clock_tree_built 1
read_flow_constraints

# Scan enable is held by case analysis in both sign-off modes, so its hold
# check from an ideal port arrival is no real path. Hold repair leaves it.
set_false_path -hold -from [get_ports scan_en]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$max_routing_layer

# Sign-off judges clock pins' slew at TT against 60 ps. The session loads SS and FF, so a clock net is repaired
# where its slowest sink at SS passes this bar. On the routed partition the SS-to-TT ratio of clock slews is 1.24
# at the median and up to 1.39, and at 70 ps two nets over 60 ps at TT (68.3 and 69.6 ps at SS) were missed.
set clock_slew_bar [eco_setting ECO_CLOCK_SLEW_SS_PS 65]

read_eco_parasitics [eco_setting ECO_SPEF "$level_dir/9_route.spef"]
eco_report "routed, extracted" $clock_slew_bar

set cells_before [inst_states]
set nets_before [net_states]
utl::info FLW 115 "[routed_net_count] signal nets with wires before the ECO"

# The global route stage's capacity settings, for the nets routed again
remove_fillers
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3-$max_routing_layer 0.15
global_route -start_incremental

# 1. Slew, capacitance and fanout on signal nets, with a margin against the extracted figures, unless
# ECO_SLEW_REPAIR is 0. repair_design sizes its new nets by wire-load figures (EST-0027), which made a second
# round's split scan-enable nets slower once routed: 23 pins over at SS where the first round had left none.
if {[eco_setting ECO_SLEW_REPAIR 1]} {
  set slew_margin [eco_setting ECO_SLEW_MARGIN 10]
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
}

# 2. Clock nets over the bar, unless ECO_CLOCK_REPAIR is 0
if {[eco_setting ECO_CLOCK_REPAIR 1]} {
  upsize_clock_drivers $clock_slew_bar
}

# 3. Setup, on the extracted parasitics, unless ECO_SETUP_REPAIR is 0. With the adders' operand registers the
# routed partition misses on one endpoint (-7.4 ps at SS, an operand register to a bank's result register),
# where the global route's repair had left -8.4 ps; before them, ten passes on the global-route database had
# swapped 337 cells to SLVT for about 1 ps of a -76 ps miss over 361 endpoints.
# The repair estimates the nets that it changes, so it keeps a margin of ECO_SETUP_MARGIN ps (5): one round
# reached +0.06 ps by its own estimate and read -3.9 ps after the new route's extraction.
if {[eco_setting ECO_SETUP_REPAIR 1]} {
  repair_timing -setup -setup_margin [eco_setting ECO_SETUP_MARGIN 5] -skip_last_gasp -repair_tns 100 -max_passes 10 \
    -verbose
}

# 4. Hold. Hold inside a block reads 4 to 6 ps worse in flat timing than alone, hence the margin. A margin of
# 10 ps put 76 of 116 new cells into the pin strip along the east edge (x over 72 um), where 865 pins and rows
# filled to 79 and 88% leave the router no room, and its first iteration met 9,927 markers, nine in ten there.
set hold_margin [eco_setting ECO_HOLD_MARGIN 6]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 5 -verbose

place_changed_cells $cells_before
unroute_changed_nets $cells_before $nets_before $level_dir/${eco_tag}_nets.txt

global_route -end_incremental -congestion_report_file $level_dir/${eco_tag}_congestion.rpt

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

route_eco $level_dir/${eco_tag}_drc.rpt
report_wire_length -detailed_route -summary
utl::info FLW 116 "[routed_net_count] signal nets with wires after the ECO"

global_connect

# Extraction drops the router's patches, so the database and DEF are written first.
write_stage $eco_output
write_def [file rootname $eco_output].def.tmp
file rename -force [file rootname $eco_output].def.tmp [file rootname $eco_output].def

check_power_grid -net VDD
check_power_grid -net VSS

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/$eco_tag.spef
read_eco_parasitics $level_dir/$eco_tag.spef
eco_report "after the ECO, extracted" $clock_slew_bar
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 > $level_dir/${eco_tag}_worst_path.rpt
report_checks -path_delay min -scenes ff -fields {slew cap fanout} -digits 1 > $level_dir/${eco_tag}_worst_hold.rpt
