# Post-route ECO procedures shared by the partition and the top

set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "$level_dir/final.odb"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$level_dir/10_eco.odb"}]
set eco_tag [file rootname [file tail $eco_output]]

proc eco_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Parasitics of the routed database, one SPEF a corner. In ECO_SPEF, {corner} stands for the corner's name in
# capitals (sign-off's parasitics/SS.spef and so on); without it, every corner reads the same file.
proc read_eco_parasitics {spef} {
  foreach corner $::corners {
    set file [string map [list "{corner}" [string toupper $corner]] $spef]
    if {![file exists $file]} {
      utl::error FLW 120 "no parasitics for corner $corner: $file"
    }
    read_spef -corner $corner $file
  }
}

# Clock nets whose slowest sink's slew passes the bar, worst first
proc slow_clock_nets {bar} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $bar} {
      lappend found [list $net $worst]
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}

proc eco_report {stage clock_slew_bar} {
  puts "== $stage"
  foreach corner $::corners {
    puts "$stage, $corner setup"
    report_checks -path_delay max -scenes $corner -format slack_only
    puts "$stage, $corner hold"
    report_checks -path_delay min -scenes $corner -format slack_only
  }
  report_tns -max
  report_tns -min
  puts "$stage: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  puts "$stage: [llength [slow_clock_nets $clock_slew_bar]] clock nets with a sink slew over $clock_slew_bar ps"
}

# A cell's state: its footprint (the master without its Vt flavour, whose LEF is the same), place and
# orientation. A change of Vt alone needs no new wires.
proc inst_state {inst} {
  regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {} footprint
  return [list $footprint {*}[$inst getLocation] [$inst getOrient]]
}

proc inst_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [inst_state $inst]
  }
  return $states
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc net_states {} {
  set states [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set states [$net getName] [net_pins $net]
  }
  return $states
}

proc routed_net_count {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# Driving clock buffers one size up, up to BUFx24
proc upsize_clock_drivers {bar} {
  set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set resized 0
  foreach item [slow_clock_nets $bar] {
    lassign $item net worst
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $sizes $master]
    if {$index < 0 || $index == [llength $sizes] - 1} {
      utl::info FLW 110 "clock net [$net getName] ([format %.1f $worst] ps) is driven by $master: left as it is"
      continue
    }
    set larger [lindex $sizes [expr {$index + 1}]]
    replace_cell [$inst getName] $larger
    incr resized
    utl::info FLW 111 "clock net [$net getName] ([format %.1f $worst] ps): [$inst getName] $master to $larger"
  }
  utl::info FLW 112 "$resized clock buffers resized"
}

# Legalization moves only new and resized cells: the others are locked meanwhile.
proc place_changed_cells {cells_before} {
  set locked {}
  set fixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set unchanged [expr {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [inst_state $inst]}]
    if {$unchanged && $status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {!$unchanged && $status in {FIRM FIXED} && ![[$inst getMaster] isBlock]} {
      # A clock buffer one size up keeps its fixed place and overlaps its neighbours (DPL-0033 on the top's
      # first run with this stage): it moves like any other changed cell and is fixed again after.
      $inst setPlacementStatus PLACED
      lappend fixed [list $inst $status]
    }
  }
  # A new cell may find no free site in reach: on the first top run with this stage, one of 1,003 hold
  # buffers failed (DPL-0036) with every other cell locked and again with every cell free, since repair puts a
  # buffer beside the pin it serves and a feedthrough input's pin lies at the die edge, over a partition and
  # about 90 um from the nearest row. Legalization then runs with a reach across a partition.
  if {[catch {detailed_placement} message]} {
    utl::warn FLW 117 "legalization failed within the default reach: legalizing with a reach of 108 um"
    detailed_placement -max_displacement {2000 400}
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach item $fixed {
    lassign $item inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}

# Nets to route again: new nets, nets whose pins changed, and nets on a cell that is new, moved or resized.
# Their wires are taken off. The router keeps the wires of every other net: given the clean build's routed
# partition unchanged, its first iteration ended on the same 223 markers, wire length and vias.
proc unroute_changed_nets {cells_before nets_before list_file} {
  set changed_cells 0
  set redo [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [inst_state $inst]} {
      continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set redo [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
      dict set redo $name $net
    }
  }
  set wires 0
  dict for {name net} $redo {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wires
    }
  }
  set file [open $list_file w]
  puts $file [join [lsort [dict keys $redo]] \n]
  close $file
  utl::info FLW 113 "$changed_cells cells new, resized or moved; [dict size $redo] nets to route again, $wires wires taken off"
}

# Detailed route of the nets without wires. A router that stops on a pin without access point (DRT-1231), on a
# net whose wires were kept, runs again with that net's wires taken off too, up to three times.
proc route_eco {drc_report} {
  set args [list -output_drc $drc_report -drc_report_iter_step 5 -verbose 1]
  set end_iter [eco_setting DROUTE_END_ITER ""]
  if {$end_iter ne ""} {
    lappend args -droute_end_iter $end_iter
  }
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
    if {$attempt == 3 || ![string match *DRT-1231* $message] && $pins eq {}} {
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
    utl::warn FLW 114 "router stopped on [llength $pins] pins without access point: $wires more wires taken off"
  }
}
