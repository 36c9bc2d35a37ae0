# Partition clock tree, post-tree timing repair at SS and FF
source flow/setup.tcl
read_stage $level_dir/7_place.odb
read_flow_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$max_routing_layer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet core_clk]
set branch_master [$db findMaster BUFx12_ASAP7_75t_L]
set group_master [$db findMaster BUFx4_ASAP7_75t_L]

proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc clock_buffer {name master input location} {
  global block
  set buffer [odb::dbInst_create $block $master clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $net
}

proc sink_pins {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Sinks of core_clk by group: each bank's clock gates and ungated registers,
# each pair's adder operand register (group select0 or select1), and the partition's own input register gate and
# valid bits
set gates {}
set registers {}
set macro_pins {}
foreach iterm [sink_pins $clock_net] {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    regexp {u_bank([0-3])} $name -> bank
    dict lappend macro_pins $bank $iterm
    continue
  }
  if {[regexp {^u_bank([0-3])\.} $name -> bank]} {
    set group bank$bank
  } elseif {[regexp {^gen_pair\\?\[([01])\\?\]} $name -> pair]} {
    set group select$pair
  } else {
    set group input
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict lappend gates $group $inst
  } else {
    dict lappend registers $group $iterm
  }
}

# Trunk and branches
# The root buffer stands beside the clock pin. Its trunk feeds one branch
# buffer for each bank pair and one for the input register. A pair's
# branch carries both banks' clock gates and ungated registers, so that paths
# between the two banks through their shared adder see a common clock path
# down to the gates. Each gate stands at the centre of its own registers, as
# the root of their leaf tree.
set clock_pin [lindex [$clock_net getBTerms] 0]
lassign [$clock_pin getFirstPinLocation] found pin_x pin_y
set core [$block getCoreArea]
set root_x [expr {[$core xMax] - 2 * $dbu}]
set root_y [expr {min($pin_y, [$core yMax] - 2 * $dbu)}]
set root_net [clock_buffer root $branch_master $clock_net [list $root_x $root_y]]

set branches {pair0 {bank0 bank1 select0} pair1 {bank2 bank3 select1} input {input}}
set leaf_nets {}
dict for {branch groups} $branches {
  set branch_sinks {}
  foreach group $groups {
    foreach gate [expr {[dict exists $gates $group] ? [dict get $gates $group] : {}}] {
      set gated_net [[$gate findITerm GCLK] getNet]
      set gated_sinks [sink_pins $gated_net]
      lappend branch_sinks {*}$gated_sinks
      lassign [centre $gated_sinks] x y
      $gate setLocation $x $y
      lappend leaf_nets [$gated_net getName]
    }
    if {[dict exists $registers $group]} {
      lappend branch_sinks {*}[dict get $registers $group]
    }
  }
  set branch_net [clock_buffer $branch $branch_master $root_net [centre $branch_sinks]]

  foreach group $groups {
    foreach gate [expr {[dict exists $gates $group] ? [dict get $gates $group] : {}}] {
      set clock_input [$gate findITerm CLK]
      $clock_input disconnect
      $clock_input connect $branch_net
    }
    if {[dict exists $registers $group]} {
      set group_sinks [dict get $registers $group]
      set group_net [clock_buffer ungated_$group $group_master $branch_net [centre $group_sinks]]
      foreach iterm $group_sinks {
        $iterm disconnect
        $iterm connect $group_net
      }
      lappend leaf_nets [$group_net getName]
    }
  }
  utl::info FLW 63 "branch $branch: [llength $branch_sinks] sinks in [llength $groups] banks or groups"
}

# Register files
# Each macro is clocked from its pair's branch by a buffer of its own beside
# its clock pins, a gate and a leaf level ahead of the registers that write
# it. Its inputs need 50 ps of hold, which the early clock gives them; its
# write data and read address have the setup to spare.
dict for {bank iterms} $macro_pins {
  set branch_net [$block findNet clknet_pair[expr {$bank / 2}]]
  lassign [centre $iterms] x y
  set macro_net [clock_buffer macro_u_bank$bank $branch_master $branch_net \
    [list [expr {$x + round(2.5 * $dbu)}] $y]]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $macro_net
  }
  utl::info FLW 62 "u_bank$bank macro clocked from [$branch_net getName]"
}

