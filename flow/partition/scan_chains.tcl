# Scan chains stitched by location after global placement
source flow/setup.tcl
read_stage $level_dir/5_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 4
set end_register_master [$db findMaster SDFHx1_ASAP7_75t_L]
set tie_master [$db findMaster [lindex $tie_lo 0]]
set clock [$block findNet core_clk]
set scan_enable [$block findNet scan_en]

# A chain must not end on the first stage of a synchronizer.
set synchronizer_first_stage {*.meta*}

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

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# flops by x, east first, the input register's ahead of the rest, cut into
# chains of equal length
set input_flops {}
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [center $inst] x y
    if {[string match in_* [$inst getName]]} {
      lappend input_flops [list $inst $x $y]
    } else {
      lappend flops [list $inst $x $y]
    }
  }
}
set flops [concat [lsort -integer -decreasing -index 1 $input_flops] \
  [lsort -integer -decreasing -index 1 $flops]]
set total [llength $flops]
if {$total < $chain_count} {
  utl::error FLW 20 "only $total scan flops"
}

set report [open $level_dir/scan_chains.txt w]
puts $report "# chain position flop inverted_from_scan_in"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set pending [lrange $flops $first $last]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 21 "scan ports of chain $chain missing"
  }

  # Greedy nearest neighbour from the scan input pin, through the input
  # register's flops first. The tree clocks them well before the banks'
  # flops and every shift from one of them into a bank flop needs hold
  # buffers, so a chain crosses from the one group into the other only once.
  set groups [list {} {}]
  foreach entry $pending {
    set group [expr {[string match in_* [[lindex $entry 0] getName]] ? 0 : 1}]
    lset groups $group [concat [lindex $groups $group] [list $entry]]
  }
  lassign [center $scan_in] x y
  set order {}
  foreach pending $groups {
    while {[llength $pending]} {
      set best 0
      set best_distance inf
      set index 0
      foreach entry $pending {
        set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set entry [lindex $pending $best]
      set pending [lreplace $pending $best $best]
      lassign $entry inst x y
      lappend order $inst
    }
  }
  if {[string match $synchronizer_first_stage [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }

  # scan_in to the first SI
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    puts $report "$chain $position [$inst getName] [expr {$position % 2}]"
    set net [output_net $block $inst]
    incr position
  }

  # End register
  # A flop beside the scan_out port ends the chain, so that the port's output path starts next to it
  # whichever flop the walk reached last. It serves scan alone: its D is tied low and its clock is the
  # partition's ungated core_clk.
  set end_register [odb::dbInst_create $block $end_register_master scan_end_register_$chain]
  [$end_register findITerm SI] connect $net
  [$end_register findITerm SE] connect $scan_enable
  [$end_register findITerm CLK] connect $clock
  set tie [odb::dbInst_create $block $tie_master scan_end_tie_$chain]
  set tie_net [odb::dbNet_create $block scan_end_low_$chain]
  [$tie findITerm [lindex $tie_lo 1]] connect $tie_net
  [$end_register findITerm D] connect $tie_net
  puts $report "$chain $position [$end_register getName] [expr {$position % 2}]"
  lappend order $end_register

  # The RTL ties scan_out low. The port gets a net of its own from the end register, since buffer
  # removal can leave all four ports on the tie's one net.
  set port_net [$scan_out getNet]
  if {$port_net ne "NULL"} {
    $scan_out disconnect
    if {[$port_net getName] eq [$scan_out getName]} {
      $port_net rename "[$scan_out getName]_tie"
    }
  }
  set port_net [odb::dbNet_create $block [$scan_out getName]]
  $scan_out connect $port_net
  [$end_register findITerm QN] connect $port_net
  lassign [beside_port $block $scan_out $end_register_master] x y
  $end_register setLocation $x $y
  $end_register setPlacementStatus PLACED
  $tie setLocation $x [expr {$y + [$end_register_master getHeight]}]
  $tie setPlacementStatus PLACED

  set inverted [expr {[llength $order] % 2}]
  utl::info FLW 22 "chain $chain: [llength $order] flops, scan_out inverted $inverted"
}
close $report

# The RTL's tie cell and its buffers to scan_out are left driving nothing.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}

# Scan enable tree
# Left to repair_design, scan_en became a string of BUFx24 buffers across the partition with up to 128 SE
# pins each, and 640 ps of slew once routed. The tree is built here from the placed pins instead: they are
# halved across the longer side until each cluster holds at most 24, a buffer at each cluster's centroid
# drives it, and those buffers are clustered by eight in the same way up to a root beside the port.
set leaf_size 24
set branch_size 8
set level_masters {BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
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
# The tree builder moves each clock gate to the centroid of the registers that it gates, up to 56 um from its
# placed spot here, and may clone it beside a far group of them. Each gate's SE pin gets a buffer of its own
# in the middle of its registers' spread, which joins the leaf clusters in the pin's place, so that only the
# gate's own net follows the gate and any clone.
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
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set buffer [drive $block $gate_master [list [list $iterm]] gate_$gates $x $y]
  lappend items [list [$buffer findITerm A] $x $y]
  incr gates
}
utl::info FLW 26 "scan enable: $gates clock gates with a buffer of their own"
set load_count [llength $items]
set level 0
set size $leaf_size
while {[llength $items] > $branch_size || $level == 0} {
  set master [$db findMaster [lindex $level_masters [expr {min($level, [llength $level_masters] - 1)}]]]
  set next {}
  set index 0
  foreach cluster [clusters $items $size] {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $cluster {lindex $item 2}]] / double([llength $cluster]))}]
    set buffer [drive $block $master $cluster ${level}_$index $x $y]
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
  }
  utl::info FLW 24 "scan enable level $level: [llength $next] [$master getName] buffers for [llength $items] loads"
  set items $next
  set size $branch_size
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
utl::info FLW 25 "scan enable tree: $load_count loads in $level levels below the root"

write_stage $level_dir/6_scan_chains.odb
