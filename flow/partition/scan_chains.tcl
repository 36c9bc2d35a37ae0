# Scan chains stitched by location after global placement
source flow/setup.tcl
read_stage $level_dir/5_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 4
set buffer_master [$db findMaster [lindex $min_buffer 0]]

# A chain must not end on the first stage of a synchronizer.
set synchronizer_first_stage {*.meta*}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

  # last QN through a buffer to scan_out, in place of the RTL's tie
  # Buffer removal can leave all four ports on the tie's one net, so each
  # port gets a net of its own.
  set port_net [$scan_out getNet]
  if {$port_net ne "NULL"} {
    $scan_out disconnect
    if {[$port_net getName] eq [$scan_out getName]} {
      $port_net rename "[$scan_out getName]_tie"
    }
  }
  set port_net [odb::dbNet_create $block [$scan_out getName]]
  $scan_out connect $port_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm [lindex $min_buffer 1]] connect $net
  [$buffer findITerm [lindex $min_buffer 2]] connect $port_net
  lassign [center [lindex $order end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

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

write_stage $level_dir/6_scan_chains.odb
