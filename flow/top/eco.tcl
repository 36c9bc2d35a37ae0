# tau_top ECO on the routed database: slew, clock-slew, setup and hold repair, then a new route of the changed nets
source flow/top/setup.tcl
source flow/eco.tcl
read_top_stage $eco_source
set ::clock_tree_built 1
read_top_flow_constraints

# Clock slew at SS against sign-off's 60 ps at TT, as in the partition's ECO
set clock_slew_bar [eco_setting ECO_CLOCK_SLEW_SS_PS 65]

read_eco_parasitics [eco_setting ECO_SPEF "$level_dir/9_route.spef"]
eco_report "routed, extracted" $clock_slew_bar

set cells_before [inst_states]
set nets_before [net_states]
utl::info FLW 115 "[routed_net_count] signal nets with wires before the ECO"

# The global route stage's capacity settings, for the nets routed again. With ECO_UNROUTE = all (below) the
# route is made again whole, and no incremental route is kept.
set unroute [eco_setting ECO_UNROUTE changed]
remove_fillers
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3-M7 0.15
if {$unroute ne "all"} {
  global_route -start_incremental
}

# 1. Slew, capacitance and fanout on signal nets
set slew_margin [eco_setting ECO_SLEW_MARGIN 10]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -max_wire_length 200

# 2. Clock nets over the bar, unless ECO_CLOCK_REPAIR is 0
if {[eco_setting ECO_CLOCK_REPAIR 1]} {
  upsize_clock_drivers $clock_slew_bar
}

# 3. Setup, on the routed parasitics: the first top run on the closure flow missed by 229 ps at SS, the worst
# paths through drivers that the placement-based repair had sized for far shorter wires (a BUFx2 on 84 fF with
# 0.99 ns of slew at a partition pin, an AND2x2 on 45 fF at 0.45 ns into a clock gate's enable). Repair at
# global route, with the router's parasitics, was still in its first pass of repair_design after 27 minutes.
if {[eco_setting ECO_SETUP_REPAIR 1]} {
  repair_timing -setup -setup_margin 0 -skip_last_gasp -repair_tns 100 -max_passes 10 -verbose
}

# 4. Hold, only where ECO_HOLD_MARGIN is given. On the clean build's routed top, whose misses came from clock
# skew, repair at a 6 ps margin reached the 5% buffer bound (RSZ-0060) after 3,262 buffers with the worst
# endpoint still at -174.1 ps; the top's clock tree has been built as a structure since.
set hold_margin [eco_setting ECO_HOLD_MARGIN ""]
if {$hold_margin ne ""} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 5 -verbose
}

place_changed_cells $cells_before
unroute_changed_nets $cells_before $nets_before $level_dir/${eco_tag}_nets.txt

# With ECO_UNROUTE = all (make's TOP_ECO_UNROUTE) every signal wire is taken off, and global and detailed
# routing are made again whole, as in the route stages. Keeping the unchanged nets' wires, the build of commit
# 1a3e239's ECO stopped three times on a pin without access point (DRT-1231), each time on a scan flop's SE
# pin whose net had kept its wires and no cell of which had changed, and the first iteration's markers grew
# from retry to retry (7,949 and then 18,914 at 70 to 80% of it). With every wire taken off but the
# incremental global route kept, the detailed route ended at 0 markers, but the incremental route had ended
# with congestion (GRT-0115) and the changed nets detoured: the net from ret_data[195]'s QN took 519 um of
# wire where it had 125, at 1,050 ps of slew, and setup at SS went from -110.0 to -498.7 ps. Routed again
# whole, the top ended at -209.1 ps: the clock nets and the repaired nets took other wires, and the repair,
# made on the old route's parasitics, no longer fitted them (runs/top_eco.rst). So the top's ECO stays off.
if {$unroute eq "all"} {
  set wires 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wires
    }
  }
  utl::info FLW 118 "every signal net to be routed again: $wires more wires taken off"
}

if {$unroute eq "all"} {
  # as in the global route stage
  global_route -congestion_iterations 20 -allow_congestion -verbose \
    -congestion_report_file $level_dir/${eco_tag}_congestion.rpt
} else {
  # The top's global route ends with overflow at its edges and the partitions' pin edges. Without
  # -allow_congestion the router went on in maze routing for more than an hour on the ECO's 1,940 nets.
  global_route -end_incremental -allow_congestion -congestion_report_file $level_dir/${eco_tag}_congestion.rpt
}

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# ECO_ROUTE = 0 stops here: the top's detailed route needs about 30 GB and an hour.
if {![eco_setting ECO_ROUTE 1]} {
  write_stage $eco_output
  exit
}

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
