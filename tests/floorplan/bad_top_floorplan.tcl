# A bad input for the top's floorplan check: a copy of the top database with the targets in SPOILS spoiled
# (by default all of them), written to BAD_ODB for flow/top/check_floorplan.tcl to reject.
source flow/top/setup.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set spoils [expr {[info exists ::env(SPOILS)] ? $::env(SPOILS) : "outline channel mirror queue ahb layers"}]

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 195 "no instance $name to spoil"
  }
  return $inst
}

# turned in place, with its box where it was
proc turn {inst orientation} {
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  $inst setPlacementStatus PLACED
  $inst setOrient $orientation
  set turned [$inst getBBox]
  lassign [$inst getOrigin] origin_x origin_y
  $inst setOrigin [expr {$origin_x + $x - [$turned xMin]}] [expr {$origin_y + $y - [$turned yMin]}]
  set turned [$inst getBBox]
  utl::info FLW 196 "[$inst getName] turned to $orientation at [$turned xMin] [$turned yMin] [$turned xMax] [$turned yMax]"
}

# a 10 um wire on a layer, as the only wire of a signal net
proc give_wire {net layer x y} {
  global dbu
  set old_wire [$net getWire]
  if {$old_wire ne "NULL"} {
    odb::dbWire_destroy $old_wire
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x $y
  $encoder addPoint [expr {$x + 10 * $dbu}] $y
  $encoder end
  utl::info FLW 197 "gave [$net getName] a wire on [$layer getName]"
}

# outline 10 um wider
if {"outline" in $spoils} {
  $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 10 * $dbu}] [$die yMax]]
}

# northern partitions 5 um further north
if {"channel" in $spoils} {
  foreach name {u_part1 u_part3} {
    set inst [find_inst $name]
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [$box xMin] [expr {[$box yMin] + 5 * $dbu}]
  }
}

# the south-east copy as the master lies, its ports facing the east edge
if {"mirror" in $spoils} {
  turn [find_inst u_part2] R0
}

# the north-east queue macro flipped, its pins facing the spine's east side and its back its partner's pins
if {"queue" in $spoils} {
  set inst [find_inst {u_return_queue.g_macro\[1\].u_queue.u_macro}]
  turn $inst [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}]
}

# AHB ports mirrored onto the north edge, on the same layers and tracks
if {"ahb" in $spoils} {
  set moved 0
  foreach bterm [$block getBTerms] {
    if {![string match ahb_* [$bterm getName]]} {
      continue
    }
    foreach pin [$bterm getBPins] {
      set shapes {}
      foreach box [$pin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $pin
      set new_pin [odb::dbBPin_create $bterm]
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        odb::dbBox_create $new_pin $layer $x0 [expr {[$die yMax] - $y1}] $x1 [expr {[$die yMax] - $y0}]
      }
      $new_pin setPlacementStatus PLACED
    }
    incr moved
  }
  if {!$moved} {
    utl::error FLW 198 "found no AHB port to move"
  }
}

# routing up to M8, one net routed there and one on M5 inside u_part0
if {"layers" in $spoils} {
  $block setMaxRoutingLayer [[$tech findLayer M8] getRoutingLevel]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
      lappend nets $net
      if {[llength $nets] == 2} {
        break
      }
    }
  }
  set box [[find_inst u_part0] getBBox]
  give_wire [lindex $nets 0] [$tech findLayer M8] [expr {[$box xMin] + 20 * $dbu}] [expr {[$box yMin] + 20 * $dbu}]
  give_wire [lindex $nets 1] [$tech findLayer M5] [expr {[$box xMin] + 20 * $dbu}] [expr {[$box yMin] + 30 * $dbu}]
}

ord::write_db $::env(BAD_ODB)
utl::info FLW 199 "spoiled $spoils in $::env(BAD_ODB)"
