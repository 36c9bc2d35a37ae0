# tau_top scan chains stitched by location after global placement
source flow/top/setup.tcl

read_top_stage $level_dir/5_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
# The top's own chains are the scan ports that no partition takes: the RTL
# wires partition p's chain j to port SCAN_TOP_CHAINS + 4p + j.
set partition_chains 16
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    incr chain_count
  }
}
set chain_count [expr {$chain_count - $partition_chains}]
set longest_chain 1000
set end_register_master [$db findMaster SDFHx1_ASAP7_75t_L]
set tie_master [$db findMaster [lindex $tie_lo 0]]
set scan_enable [$block findNet scan_en]
set port_buffer_master [$db findMaster [lindex $min_buffer 0]]

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a cell's place inside the core beside a port, one cell in from the edge
proc beside_port {block bterm master} {
  set core [$block getCoreArea]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [center $bterm] x y
  set x [expr {min(max($x, [$core xMin] + $width), [$core xMax] - 2 * $width)}]
  set y [expr {min(max($y, [$core yMin] + $height), [$core yMax] - 2 * $height)}]
  return [list $x $y]
}

# Scan flops by clock, from the constraints, since some registers sit behind clock gates. A chain stays in
# one domain, so the fabric's flops get chains of their own.
read_constraints func
set clock_of {}
foreach clock {core_clk fab_clk} {
  foreach cell [all_registers -clock $clock] {
    dict set clock_of [get_full_name $cell] $clock
  }
}
# The clock group of a flop: the clock gate or the port that drives its clock pin before the tree is built.
# Flops of one group share their clock path down to the gate; flops of two groups share little more than the
# root, and a scan path between them, with no logic on it, misses hold at FF by the 5% derates on the rest.
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [[$driver getInst] getName]
  }
  return [$net getName]
}

set domains {core_clk {} fab_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {![dict exists $clock_of $name]} {
    utl::error FLW 30 "$name is clocked by neither core_clk nor fab_clk"
  }
  lassign [center $inst] x y
  dict lappend domains [dict get $clock_of $name] [list $inst $x $y [clock_group $inst]]
}
set fab_chains [expr {max(1, int(ceil([llength [dict get $domains fab_clk]] / double($longest_chain))))}]
set core_chains [expr {$chain_count - $fab_chains}]
utl::info FLW 31 "[llength [dict get $domains core_clk]] core flops in $core_chains chains,\
  [llength [dict get $domains fab_clk]] fabric flops in $fab_chains"

# Each domain's flops are cut north to south into bands of equal length, one chain a band, and each band
# is walked from its scan input pin to the nearest flop next.
set chains {}
set chain_clocks {}
foreach clock {core_clk fab_clk} count [list $core_chains $fab_chains] {
  set flops [lsort -integer -decreasing -index 2 [dict get $domains $clock]]
  set total [llength $flops]
  for {set band 0} {$band < $count} {incr band} {
    lappend chains [lrange $flops [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
    lappend chain_clocks $clock
  }
}

# The RTL ties the top's own scan outputs low. The ties and their buffers go once the chains drive them.
proc remove_unloaded_ties {block} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
        continue
      }
      set net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        continue
      }
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}

