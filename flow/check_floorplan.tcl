# Partition floorplan and scan targets, held against a placed database
source flow/setup.tcl
read_stage $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  utl::warn FLW 50 $message
  incr failures
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# targets
# Placement repair adds buffers to the netlist that sized the core at 53%.
set target_utilization 0.53
set utilization_below 0.05
set utilization_above 0.07
set target_halo 2.0
set target_top_layer M5
set target_pin_pitch 0.144
set target_chains 4

# routing layers, in the flow settings and in the database
if {$max_routing_layer ne $target_top_layer} {
  fail "flow routes up to $max_routing_layer, the partition owns layers up to $target_top_layer"
}
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
# signal wires are walked path by path, shape by shape
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $path_itr begin $wire
    set above 0
    while {!$above && [$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set layer [$path_shape cget -layer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
          set above 1
          break
        }
      }
    }
    if {$above} {
      fail "[$net getName] is routed above $target_top_layer"
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}

# utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
utl::info FLW 51 [format "utilization %.1f%% (target %.0f%%, %.0f below to %.0f above)" \
  [expr {100 * $utilization}] [expr {100 * $target_utilization}] \
  [expr {100 * $utilization_below}] [expr {100 * $utilization_above}]]
if {$utilization < $target_utilization - $utilization_below ||
    $utilization > $target_utilization + $utilization_above} {
  fail [format "utilization %.1f%% is off the target" [expr {100 * $utilization}]]
}

# bank macros: one per slice, at the south end of its strip, bank 0 next to
# the spine, pin edge facing east
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![regexp {u_bank([0-3])\.} [$inst getName] -> bank]} {
      fail "macro [$inst getName] is in no bank slice"
      continue
    }
    lappend macros [list $bank $inst]
  }
}
if {[llength $macros] != 4} {
  fail "[llength $macros] bank macros, four expected"
}
# two columns against the west edge: banks 0 and 1 in the east column, 2 and 3
# in the west one, each even bank south of its partner
set boxes {}
foreach entry $macros {
  lassign $entry bank inst
  dict set boxes $bank [$inst getBBox]
  if {[$inst getOrient] ne "MY"} {
    fail "[$inst getName] is [$inst getOrient], MY faces its pins east"
  }
}
if {[dict size $boxes] == 4} {
  if {[microns [expr {[[dict get $boxes 2] xMin] - [$core xMin]}]] > 0.5} {
    fail "bank 2's macro is not against the west edge of the core"
  }
  foreach {east west} {0 2 1 3} {
    if {[[dict get $boxes $east] xMin] <= [[dict get $boxes $west] xMax]} {
      fail "bank $east's macro is not east of bank $west's"
    }
  }
  foreach {south north} {0 1 2 3} {
    if {[[dict get $boxes $south] yMax] >= [[dict get $boxes $north] yMin]} {
      fail "bank $south's macro is not south of bank $north's"
    }
  }
  foreach bank {0 2} {
    if {[microns [expr {[[dict get $boxes $bank] yMin] - [$core yMin]}]] > 0.5} {
      fail "bank $bank's macro is not at the south end of the core"
    }
  }
}

# keep-outs: no row and no cell within the halo of a macro, cells only once
# they are legalized on rows
set first_row [[lindex [$block getRows] 0] getBBox]
set row_height [$first_row dy]
set legalized 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ([lindex [$inst getOrigin] 1] - [$core yMin]) % $row_height} {
    set legalized 0
    break
  }
}
utl::info FLW 54 [expr {$legalized ? "cells are legalized" : "cells are not legalized yet, only rows are held to the keep-outs"}]
set halo [expr {round($target_halo * $dbu)}]
foreach entry $macros {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      fail "row [$row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
  foreach other [expr {$legalized ? [$block getInsts] : {}}] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x1 && $x0 < [$other_box xMax] && [$other_box yMin] < $y1 && $y0 < [$other_box yMax]} {
      fail "[$other getName] is placed in the keep-out of [$inst getName]"
      break
    }
  }
}

# pins: east edge on M4, or the north edge on M5, at three tracks or wider
set die [$block getDieArea]
set east {}
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $target_top_layer} {
          fail "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "[$bterm getName] has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMax] == [$die xMax] && $layer eq "M4"} {
    lappend east [list [$box yMin] [$bterm getName]]
  } elseif {[$box yMax] == [$die yMax] && $layer eq "M5"} {
    lappend north [list [$box xMin] [$bterm getName]]
  } else {
    fail "[$bterm getName] is on $layer away from the east and north edges"
  }
}
foreach side {east north} {
  set previous ""
  foreach entry [lsort -integer -index 0 [set $side]] {
    lassign $entry position name
    if {$previous ne "" && [microns [expr {$position - [lindex $previous 0]}]] < $target_pin_pitch - 1e-6} {
      fail "$name is closer than $target_pin_pitch um to [lindex $previous 1]"
    }
    set previous $entry
  }
}
if {[llength $north] && [llength $east] * $target_pin_pitch < [microns [$die dy]] - 4.0} {
  fail "[llength $north] pins spill north while the east edge has room"
}
utl::info FLW 52 "[llength $east] pins east, [llength $north] north"

# scan: every flop a scan flop, SE on scan_en, four balanced chains
proc scan_sinks {net inverted} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend sinks [list flop $inst $inverted]
    } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[scan_sinks [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend sinks [list port $bterm $inverted]
    }
  }
  return $sinks
}

proc driven_by_port {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    fail "[$inst getName] ($master) has no scan twin"
  }
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {![driven_by_port [[$inst findITerm SE] getNet] scan_en]} {
      fail "SE of [$inst getName] does not come from scan_en"
    }
  }
}

set chained 0
set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set inverted 0
  set length 0
  set last ""
  while 1 {
    set sinks [scan_sinks $net $inverted]
    if {[llength $sinks] != 1} {
      fail "chain $chain breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}] ([llength $sinks] scan loads)"
      break
    }
    lassign [lindex $sinks 0] kind object inverted
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on [$object getName]"
      }
      break
    }
    if {[incr length] > $scan_flops} {
      fail "chain $chain loops"
      break
    }
    set last $object
    set net [[$object findITerm QN] getNet]
    set inverted [expr {!$inverted}]
    if {$net eq "NULL"} {
      fail "chain $chain stops at [$object getName], whose QN is open"
      break
    }
  }
  if {$last ne "" && [string match {*.meta*} [$last getName]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
  incr chained $length
  utl::info FLW 53 "chain $chain: $length flops, scan_out inverted $inverted"
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths $lengths differ by more than one"
}

if {$failures} {
  utl::error FLW 59 "$failures floorplan or scan target misses in $::env(CHECK_ODB)"
}
utl::info FLW 58 "floorplan and scan targets met in $::env(CHECK_ODB)"