# Leaf trees below each gate and ungated group. Clock wires are estimated on
# M5 (setup.tcl); small clusters keep the leaf wires short for the clock slew
# limit. Clusters of up to 20 um left one register of bank 3's select stage at
# 63.6 ps at TT after routing, against 60 ps, and 16 um left six of them at
# 73.4 ps: those registers hang on a net of the tree's upper levels, which the
# far-sink buffers below take care of.
clock_tree_synthesis -clk_nets $leaf_nets -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 16 \
  -repair_clock_nets

# Far sinks
# The tree builder hangs some registers that lie far from the rest of their
# group on a net of the tree's upper levels: bank 3's select-stage row
# registers sit beside the register file, 40 to 48 um from the buffer that
# drives them, and after routing that net (115 um, half of it on M3) gave them
# 73 ps of clock slew at TT against 60. Registers more than far_sink um from
# their net's driver get a buffer of their own among them, one for each group
# within cluster_span um, so that the long wire drives one buffer pin.
set far_sink 30.0
set cluster_span 12.0
proc distance {a b} {
  expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}
}
set far_by_net {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set at [lrange [$iterm getAvgXY] 1 2]
  set reach [distance [lrange [$driver getAvgXY] 1 2] $at]
  if {$reach > $far_sink} {
    dict lappend far_by_net [$net getName] [list $iterm $at $reach]
  }
}
set far_nets {}
dict for {name far} $far_by_net {
  lappend far_nets [list [$block findNet $name] [lsort -real -decreasing -index 2 $far]]
}
set far_buffers 0
foreach entry $far_nets {
  lassign $entry net far
  set cluster 0
  while {[llength $far]} {
    set seed [lindex $far 0 1]
    set members {}
    set rest {}
    foreach sink $far {
      if {[distance $seed [lindex $sink 1]] <= $cluster_span} {
        lappend members [lindex $sink 0]
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set name far_[string map {. _ [ _ ] _ \\ {}} [$net getName]]_$cluster
    set far_net [clock_buffer $name $group_master $net [centre $members]]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $far_net
    }
    utl::info FLW 134 "[$net getName]: [llength $members] registers over $far_sink um from the driver get buffer clkbuf_$name"
    incr cluster
    incr far_buffers
  }
}
utl::info FLW 135 "$far_buffers far-sink buffers"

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

# Leaf group balancing
# The leaf trees differ in depth (5 to 598 registers). Small SLVT buffers
# ahead of a group root (a gate, or an ungated group's buffer) bring each
# group's mean SS arrival to within about 10 ps of the latest group of its
# pair, and buffers ahead of a pair's branch buffer bring the pair to the
# target, so that the pair's common path takes the delay. The input register
# is clocked input_lead before the banks: the top launches the broadcast well
# before the partition's mean arrival (its constraints' minimum input delay),
# and the early input clock takes part of that hold check off the buffers in
# front of the pins.
set input_lead 30.0
set select_lead 30.0
set group_roots {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] || [string match clkbuf_ungated_* [$inst getName]]} {
    dict set group_roots [$inst getName] $inst
  }
}