# End registers
# Every scan_out port is driven by a flop of its own beside it, clocked by the root net of the chain's clock
# (core_clk for the partitions' chains), so that the port's output path starts next to the port however far
# the chain's last flop lies. The register serves scan alone: its D is tied low. A buffer between it and
# the port stands for the port buffer that sign-off wants.
proc end_register {block scan_out input clock} {
  global end_register_master tie_master tie_lo scan_enable port_buffer_master min_buffer
  set index [regsub -all {\D} [$scan_out getName] ""]
  set register [odb::dbInst_create $block $end_register_master scan_end_register_$index]
  [$register findITerm SI] connect $input
  [$register findITerm SE] connect $scan_enable
  [$register findITerm CLK] connect [$block findNet $clock]
  set tie [odb::dbInst_create $block $tie_master scan_end_tie_$index]
  set tie_net [odb::dbNet_create $block scan_end_low_$index]
  [$tie findITerm [lindex $tie_lo 1]] connect $tie_net
  [$register findITerm D] connect $tie_net

  # The port leaves its old driver (the RTL's tie, or the partition's pin) for a net of its own.
  set port_net [$scan_out getNet]
  if {$port_net ne "NULL"} {
    $scan_out disconnect
    if {[$port_net getName] eq [$scan_out getName]} {
      $port_net rename "[$scan_out getName]_old"
    }
  }
  set port_net [odb::dbNet_create $block [$scan_out getName]]
  $scan_out connect $port_net
  set output [odb::dbNet_create $block scan_end_q_$index]
  [$register findITerm QN] connect $output
  set buffer [odb::dbInst_create $block $port_buffer_master scan_port_buffer_out_$index]
  [$buffer findITerm [lindex $min_buffer 1]] connect $output
  [$buffer findITerm [lindex $min_buffer 2]] connect $port_net

  lassign [beside_port $block $scan_out $end_register_master] x y
  $register setLocation $x $y
  $register setPlacementStatus PLACED
  $tie setLocation $x [expr {$y + [$end_register_master getHeight]}]
  $tie setPlacementStatus PLACED
  $buffer setLocation [expr {$x + [$end_register_master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  return $register
}

# A buffer beside a scan input port, ahead of the chain's first flop or the partition's pin: sign-off wants a
# buffer at each switching port, and takes neither an SI pin nor a partition pin for one.
proc buffer_input_port {block scan_in} {
  global port_buffer_master min_buffer
  set index [regsub -all {\D} [$scan_in getName] ""]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
  set inner [odb::dbNet_create $block scan_in_buffered_$index]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $port_buffer_master scan_port_buffer_in_$index]
  [$buffer findITerm [lindex $min_buffer 1]] connect $net
  [$buffer findITerm [lindex $min_buffer 2]] connect $inner
  lassign [beside_port $block $scan_in $port_buffer_master] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $inner
}

set report [open $level_dir/scan_chains.txt w]
puts $report "# chain position flop inverted_from_scan_in"
set chain 0
foreach pending $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 32 "scan ports of chain $chain missing"
  }

  # The walk stays in the current flop's clock group while the band has flops of it left, and then goes on
  # to the nearest flop of any group: the chain changes group about once for each group in the band.
  lassign [center $scan_in] x y
  set group ""
  set order {}
  set group_changes 0
  while {[llength $pending]} {
    set best -1
    set best_key inf
    set index 0
    foreach entry $pending {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      set key [expr {([lindex $entry 3] eq $group ? 0 : 1e12) + $distance}]
      if {$key < $best_key} {
        set best $index
        set best_key $key
      }
      incr index
    }
    lassign [lindex $pending $best] inst x y next_group
    if {$next_group ne $group} {
      incr group_changes
      set group $next_group
    }
    set pending [lreplace $pending $best $best]
    lappend order $inst
  }

  # A chain must not end on the first stage of a synchronizer, whose output would then leave the domain's
  # synchronizer structure.
  if {[regexp {\.meta(\\?\[\d+\\?\])?(\$\w+)?$} [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }

  set net [buffer_input_port $block $scan_in]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    puts $report "$chain $position [$inst getName] [expr {$position % 2}]"
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $output connect $net
    }
    incr position
  }

  set end_register [end_register $block $scan_out $net [lindex $chain_clocks $chain]]
  puts $report "$chain $position [$end_register getName] [expr {$position % 2}]"
  lappend order $end_register

  utl::info FLW 33 "chain $chain: [llength $order] flops in $group_changes clock groups, scan_out inverted\
    [expr {[llength $order] % 2}]"
  incr chain
}

# The partitions' chains: partition p's chain j reaches port SCAN_TOP_CHAINS + 4p + j, whose end register is
# listed as a chain of one flop. The port's whole chain is the partition's followed by it.
set partition_chain_count [expr {$partition_chains / 4}]
for {set port $chain} {$port < $chain_count + $partition_chains} {incr port} {
  set offset [expr {$port - $chain_count}]
  set part [$block findInst u_part[expr {$offset / $partition_chain_count}]]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  if {$part eq "NULL" || $scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 34 "partition or port of scan_out\[$port\] missing"
  }
  set pin [$part findITerm "scan_out\[[expr {$offset % $partition_chain_count}]\]"]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$part getName]_scan_out_$offset"]
    $pin connect $net
  }
  buffer_input_port $block $scan_in
  set end_register [end_register $block $scan_out $net core_clk]
  puts $report "$port 0 [$end_register getName] 0"
  utl::info FLW 35 "scan_out\[$port\]: [$part getName] chain [expr {$offset % $partition_chain_count}]\
    and an end register"
}
close $report
remove_unloaded_ties $block

