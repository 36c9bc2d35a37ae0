# Per-net wire resistance and capacitance of the top, and each net's global-route length on every layer, for
# the layer RC fit (flow/top/fit_layer_rc.py). RC_SOURCE=estimate reads the global-routed database
# (RC_ODB) and writes the global route's layer lengths with the estimate's capacitance; RC_SOURCE=extraction
# reads the routed database (RC_ODB) and its extracted parasitics (RC_SPEF) and writes their resistance and
# capacitance. The two files are joined by net name.
source flow/top/setup.tcl
set source $::env(RC_SOURCE)
if {$source ni {estimate extraction}} {
  utl::error FLW 160 "RC_SOURCE is estimate or extraction, not $source"
}
read_top_stage $::env(RC_ODB)
set ::clock_tree_built 1
read_top_flow_constraints
if {$source eq "estimate"} {
  estimate_parasitics -global_routing
} else {
  read_spef $::env(RC_SPEF)
}

set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
  lappend layers [$layer getName] [expr {[$layer getRoutingLevel] != 0}]
}
set out [open $::env(RC_CSV).tmp w]
puts -nonewline $out "net,type,resistance_ohm,capacitance_f"
foreach {name routing} $layers {
  puts -nonewline $out ",$name"
}
puts $out ""
set count 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  set type [$db_net getSigType]
  if {$type ne "CLOCK" && $type ne "SIGNAL"} continue
  if {$source eq "extraction"} {
    if {[$db_net getWire] eq "NULL"} continue
    set resistance [rsz::sum_parasitic_network_resist $net]
    set lengths {}
  } else {
    # the estimate's resistance is not kept per net: the fit takes it from the extraction
    set resistance 0
    set lengths [grt::route_layer_lengths $db_net]
  }
  set capacitance [$net wire_capacitance [sta::cmd_scene] max]
  set row "[get_full_name $net],[string tolower $type],$resistance,$capacitance"
  set i 0
  foreach {name routing} $layers {
    set length [lindex $lengths $i]
    if {$length eq ""} {
      set length 0
    } elseif {$routing} {
      set length [ord::dbu_to_microns $length]
    }
    append row ",$length"
    incr i
  }
  puts $out $row
  incr count
}
close $out
if {$count == 0} {
  utl::error FLW 161 "no routed net found in $::env(RC_ODB)"
}
file rename -force $::env(RC_CSV).tmp $::env(RC_CSV)
utl::info FLW 162 "$count nets written to $::env(RC_CSV)"