proc group_root_of {inst} {
  global group_roots
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set driver_inst [$driver getInst]
    if {[dict exists $group_roots [$driver_inst getName]]} {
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

# Mean SS arrival of each group's registers
proc group_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set root [group_root_of $inst]
    if {$root eq ""} {
      utl::error FLW 61 "[$inst getName] is in no clock group"
    }
    dict lappend arrivals $root [get_property $pin arrival_max_rise]
  }
  set means {}
  dict for {root values} $arrivals {
    dict set means $root [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# pair0, pair1 or input
proc branch_of {root} {
  if {[regexp {bank([0-3])} [$root getName] -> bank]} {
    return pair[expr {$bank / 2}]
  }
  if {[regexp {select([01])} [$root getName] -> pair]} {
    return pair$pair
  }
  return input
}

# A pair's adder operand register starts the FADD paths through the shared
# adder into both banks' result, old-word and other-word registers, so it is
# clocked select_lead before its pair. Its own loop, from itself through the
# adder back into itself, sees no skew.
proc lead_of {root} {
  global input_lead select_lead
  if {[string match clkbuf_ungated_select* [$root getName]]} {
    return $select_lead
  }
  if {[branch_of $root] eq "input"} {
    return $input_lead
  }
  return 0.0
}

set delay_buffer [$db findMaster BUFx2_ASAP7_75t_SL]
proc delay_ahead {inst pin round} {
  global delay_buffer
  set clock_input [$inst findITerm $pin]
  set upstream [$clock_input getNet]
  $clock_input disconnect
  lassign [$inst getLocation] x y
  set name [string map {. _} [$inst getName]]_delay$round
  $clock_input connect [clock_buffer $name $delay_buffer $upstream [list $x $y]]
}

# Each pair is measured by its latest group, which takes no buffer of its own.
# A delay buffer adds 15 to 20 ps at SS, so a group takes one only when it is
# more than half that early.
set balance_tolerance 10.0
set target 0.0
set reference {}
dict for {root mean} [group_arrivals] {
  utl::info FLW 68 [format "%s %.1f ps before balancing" [$root getName] $mean]
  set branch [branch_of $root]
  set lead [lead_of $root]
  set target [expr {max($target, $mean + $lead)}]
  if {$lead == 0 && (![dict exists $reference $branch] || $mean > [lindex [dict get $reference $branch] 1])} {
    dict set reference $branch [list $root $mean]
  }
}
utl::info FLW 67 [format "bank groups' target %.1f ps, input register's %.1f ps" $target \
  [expr {$target - $input_lead}]]
for {set round 1} {$round <= 10} {incr round} {
  set means [group_arrivals]
  set inserted 0
  dict for {root mean} $means {
    set branch [branch_of $root]
    if {$branch eq "input"} {
      set goal [expr {$target - $input_lead}]
    } else {
      set goal [expr {[dict get $means [lindex [dict get $reference $branch] 0]] - [lead_of $root]}]
    }
    if {$goal - $mean > $balance_tolerance} {
      delay_ahead $root [expr {[$root findITerm CLK] ne "NULL" ? "CLK" : "A"}] $round
      incr inserted
    }
  }
  foreach branch {pair0 pair1} {
    set latest [dict get $means [lindex [dict get $reference $branch] 0]]
    if {$target - $latest > $balance_tolerance} {
      delay_ahead [$block findInst clkbuf_$branch] A $round
      incr inserted
    }
  }
  estimate_parasitics -placement
  utl::info FLW 64 "balancing round $round: $inserted delay buffers"
  if {!$inserted} {
    break
  }
}
set means [group_arrivals]
dict for {root mean} $means {
  utl::info FLW 65 [format "%s %.1f ps" [$root getName] $mean]
}
set values [dict values $means]
utl::info FLW 66 [format "registers' mean SS arrival by group: %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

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
# The kit's hold buffers (HB1xp67 to HB4xp67) give more delay for their area
# than a BUFx2. The platform bars fractional drives, so they are freed for
# hold repair alone.
set hold_buffers [get_lib_cells */HB?xp67_ASAP7_75t_L]
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 25 -verbose
# Hold repair can leave a scan input unrepaired (RSZ-0064) where the flop in
# front of it also drives the FADD path. Each such input gets a hold buffer of
# its own.
set hold_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set misses {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] eq "SI" && [get_property $pin slack_min] < 0} {
    lappend misses [[sta::sta_to_db_inst [$pin instance]] findITerm SI]
  }
}
foreach iterm $misses {
  set name [string map {. _ [ _ ] _ $ _ \\ {}} [[$iterm getInst] getName]]
  set buffer [odb::dbInst_create [ord::get_db_block] $hold_master scan_hold_$name]
  set net [odb::dbNet_create [ord::get_db_block] scan_hold_net_$name]
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[lrange [$iterm getAvgXY] 1 2]
  $buffer setPlacementStatus PLACED
}
utl::info FLW 69 "[llength $misses] scan inputs given a hold buffer of their own"
set_dont_use $hold_buffers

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
