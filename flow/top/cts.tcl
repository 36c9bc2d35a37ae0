# tau_top clock trees, balanced against the partitions' insertion delay, and post-tree repair at SS and FF
source flow/top/setup.tcl
read_top_stage $level_dir/7_place.odb
read_top_flow_constraints

set block [ord::get_db_block]
set clock_net [$block findNet core_clk]

# The partitions' pins in the database must be the hand-off view's: the top was placed with the abstract of
# an earlier stage, whose pins the routed partition keeps.
set view_lef $abstract_dir/$partition.lef
if {[file exists $view_lef]} {
  set file [open $view_lef]
  set text [read $file]
  close $file
  set view_pins [lsort [regexp -all -inline -line {^\s*PIN\s+\S+} $text]]
  set view_pins [lmap pin $view_pins {lindex $pin 1}]
  set db_pins [lsort [lmap mterm [[[ord::get_db] findMaster $partition] getMTerms] {$mterm getName}]]
  if {$view_pins ne $db_pins} {
    utl::error FLW 80 "the partition's pins in the database differ from $view_lef"
  }
} else {
  utl::error FLW 81 "no partition abstract at $view_lef"
}

# The tree builder would give the queue macros and the partitions a macro tree of their own, clocked apart
# from the flops (a trial run put the partitions' pins 400 to 670 ps after the root, and their registers up to
# 280 ps away from the top's). Their clock pins come off the net here. The queue macros go back onto the
# register tree at the depth of the flops, and each partition is hung on the trunk so that its registers, one
# insertion delay after its pin, are clocked with the top's.
set macro_clock_pins {}
set partition_clock_pins {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ne $macro_name && $master_name ne $partition} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      if {$master_name eq $partition} {
        lappend partition_clock_pins $iterm
      } else {
        lappend macro_clock_pins $iterm
      }
      $iterm disconnect
    }
  }
}
utl::info FLW 82 "[llength $macro_clock_pins] queue macro and [llength $partition_clock_pins] partition clock pins\
  taken off core_clk"

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# Leaf nets of the ungated part of the tree: those reached from core_clk through clock buffers alone that clock
# a flop directly.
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

# Each queue macro gets a clock buffer of its own beside its clock pins, driven from the parent of the nearest
# ungated leaf, so it is clocked at the depth of the flops.
set leaves [ungated_leaves $clock_net]
if {![llength $leaves]} {
  utl::error FLW 83 "no ungated leaf net on the core_clk tree"
}
set macro_pins_by_inst {}
foreach iterm $macro_clock_pins {
  dict lappend macro_pins_by_inst [$iterm getInst] $iterm
}
set buffer_offset [expr {round(2.5 * [$block getDbUnitsPerMicron])}]
set index 0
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
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_queue_$index]
  set net [odb::dbNet_create $block clknet_queue_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  # macro pins face the spine's access channel; the buffer stands in the channel beside them
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 84 "[$inst getName] clocked by [$buffer getName] from [$parent getName]"
  incr index
}
detailed_placement

# Port budgets now count from the tree's mean arrival, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_top_flow_constraints

estimate_parasitics -placement
report_cts
report_clock_skew -setup
report_clock_skew -hold

