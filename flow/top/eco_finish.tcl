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
# The top's route: as route_eco (flow/eco.tcl), with up to ECO_ROUTE_ATTEMPTS attempts. The routed top's ECO
# of commit 14fbee2 with 63 hold buffers stopped twice on DRT-1231, each time on another scan flop's SE pin,
# before its third attempt ran through (runs/top_hold_eco.rst). The router keeps its markers from one attempt to
# the next: on the top of commit 14fbee2 with 38 hold cells, the third attempt began with the 235 markers of the
# two that had stopped and ended with the same 235, none of which the router's own check (drt::check_drc) found
# in the written database beside the markers that it also finds in the route stage's (runs/top_local_eco.rst).
proc route_top_eco {drc_report} {
  set args [list -output_drc $drc_report -drc_report_iter_step 5 -verbose 1]
  set end_iter [eco_setting DROUTE_END_ITER ""]
  if {$end_iter ne ""} {
    lappend args -droute_end_iter $end_iter
  }
  set attempts [eco_setting ECO_ROUTE_ATTEMPTS 6]
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    # The error's message is only its code (DRT-1231): the pins stand in the router's log, which is read back.
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
      lappend pins $pin
    }
    if {$attempt == $attempts || ![string match *DRT-1231* $message] && $pins eq {}} {
      error $message
    }
    set wires 0
    foreach pin $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires
      }
    }
    if {$wires == 0} {
      error $message
    }
    utl::warn FLW 147 "router stopped on [llength $pins] pins without access point (attempt $attempt):\
      $wires more wires taken off: [join $pins {, }]"
  }
}
route_top_eco $level_dir/${eco_tag}_drc.rpt

# Cells taken to SLVT (ECO_SWAPS, flow/top/eco_timing.tcl) after the detailed route. A change of Vt keeps the
# cell's layout, so the wires stay as they are; the router is not given the swapped cells, since on the routed
# top of commit 14fbee2, with 226 of them swapped before it, the first iteration of the ECO's route ended at
# 19,782 markers on M2 to M7, and 544 without them (runs/top_local_eco.rst).
if {[eco_setting ECO_SWAPS ""] ne ""} {
  set in [open [eco_setting ECO_SWAPS ""] r]
  set swapped 0
  set reasons [dict create]
  while {[gets $in line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign $line name reason
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
      utl::error FLW 141 "$name ($master) is not an LVT cell"
    }
    set state [list {*}[$inst getLocation] [$inst getOrient]]
    replace_cell $name $twin
    if {$state ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      utl::error FLW 151 "$name moved when it was taken to SLVT"
    }
    dict incr reasons $reason
    incr swapped
  }
  close $in
  utl::info FLW 142 "$swapped cells taken to SLVT after the route\
    ([join [lmap {reason count} $reasons {list $reason $count}] {, }])"
}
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
