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
report_checks -path_delay max -scenes ss -to [all_outputs] -group_path_count 5 -format end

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

# 1. Slew, capacitance and fanout on signal nets, unless ECO_SLEW_REPAIR is 0
if {[eco_setting ECO_SLEW_REPAIR 1]} {
  set slew_margin [eco_setting ECO_SLEW_MARGIN 10]
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin -max_wire_length 200
}

# 2. Clock nets over the bar, unless ECO_CLOCK_REPAIR is 0
if {[eco_setting ECO_CLOCK_REPAIR 1]} {
  upsize_clock_drivers $clock_slew_bar
}

# 3. Setup, on the routed parasitics: the first top run on the closure flow missed by 229 ps at SS, the worst
# paths through drivers that the placement-based repair had sized for far shorter wires (a BUFx2 on 84 fF with
# 0.99 ns of slew at a partition pin, an AND2x2 on 45 fF at 0.45 ns into a clock gate's enable). Repair at
# global route, with the router's parasitics, was still in its first pass of repair_design after 27 minutes.
if {[eco_setting ECO_SETUP_REPAIR 1]} {
  repair_timing -setup -setup_margin [eco_setting ECO_SETUP_MARGIN 0] -skip_last_gasp -repair_tns 100 -max_passes 10 -verbose
}

# 4. Hold, only where ECO_HOLD_MARGIN is given. On the clean build's routed top, whose misses came from clock
# skew, repair at a 6 ps margin reached the 5% buffer bound (RSZ-0060) after 3,262 buffers with the worst
# endpoint still at -174.1 ps; the top's clock tree has been built as a structure since.
set hold_margin [eco_setting ECO_HOLD_MARGIN ""]
# ECO_PORT_HOLD_MARGIN (ps) moves the minimum input delay of the core clock's input ports that much earlier for
# the hold repair, on the same reference register, and puts it back after. The SDC takes the ports' reference
# register nearest the mean clock arrival that the session has when it reads the SDC. Sign-off reads the SPEF
# first, a corner a session; this session reads the SDC first, with three corners, and takes another register.
# On the routed top of commit 14fbee2 it read hold from ft_in into the feedthrough 7.9, 7.0 and 5.1 ps better
# than sign-off at SS, TT and FF (-3.5, -1.1 and -0.9 ps against -11.4, -8.1 and -6.0 ps); a session that read
# the SPEF first at SS took sign-off's register (cmd_row[43]) and read sign-off's -11.41 ps
# (runs/top_hold_eco.rst). A hold margin as large for every endpoint put 762 buffers on 690 endpoints, scan paths
# among them, where sign-off and this session agree.
set port_hold_margin [eco_setting ECO_PORT_HOLD_MARGIN ""]
if {$port_hold_margin ne ""} {
  set core_inputs [get_ports -filter "direction == input" {req_* ret_* tile_* ft_in*}]
  # the reference register that the constraints took (sign-off's SDC helper records it)
  set chosen [array names ::clock_arrival::chosen core_clk,*]
  if {[llength $chosen] != 1} {
    utl::error FLW 122 "expected one reference register for core_clk's ports, found [llength $chosen]"
  }
  set core_reference [list -clock core_clk -reference_pin $::clock_arrival::chosen([lindex $chosen 0])]
  set_input_delay {*}$core_reference -min [expr {-$port_hold_margin}] $core_inputs
  utl::info FLW 121 "hold repair reads [llength $core_inputs] core clock input ports $port_hold_margin ps earlier\
    (reference [string range [lindex $chosen 0] 9 end])"
}
if {$hold_margin ne ""} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 5 -verbose
}
if {$port_hold_margin ne ""} {
  set_input_delay {*}$core_reference -min 0 $core_inputs
}

# The changed nets have no extracted parasitics here, so this reads them without wire.
eco_report "repaired, changed nets without parasitics" $clock_slew_bar
report_checks -path_delay max -scenes ss -to [all_outputs] -group_path_count 5 -format end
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
# made on the old route's parasitics, no longer fitted them (runs/top_eco.rst). ECO_UNROUTE = wires keeps the
# incremental global route and takes every wire off before the detailed route (flow/top/eco_finish.tcl).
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

# ECO_ROUTE = 0 stops here: the top's detailed route needs about 30 GB and an hour. The database then holds the
# changed nets' global routes, and flow/top/eco_route.tcl routes them in a stage of its own.
if {![eco_setting ECO_ROUTE 1]} {
  write_stage $eco_output
  exit
}

source flow/top/eco_finish.tcl