# Arrivals at the slow corner: the top's registers by clock, the queue macros, and each partition's clock pin
# with the insertion delay of its model on top.
proc mean {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0}]
}
proc report_arrivals {label} {
  global partition macro_name
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {$master eq $partition} {
      set key partition_pin
    } elseif {$master eq $macro_name} {
      set key queue_macro
    } else {
      set clocks [get_property $pin clocks]
      set key [expr {[llength $clocks] ? [get_property [lindex $clocks 0] name] : "unclocked"}]
    }
    dict lappend arrivals $key [get_property $pin arrival_max_rise]
  }
  dict for {key values} $arrivals {
    utl::info FLW 85 [format "%s %s: %d pins, mean %.1f ps, %.1f to %.1f ps" $label $key [llength $values] \
      [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
report_arrivals "after the tree"

# Clock gate balancing
# The tree builder balances the gated subtrees only coarsely: a trial run clocked the top's register groups
# (the ungated tree and each clock gate's registers) at SS means from 452 to 563 ps, and the hold misses
# between them, on scan shift paths most of all, reached 67 ps. Small delay buffers ahead of each early clock
# gate, and ahead of the root of the ungated register tree, bring every group to within a few ps of the
# latest, which stays as it is.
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

# Mean SS arrival of each clock gate's core_clk registers, and of the ungated ones under the name core_clk
proc gate_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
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
    dict set means $gate [mean $values]
  }
  return $means
}

# The ungated registers hang from the register tree's root net, which the tree builder names core_clk_regs.
set register_root [$block findNet core_clk_regs]
if {$register_root eq "NULL" || [$register_root getFirstOutput] eq "NULL"} {
  utl::error FLW 90 "no driven core_clk_regs net: the tree builder's register tree is missing"
}
set register_root_buffer [[$register_root getFirstOutput] getInst]

proc insert_delay {inst input_pin name} {
  global block delay_buffer
  set buffer [odb::dbInst_create $block $delay_buffer clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  set pin [$inst findITerm $input_pin]
  set upstream [$pin getNet]
  $pin disconnect
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# takes out a buffer that insert_delay put in
proc remove_delay {buffer} {
  set upstream [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm Y] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $upstream
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# The delay buffers are LVT like the tree's buffers, so that the balance found at SS holds at FF too.
set delay_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set balance_tolerance 6.0
estimate_parasitics -placement
set latest [tcl::mathfunc::max {*}[dict values [gate_arrivals]]]
for {set round 1} {$round <= 12} {incr round} {
  set inserted 0
  dict for {gate mean} [gate_arrivals] {
    if {$latest - $mean <= $balance_tolerance} {
      continue
    }
    # A delay buffer gives 10 to 20 ps here, so a round puts in one for each 20 ps still missing.
    set count [expr {max(1, int(($latest - $mean) / 20.0))}]
    for {set index 1} {$index <= $count} {incr index} {
      if {$gate eq "core_clk"} {
        insert_delay $register_root_buffer A register_root_delay${round}_$index
      } else {
        insert_delay $gate CLK [string map {. _ \\ {} [ _ ] _} [$gate getName]]_delay${round}_$index
      }
      incr inserted
    }
  }
  estimate_parasitics -placement
  utl::info FLW 91 [format "balancing round %d: latest group %.1f ps, %d delay buffers" $round $latest $inserted]
  if {!$inserted} {
    break
  }
}
set means [gate_arrivals]
utl::info FLW 92 [format "register groups at %.1f to %.1f ps" [tcl::mathfunc::min {*}[dict values $means]] \
  [tcl::mathfunc::max {*}[dict values $means]]]

# Partitions
# The partition's registers are clocked one insertion delay after its clock pin: the mean of its timing
# model's earliest and latest clock tree paths at SS. Each pin is to be clocked that much before the top's
# registers' mean arrival. It is hung from the ungated tree buffer that arrives closest below that target,
# through a buffer of its own beside the pin, and delay buffers make up the rest.
proc model_insertion {} {
  global abstract_dir partition
  set file [open $abstract_dir/${partition}_ss.lib]
  set text [read $file]
  close $file
  set paths {}
  foreach type {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \x7b\s*values\("([-0-9.]+)"} $type]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 86 "no ${type}_clock_tree_path in the partition's SS model"
    }
    dict set paths $type $value
  }
  set earliest [dict get $paths min]
  set latest [dict get $paths max]
  # A model of an unrouted partition gives no earliest path; the latest then stands for the mean.
  return [expr {$earliest > 0 ? ($earliest + $latest) / 2.0 : $latest}]
}

proc top_register_mean {} {
  global partition macro_name
  set values {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {$master ne $partition && $master ne $macro_name} {
      lappend values [get_property $pin arrival_max_rise]
    }
  }
  return [mean $values]
}

# buffers of the ungated core_clk tree with the arrival at their outputs
proc ungated_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![string match clkbuf_partition* [$inst getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found $inst {*}[ungated_buffers [$output getNet]]
      }
    }
  }
  return $found
}

