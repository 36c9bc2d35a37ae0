# Detailed route of the top ECO's changed nets, extraction and reports: the end of flow/top/eco.tcl, and the
# stage of its own (flow/top/eco_route.tcl) that routes a repaired database written with ECO_ROUTE = 0
# ECO_UNROUTE = wires: every signal wire is taken off here, after the incremental global route, so that the
# detailed route is made whole from the kept global routes (the unchanged nets' from the route stage, the changed
# nets' from the ECO), as in the route stage. On the routed top of commit 14fbee2, a route that kept the
# unchanged nets' wires was at 40% of its first iteration after 18 minutes, at 29 GB, and had stopped on a scan
# flop's SE pin without access point (DRT-1231), a net that it had not changed.
if {[eco_setting ECO_UNROUTE changed] eq "wires"} {
  set wires 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wires
    }
  }
  utl::info FLW 123 "every signal wire taken off for the detailed route: $wires wires"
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
report_checks -path_delay max -scenes ss -to [all_outputs] -group_path_count 5 -format end
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 > $level_dir/${eco_tag}_worst_path.rpt
report_checks -path_delay min -scenes ff -fields {slew cap fanout} -digits 1 > $level_dir/${eco_tag}_worst_hold.rpt
