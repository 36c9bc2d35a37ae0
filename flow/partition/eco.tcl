# Partition ECO on the routed database: slew, capacitance, clock-slew and hold repair with extracted
# parasitics, then detailed routing with the wires of the nets whose pins changed or moved taken off. The
# cells that the repair leaves alone stay where they are. Not yet a stage of make's flow: on the routed
# partition the router reworked the whole core: 9,514 markers after its first iteration, 2,795 after its
# fifth, against the 223 it started from (runs/partition_eco.rst).
# Reads ECO_SOURCE (the routed database) and ECO_SPEF (its parasitics, extracted in another session: extraction
# drops the router's patches, and a first run that extracted here before routing met 721,479 markers at 60% of
# the router's first iteration, all over the core), writes ECO_OUTPUT and its DEF.
source flow/setup.tcl
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "$level_dir/9_route.odb"}]
set eco_spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "[file rootname $eco_source].spef"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$level_dir/final.odb"}]
set eco_tag [file rootname [file tail $eco_output]]
read_stage $eco_source
set ::clock_tree_built 1
read_flow_constraints

# Scan enable is held by case analysis in both sign-off modes, so its hold
# check from an ideal port arrival is no real path. Hold repair leaves it.
set_false_path -hold -from [get_ports scan_en]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$max_routing_layer

set block [ord::get_db_block]

# Sign-off judges clock pins' slew at the typical corner against 60 ps. The session loads the slow and fast
# corners (CORNERS), so a clock net is repaired where its slowest sink's slew at SS passes the bar scaled by the
# SS-to-TT ratio of the routed tree (1.24 at the median, up to 1.39, on the routed partition): CLOCK_SLEW_SS_PS.
# At 70 ps, two nets over 60 ps at TT (68.3 and 69.6 ps at SS) were left; the default is 65.
set clock_slew_bar [expr {[info exists ::env(CLOCK_SLEW_SS_PS)] ? $::env(CLOCK_SLEW_SS_PS) : 65.0}]

proc load_extracted {tag} {
  global level_dir platform_dir corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $level_dir/$tag.spef
  foreach corner $corners {
    read_spef -corner $corner $level_dir/$tag.spef
  }
}

# Clock nets whose slowest sink's slew passes the bar, worst first
proc slow_clock_nets {bar} {
  global block
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins [$iterm getName]]
      set slew [get_property $pin slew_max]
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

proc eco_report {stage} {
  global clock_slew_bar
  puts "== $stage"
  report_wns -max
  report_tns -max
  report_wns -min
  report_tns -min
  foreach corner $::corners {
    puts "$stage, $corner setup"
    report_checks -path_delay max -scenes $corner -format slack_only
    puts "$stage, $corner hold"
    report_checks -path_delay min -scenes $corner -format slack_only
  }
  puts "$stage: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  puts "$stage: [llength [slow_clock_nets $clock_slew_bar]] clock nets with a sink slew over $clock_slew_bar ps at SS"
}

# The cells and nets before the repair, to find what it changed
# A cell's state: its footprint (the master without its Vt flavour, whose LEF is the same), place and
# orientation. A change of Vt alone needs no new wires.
proc inst_state {inst} {
  regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {} footprint
  return [list $footprint {*}[$inst getLocation] [$inst getOrient]]
}

proc inst_states {} {
  global block
  set states [dict create]
  foreach inst [$block getInsts] {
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
  global block
  set states [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set states [$net getName] [net_pins $net]
  }
  return $states
}

foreach corner $corners {
  read_spef -corner $corner $eco_spef
}
eco_report "routed, extracted"

set cells_before [inst_states]
set nets_before [net_states]

remove_fillers
global_route -start_incremental

# 1. Slew, capacitance and fanout on signal nets, with a margin against the extracted figures
repair_design -slew_margin 10 -cap_margin 10

# 2. Clock nets over the bar: their driving buffer takes the next size up, to BUFx24
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set resized 0
foreach item [slow_clock_nets $clock_slew_bar] {
  lassign $item net worst
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set index [lsearch -exact $clock_sizes $master]
  if {$index < 0 || $index == [llength $clock_sizes] - 1} {
    utl::info FLW 110 "clock net [$net getName] ([format %.1f $worst] ps) is driven by $master: left as it is"
    continue
  }
  set larger [lindex $clock_sizes [expr {$index + 1}]]
  replace_cell [$inst getName] $larger
  incr resized
  utl::info FLW 111 "clock net [$net getName] ([format %.1f $worst] ps): [$inst getName] $master to $larger"
}
utl::info FLW 112 "$resized clock buffers resized"

# 3. Hold, with a margin for the flat timing at the top. Setup is not repaired here: on the partition's
# global-route database ten passes of repair_timing -setup swapped 337 cells to SLVT for about 1 ps.
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 5 -verbose

# Legalization moves only new and resized cells: the others are locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [inst_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# Nets to route again: new nets, nets whose pins changed, and nets on a cell that moved or changed size
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [inst_state $inst]} {
    lappend changed_cells $inst
  }
}
set redo [dict create]
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set redo [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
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
utl::info FLW 113 "[llength $changed_cells] cells changed or moved; [dict size $redo] nets to route again, $wires wires taken off"

global_route -end_incremental -congestion_report_file $level_dir/${eco_tag}_congestion.rpt

set route_args {}
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
  lappend route_args -droute_end_iter $::env(DROUTE_END_ITER)
}
detailed_route {*}$route_args \
  -output_drc $level_dir/${eco_tag}_drc.rpt -drc_report_iter_step 5 -verbose 1
report_wire_length -detailed_route -summary

global_connect

# Extraction drops the router's patches, so the database and DEF are written first.
write_stage $eco_output
write_def [file rootname $eco_output].def.tmp
file rename -force [file rootname $eco_output].def.tmp [file rootname $eco_output].def

check_power_grid -net VDD
check_power_grid -net VSS

load_extracted $eco_tag
eco_report "after the ECO, extracted"
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 \
  > $level_dir/${eco_tag}_worst_path.rpt
report_checks -path_delay min -scenes ff -fields {slew cap fanout} -digits 1 \
  > $level_dir/${eco_tag}_worst_hold.rpt