proc hang {iterm driver_net name} {
  global block
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc unhang {iterm buffer} {
  set net [[$buffer findITerm Y] getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

proc pin_arrival {iterm} {
  estimate_parasitics -placement
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

set insertion [model_insertion]
set tolerance 6.0
estimate_parasitics -placement
set top_mean [top_register_mean]
set target [expr {$top_mean - $insertion}]
utl::info FLW 87 [format "top registers' mean arrival %.1f ps, partition insertion %.1f ps: pins at %.1f ps" \
  $top_mean $insertion $target]

set candidates {}
foreach inst [ungated_buffers $clock_net] {
  dict set candidates $inst [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
}

foreach iterm $partition_clock_pins {
  set name partition_[[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set expected 35.0
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    # the latest buffer that leaves room for the new one, preferring those within 60 um of the pin
    set best ""
    set best_key inf
    dict for {inst arrival} $candidates {
      if {$arrival > $target - $expected} {
        continue
      }
      lassign [[$inst findITerm Y] getAvgXY] found x y
      set far [expr {abs($x - $pin_x) + abs($y - $pin_y) > 60 * [$block getDbUnitsPerMicron]}]
      set key [expr {1e6 * $far - $arrival}]
      if {$key < $best_key} {
        set best $inst
        set best_key $key
      }
    }
    if {$best eq ""} {
      utl::error FLW 88 [format "no tree buffer arrives %.1f ps before %.1f ps" $expected $target]
    }
    set buffer [hang $iterm [[$best findITerm Y] getNet] $name]
    set arrival [pin_arrival $iterm]
    if {$arrival <= $target + $tolerance} {
      break
    }
    unhang $iterm $buffer
    set expected [expr {$expected + $arrival - $target + 3.0}]
  }
  if {[$iterm getNet] eq "NULL"} {
    utl::error FLW 93 [format "%s: no tree buffer clocks the pin within %.1f ps of %.1f ps" \
      [[$iterm getInst] getName] $tolerance $target]
  }
  # Delay buffers ahead of the pin's buffer, which keeps driving the pin. One that overshoots is taken out.
  set count 0
  while {$target - $arrival > $tolerance && $count < 30} {
    incr count
    set delay [insert_delay $buffer A ${name}_delay$count]
    set before $arrival
    set arrival [pin_arrival $iterm]
    if {$arrival > $target + $tolerance} {
      remove_delay $delay
      set arrival [pin_arrival $iterm]
      incr count -1
      break
    }
  }
  utl::info FLW 89 [format "%s: clock pin at %.1f ps from %s (%.1f ps) with %d delay buffers" \
    [[$iterm getInst] getName] $arrival [$best getName] [dict get $candidates $best] $count]
}

set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {110 30}
estimate_parasitics -placement
report_arrivals "partitions hung"
report_clock_skew -setup
report_clock_skew -hold
report_wns -max
report_tns -max
report_wns -min
report_tns -min

# Timing repair
# Setup first, held to the worst path, then hold at both corners. The hold margin covers the difference to
# extracted parasitics and the queue macros' own 50 ps of hold on their inputs. A trial run with the buffers
# held to 25% of the instances stopped at that bound (14,422 buffers) with hold at -76.6 ps: nearly every scan
# input and many input ports miss hold at FF, where the 5% derates on some 250 ps of clock path that launch
# and capture do not share outweigh the path. The rows have room for 40%.
# The kit's LVT delay cells (HB1xp67 to HB4xp67) give 20 to 40 ps a cell at FF against about 12 for BUFx2,
# so hold repair may use them; the platform's exclusion of fractional drives bars them otherwise, and does
# again after the repair. A trial run with buffers alone put in 10,456 hold buffers and then failed detailed
# placement in the spine (DPL-0036).
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -setup -setup_margin 0 -skip_last_gasp -repair_tns 0 -max_passes 20 -verbose
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 40 -verbose
set_dont_use $hold_cells

# With a site of padding on each side the spine may not fit the hold cells; legalization then goes on without it.
if {[catch {detailed_placement -max_displacement {110 30}} message]} {
  utl::warn FLW 94 "detailed placement with padding failed ($message); legalizing without padding"
  set_placement_padding -global -left 0 -right 0
  detailed_placement -max_displacement {200 60}
}
optimize_mirroring
check_placement -verbose
set_placement_padding -global -left 0 -right 0

# reports, setup at SS and hold at both corners
estimate_parasitics -placement
report_arrivals "repaired"
report_design_area
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 > $level_dir/8_cts_worst_path.rpt
report_checks -path_delay min -scenes ff -fields {slew cap fanout} -digits 1 > $level_dir/8_cts_worst_hold.rpt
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
