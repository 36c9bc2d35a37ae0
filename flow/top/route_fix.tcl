# tau_top: a scripted repair of the markers that the route stage leaves (FIX_SOURCE, its DRC report FIX_DRC).
# Every signal net named in a marker loses its wires and is routed again from its global-route guides; the
# other nets keep theirs. Writes FIX_OUTPUT (.odb, .def, .spef, _drc.rpt). On the route of commit 29b4bf7
# (3 markers on M3 beside the supply, 15 router iterations) one round left 1, the short of net9607 to VSS at
# the same place (runs/top_layer_rc.rst).
source flow/top/setup.tcl
source flow/eco.tcl
set source $::env(FIX_SOURCE)
set output $::env(FIX_OUTPUT)
read_top_stage $source
set ::clock_tree_built 1
read_top_flow_constraints
set block [ord::get_db_block]

# Markers of a DRC report: a list of {layer xmin ymin xmax ymax nets}
proc read_markers {report} {
  set markers {}
  set file [open $report]
  set names {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set names {}
      foreach item $sources {
        if {[regexp {^net:(.+)$} $item -> name]} {
          lappend names $name
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $layer $x0 $y0 $x1 $y1 $names]
    }
  }
  close $file
  return $markers
}

# Signal nets of the markers; with a reach (um), also the signal nets of every cell within that distance of a
# marker, except nets of more than 64 pins (the scan enable and reset trees).
proc marker_nets {markers reach} {
  global block
  set nets [dict create]
  foreach marker $markers {
    lassign $marker layer x0 y0 x1 y1 names
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 170 "marker net $name is not in the database"
      }
      if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
    if {$reach > 0} {
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      set lx [expr {round(($x0 - $reach) * $dbu)}]
      set ly [expr {round(($y0 - $reach) * $dbu)}]
      set ux [expr {round(($x1 + $reach) * $dbu)}]
      set uy [expr {round(($y1 + $reach) * $dbu)}]
      foreach inst [$block getInsts] {
        set b [$inst getBBox]
        if {[$b xMax] < $lx || [$b xMin] > $ux || [$b yMax] < $ly || [$b yMin] > $uy} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 64} continue
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return [dict values $nets]
}

# Rounds: the first routes again the markers' own nets; a later one, for markers that came back, also the
# nets of the cells within FIX_REACH um of them. At most FIX_ROUNDS rounds, ending at 0 markers.
set rounds [expr {[info exists ::env(FIX_ROUNDS)] ? $::env(FIX_ROUNDS) : 2}]
set reach [expr {[info exists ::env(FIX_REACH)] ? $::env(FIX_REACH) : 1.0}]
set report $::env(FIX_DRC)
set file [open ${output}_drc.rpt w]
close $file
for {set round 1} {$round <= $rounds} {incr round} {
  set markers [read_markers $report]
  if {[llength $markers] == 0} {
    utl::info FLW 171 "round $round: no marker in $report"
    break
  }
  set nets [marker_nets $markers [expr {$round == 1 ? 0 : $reach}]]
  utl::info FLW 172 "round $round: [llength $markers] markers in $report, [llength $nets] signal nets routed again: [lmap n $nets {$n getName}]"
  if {[llength $nets] == 0} {
    utl::error FLW 173 "no signal net in the [llength $markers] markers of $report"
  }
  foreach net $nets {
    if {[llength [$net getGuides]] == 0} {
      utl::error FLW 174 "[$net getName] has no global-route guide"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # route_eco (flow/eco.tcl): a router that stops on a pin without access point (DRT-1231) runs again with that
  # pin's net unrouted too, up to three times.
  route_eco ${output}_drc.rpt
  global_connect
  set report ${output}_drc.rpt
}
utl::info FLW 175 "[llength [read_markers ${output}_drc.rpt]] markers left"

write_stage $output.odb
write_def $output.def.tmp
file rename -force $output.def.tmp $output.def
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output.spef
foreach corner $corners {
  read_spef -corner $corner $output.spef
}
report_wns -max
report_tns -max
report_wns -min
