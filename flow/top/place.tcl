# tau_top repair and legalization
source flow/top/setup.tcl

read_top_stage $level_dir/6_scan_chains.odb
# Scan enable free, as from the clock tree on. With it held by case analysis here, repair left the port driving
# every SE pin alone (12,134 pins, and 773 ns of slew in the first sign-off run).
read_top_flow_constraints

# Port buffers
# Sign-off wants a buffer (or an inverter or register) at each switching port. Most ports meet a register or
# an inverter already; the AHB slave's address decode, the handshakes, the tile read and write addresses and
# the resets and scan mode met gates (43 ports in the placement of 15fb522). Each of those gets a BUFx2: all of
# the port net's other pins move to a net of their own, and the buffer joins the two. buffer_ports would also
# put a buffer ahead of every port register and feedthrough inverter, and it skips inputs under case analysis.
proc plain_port_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] || [$master isSequential] || [regexp {^(INV|BUF|ICG)} [$master getName]]}]
}
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![plain_port_pin $iterm]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]
  set inner [odb::dbNet_create $block port_net_$name]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  # at the port, inside the core; legalization below finds it a row
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffered
}
utl::info FLW 96 "$buffered ports buffered"
global_connect

# Tie cells, one for each load: synthesis maps every constant to a single TIEHI and a single TIELO (hilomap
# -singleton), and the TIEHI net reached 260 pins, the core reset synchronizer's SETN among them at 3.1 ns of
# slew (first top run on the closure flow). Each new tie stands beside its load; legalization below finds it a row.
foreach {cell port} [concat $tie_hi $tie_lo] {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  repair_tie_fanout -separation 0 [get_name [get_property $lib_cell library]]/$cell/$port
}

# Wires that cross a partition (the feedthrough, the edge pins over it) are left unbuffered, since no
# repeater can stand over a partition. Cells are legalized into the spine and the bands, the only places
# with rows.
estimate_parasitics -placement
repair_design -max_wire_length 200

# setup repair before legalization
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {110 30}
optimize_mirroring
check_placement -verbose

write_stage $level_dir/7_place.odb

# timing at the slow corner
estimate_parasitics -placement
set report $level_dir/7_place_timing.txt
report_worst_slack -max > $report
report_tns -max >> $report
report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay max -scenes ss -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
  -format end > $level_dir/7_place_endpoints.txt

# Utilization of the top's own rows, and where the registers around the partitions and the feedthrough
# landed: the broadcast registers drive partition inputs, the gather registers take partition outputs, and
# the feedthrough stages hang on the ft ports, each through at most a few inverters and buffers.
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}

proc register_behind {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      return {}
    }
    set inst [$output getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set input [$inst findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  return {}
}

proc registers_on {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$inst getMaster] isSequential]} {
          lappend found $inst
        } elseif {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

set groups {broadcast {} gather {} feedthrough {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      dict lappend groups broadcast {*}[register_behind $net]
    } else {
      dict lappend groups gather {*}[registers_on $net]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[string match ft_in* [$bterm getName]]} {
    dict lappend groups feedthrough {*}[registers_on [$bterm getNet]]
  } elseif {[string match ft_out* [$bterm getName]]} {
    dict lappend groups feedthrough {*}[register_behind [$bterm getNet]]
  }
}

# The spine is the stretch between the partition columns and rows.
set lefts {}
set rights {}
set bottoms {}
set tops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    set box [$inst getBBox]
    lappend lefts [$box xMin]
    lappend rights [$box xMax]
    lappend bottoms [$box yMin]
    lappend tops [$box yMax]
  }
}
set spine_left [tcl::mathfunc::min {*}$rights]
set spine_right [tcl::mathfunc::max {*}$lefts]
set spine_bottom [tcl::mathfunc::min {*}$bottoms]
set spine_top [tcl::mathfunc::max {*}$tops]

set die [$block getDieArea]
set summary [open $level_dir/7_place_summary.txt w]
puts $summary "placed top at the slow corner with 5% OCV, ideal clocks and placement parasitics"
puts $summary [format "die %.3f x %.3f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $summary [format "top cells %.0f um2 on %.0f um2 of rows: %.1f%%" [expr {$cell_area / 1e6}] \
  [expr {$row_area / 1e6}] [expr {100 * $cell_area / $row_area}]]
dict for {group insts} $groups {
  set insts [lsort -unique $insts]
  set inside 0
  set heights {}
  foreach inst $insts {
    set box [$inst getBBox]
    if {[$box xMin] >= $spine_left && [$box xMax] <= $spine_right && [$box yMin] >= $spine_bottom \
        && [$box yMax] <= $spine_top} {
      incr inside
    }
    lappend heights [ord::dbu_to_microns [$box yMin]]
  }
  if {[llength $insts]} {
    puts $summary [format "%s registers: %d, %d in the spine, y %.1f to %.1f um" $group [llength $insts] $inside \
      [tcl::mathfunc::min {*}$heights] [tcl::mathfunc::max {*}$heights]]
  }
}
set file [open $level_dir/7_place_endpoints.txt]
set violations [regexp -all {VIOLATED} [read $file]]
close $file
puts $summary "failing setup endpoints: $violations"
close $summary
report_worst_slack -max >> $level_dir/7_place_summary.txt
report_tns -max >> $level_dir/7_place_summary.txt
report_checks -path_delay max -scenes ss -path_group core_clk -group_path_count 10 -endpoint_path_count 1 \
  -format end >> $level_dir/7_place_summary.txt
