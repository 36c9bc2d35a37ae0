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
set buffer_master [$db findMaster [lindex $min_buffer 0]]

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
foreach clock {core_clk fab_clk} count [list $core_chains $fab_chains] {
  set flops [lsort -integer -decreasing -index 2 [dict get $domains $clock]]
  set total [llength $flops]
  for {set band 0} {$band < $count} {incr band} {
    lappend chains [lrange $flops [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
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

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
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

  # the last QN through a buffer to scan_out
  set port_net [$scan_out getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block [$scan_out getName]]
    $scan_out connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm [lindex $min_buffer 1]] connect $net
  [$buffer findITerm [lindex $min_buffer 2]] connect $port_net
  lassign [center [lindex $order end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  utl::info FLW 33 "chain $chain: [llength $order] flops in $group_changes clock groups, scan_out inverted\
    [expr {[llength $order] % 2}]"
  incr chain
}
close $report
remove_unloaded_ties $block

write_stage $level_dir/6_scan_chains.odb
