# Partition clock tree, post-tree timing repair at SS and FF
source flow/setup.tcl
read_stage $level_dir/7_place.odb
read_flow_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set clock_net [$block findNet core_clk]

# The tree builder would give the register files a macro tree of their own,
# clocked well before the flops. Their clock pins come off the net here and
# go back onto the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
utl::info FLW 60 "[llength $macro_clock_pins] macro clock pins taken off core_clk"

# Clock tree
# The clock enters at the north end of the east edge. Wires are estimated on
# M5 (setup.tcl), which the tree's trunks use.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets

# Leaf nets of the ungated part of the tree: those reached from core_clk
# through clock buffers alone that clock a flop directly.
proc ungated_leaves {net} {
  set leaves {}
  set clocks_flop 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name] || [string match DFF* $master_name]} {
      set clocks_flop 1
    } elseif {[string match BUF* $master_name]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend leaves {*}[ungated_leaves [$output getNet]]
      }
    }
  }
  if {$clocks_flop} {
    lappend leaves $net
  }
  return $leaves
}

# Each register file gets a clock buffer of its own beside its clock pins,
# driven from the parent of the nearest ungated leaf. It is then clocked at
# the depth of the flops, without a long leaf wire across the strips.
set leaves [ungated_leaves $clock_net]
if {![llength $leaves]} {
  utl::error FLW 61 "no ungated leaf net on the core_clk tree"
}
set macro_pins_by_inst {}
foreach iterm $macro_clock_pins {
  dict lappend macro_pins_by_inst [$iterm getInst] $iterm
}
set buffer_offset [expr {round(2.5 * [$block getDbUnitsPerMicron])}]
dict for {inst iterms} $macro_pins_by_inst {
  set pin_x 0
  set pin_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr pin_x $x
    incr pin_y $y
  }
  set pin_x [expr {$pin_x / [llength $iterms]}]
  set pin_y [expr {$pin_y / [llength $iterms]}]

  set leaf_buffer ""
  set best_distance inf
  foreach net $leaves {
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set leaf_buffer [$driver getInst]
      set best_distance $distance
    }
  }
  set parent [[$leaf_buffer findITerm A] getNet]

  regexp {u_bank[0-3]} [$inst getName] bank
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$bank]
  set net [odb::dbNet_create $block clknet_macro_$bank]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr {$pin_x + $buffer_offset}] $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 62 "[$inst getName] clocked by [$buffer getName] from [$parent getName]"
}

# Port budgets now count from the tree's mean arrival, so the constraints are
# read again with the tree in place.
set ::clock_tree_built 1
read_flow_constraints

# Scan enable is held by case analysis in both sign-off modes, so its hold
# check from an ideal port arrival is no real path. Hold repair leaves it.
set_false_path -hold -from [get_ports scan_en]

estimate_parasitics -placement
report_cts
report_clock_skew -setup
report_clock_skew -hold

# Clock gate balancing
# The tree builder balances the gated subtrees only coarsely: at SS their
# registers' mean arrivals spread over about 45 ps. Small SLVT buffers ahead
# of each early clock gate bring it to within a few ps of the latest group,
# which stays as it is.
proc clock_gate_of {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return ""
  }
  set net [$clock_pin getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set driver_inst [$driver getInst]
    if {[string match ICG* [[$driver_inst getMaster] getName]]} {
      return $driver_inst
    }
    set input [$driver_inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Mean SS arrival of each clock gate's registers, and of the ungated ones
# under the name core_clk
proc gate_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set gate [clock_gate_of $inst]
    if {$gate eq ""} {
      set gate core_clk
    }
    dict lappend arrivals $gate [get_property $pin arrival_max_rise]
  }
  set means {}
  dict for {gate values} $arrivals {
    dict set means $gate [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

set delay_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set balance_tolerance 6.0
set latest [tcl::mathfunc::max {*}[dict values [gate_arrivals]]]
for {set round 1} {$round <= 10} {incr round} {
  set means [gate_arrivals]
  set inserted 0
  dict for {gate mean} $means {
    if {$gate eq "core_clk" || $latest - $mean <= $balance_tolerance} {
      continue
    }
    set name [string map {. _} [$gate getName]]_delay$round
    set buffer [odb::dbInst_create $block $delay_buffer clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    set clock_pin [$gate findITerm CLK]
    set upstream [$clock_pin getNet]
    $clock_pin disconnect
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr inserted
  }
  estimate_parasitics -placement
  utl::info FLW 64 [format "balancing round %d: latest group %.1f ps, %d delay buffers" \
    $round $latest $inserted]
  if {!$inserted} {
    break
  }
}
dict for {gate mean} [gate_arrivals] {
  if {$gate ne "core_clk"} {
    set gate [$gate getName]
  }
  utl::info FLW 65 [format "%s %.1f ps" $gate $mean]
}

detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_wns -max
report_tns -max
report_wns -min
report_tns -min

# Timing repair
# Setup first, then hold at both corners. The hold margin covers the
# difference to extracted parasitics and the register files' own 50 ps of
# hold on their inputs. Each setup pass retimes the whole propagated tree and
# takes seconds here, so setup repair is held to the worst path.
repair_timing -setup -setup_margin 0 -skip_last_gasp -repair_tns 0 -max_passes 20 -verbose
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 25 -verbose

detailed_placement
optimize_mirroring
check_placement -verbose

# reports, setup at SS and hold at both corners
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 \
  > $level_dir/8_cts_worst_path.rpt
report_checks -path_delay min -scenes ff -fields {slew cap fanout} -digits 1 \
  > $level_dir/8_cts_worst_hold.rpt
report_clock_skew -setup
report_clock_skew -hold
report_tns -max
report_wns -max
report_tns -min
report_wns -min
foreach corner $corners {
  puts "$corner setup"
  report_checks -path_delay max -scenes $corner -format slack_only
  puts "$corner hold"
  report_checks -path_delay min -scenes $corner -format slack_only
}

global_connect
write_stage $level_dir/8_cts.odb