# Scan enable tree
# Left to repair_design, scan_en gets long strings of large buffers with a hundred SE pins or more each. The
# tree is built here from the placed pins instead: they are halved across the longer side until each cluster
# holds at most 24, a buffer at each cluster's centroid drives it, and those buffers are clustered by four in
# the same way. By eight, a net along the northern band ran 115 um and read 390 ps of slew at global route.
# The last sixteen or fewer lie across the die, so they are paired up to a single buffer, which a root beside
# the port drives: a root that drove eight of them read 960 ps of slew at placement. The partitions' scan_en
# pins are loads like any other.
set leaf_size 24
set branch_size 4
set level_masters {BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set root_master BUFx16f_ASAP7_75t_L

# every load of scan_en, with any buffer on the way taken out
proc scan_enable_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        lappend loads {*}[scan_enable_loads $output]
        odb::dbNet_destroy $output
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_item {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [center [$iterm getInst]] x y
  }
  return [list $iterm $x $y]
}

# items {iterm x y}, halved at the median across the longer side
proc clusters {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] [clusters [lrange $sorted $half end] $size]]
}

# A centroid over a partition or a queue macro moves to the nearest edge of it, where rows are.
set blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blockages [$inst getBBox]
  }
}
proc off_blocks {x y} {
  global blockages
  set margin 2000
  foreach box $blockages {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set moves [list \
        [list [expr {$x - [$box xMin] + $margin}] [expr {[$box xMin] - $margin}] $y] \
        [list [expr {[$box xMax] - $x + $margin}] [expr {[$box xMax] + $margin}] $y] \
        [list [expr {$y - [$box yMin] + $margin}] $x [expr {[$box yMin] - $margin}]] \
        [list [expr {[$box yMax] - $y + $margin}] $x [expr {[$box yMax] + $margin}]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# a buffer that drives the items' pins, at the given place
proc drive {block master items name x y} {
  set buffer [odb::dbInst_create $block $master scan_enable_buffer_$name]
  set net [odb::dbNet_create $block scan_enable_$name]
  [$buffer findITerm Y] connect $net
  foreach item $items {
    [lindex $item 0] connect $net
  }
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Clock gates
# The tree builder moves each clock gate to the centroid of the registers that it gates, up to 130 um from
# its placed spot, and clones it beside a far group of them (the top's return stages: ten registers 200 um
# away). Each gate's SE pin gets a buffer of its own in the middle of its registers' spread, which joins the
# leaf clusters in the pin's place, so that only the gate's own net follows the gate and its clones: a
# buffer at the centroid left 510 ps of slew at a clone. The gate itself goes to its registers' centroid now,
# since placement repair (with wires of at most 200 um) otherwise puts a repeater on the gate's net towards
# the spot that the gate leaves, which left 529 ps at a clone.
set gate_master [$db findMaster BUFx8_ASAP7_75t_L]
set items {}
set gates 0
foreach iterm [scan_enable_loads $scan_enable] {
  $iterm disconnect
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    lappend items [pin_item $iterm]
    continue
  }
  set xs {}
  set ys {}
  set gated_clock [[$inst findITerm GCLK] getNet]
  foreach sink [expr {$gated_clock eq "NULL" ? {} : [$gated_clock getITerms]}] {
    if {[$sink isInputSignal]} {
      lassign [center [$sink getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    lappend items [pin_item $iterm]
    continue
  }
  lassign [off_blocks [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [off_blocks $x $y] x y
  set buffer [drive $block $gate_master [list [list $iterm]] gate_$gates $x $y]
  lappend items [list [$buffer findITerm A] $x $y]
  incr gates
}
utl::info FLW 38 "scan enable: $gates clock gates with a buffer of their own"
set load_count [llength $items]
set level 0
set size $leaf_size
while {[llength $items] > 1 || $level == 0} {
  set master [$db findMaster [lindex $level_masters [expr {min($level, [llength $level_masters] - 1)}]]]
  set next {}
  set index 0
  foreach cluster [clusters $items $size] {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $cluster {lindex $item 2}]] / double([llength $cluster]))}]
    lassign [off_blocks $x $y] x y
    set buffer [drive $block $master $cluster ${level}_$index $x $y]
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
  }
  utl::info FLW 36 "scan enable level $level: [llength $next] [$master getName] buffers for [llength $items] loads"
  set items $next
  set size [expr {[llength $items] > 4 * $branch_size ? $branch_size : 2}]
  incr level
}
lassign [beside_port $block [$block findBTerm scan_en] [$db findMaster $root_master]] x y
set root [drive $block [$db findMaster $root_master] $items root $x $y]
[$root findITerm A] connect $scan_enable
# New cells on the supplies first: global_connect passes over a cell that is kept from change.
global_connect

# The buffers are kept from resizing and removal. Their nets stay open, since the clock tree builder clones
# clock gates onto them (ODB-0373 on a net kept from change).
foreach inst [$block getInsts] {
  if {[string match scan_enable_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
utl::info FLW 37 "scan enable tree: $load_count loads in $level levels below the root"

write_stage $level_dir/6_scan_chains.odb
