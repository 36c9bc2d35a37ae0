# tau_top power grid: spine rails and straps, an M8/M9 mesh over the die, stacks into the partitions
source flow/top/setup.tcl

read_top_stage $level_dir/3_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The bumps land on the M9 straps, which are the block's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails and straps under the top's own cells
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Mesh over the whole die. M8 runs east to west across the partitions and the spine, M9 north to south. A
# VDD and a VSS strap every 5.4 um on each layer, at the wide-metal spacing of 1 um; at twice that pitch the
# static drop at the sign-off powers was 8.6% (VDD) and 7.2% (VSS), most of it along the partitions' M5
# straps between the stacks.
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset \
  -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset \
  -extend_to_boundary

# The kit's default via arrays break the V6 and V8 spacing rules, so the cut pitch is set on every
# connection that stacks through M6 and M7 or joins M8 to M9. In the spine the stacks keep four rows of cuts:
# a stack as tall as the M8 strap cuts every M6 track under it, and with a strap every 2.7 um the global route
# overflowed by 663 tracks in the spine and 286 in the north band. The spine's cells draw about 0.15 mA a stack.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Queue macros: their M4 rails meet M5 straps at twice the spine's density, with six rows of cuts up to M8.
# Each macro draws about 12 mA; through the spine's straps and stacks alone it lost 3.2% (VDD) and 3.4% (VSS).
define_pdn_grid -name queue -macro -cells $macro_name -voltage_domains CORE -halo {2.0 1.0 2.0 1.0}
add_pdn_stripe -grid queue -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid queue -layers {M4 M5}
add_pdn_connect -grid queue -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

# Partitions: the mesh drops onto their M5 supply pins through stacked vias. The stack under a 1.6 um M8
# strap would take 20 rows of cuts and leave M6 1.536 um tall, against the kit's largest M6 width of 0.64 um
# in that direction (DRC rule M6.W.2). Eight rows leave 0.600 um. With 8.2 to 11.8 ohm a cut on V5 to V7, a
# stack of one column and eight rows is about 3.5 ohm.
define_pdn_grid -name partitions -macro -cells $partition -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# M5 over the partitions, which their abstract leaves out of its obstructions (flow/top/abstract.tcl), is blocked
# before the grid is made: pdngen cuts the top's M5 straps only where they meet another shape, so without the
# blockage they ran on across the mirrored east partitions, between the partitions' own straps, and met their M5
# pins (an LVS short of VDD and VSS through scan_out[2] of u_part2 and u_part3), while the straps east of x 217.7
# um crossed the whole die and the channel step below, which goes by a shape's centre, took them out whole,
# leaving the east ends of both bands without M5 (most of the top's IR drop, runs/top_grid_blockage.rst). A
# partition's own M5 pins stay open: along each edge that has them, the strip as deep as the pins is blocked
# only between them, 0.1 um clear of each.
set m5 [[[ord::get_db] getTech] findLayer M5]
set clearance [expr {round(0.1 * $dbu)}]
set reach [expr {round(1.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set windows {north {} south {} east {} west {}}
  set depth {north 0 south 0 east 0 west 0}
  foreach iterm [$inst getITerms] {
    set mpins [[$iterm getMTerm] getMPins]
    if {[llength $mpins] != 1 || [[[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer] getName] ne "M5"} {
      continue
    }
    set pin [$iterm getBBox]
    foreach {edge distance low high} [list north [expr {$y1 - [$pin yMin]}] [$pin xMin] [$pin xMax] \
        south [expr {[$pin yMax] - $y0}] [$pin xMin] [$pin xMax] \
        east [expr {$x1 - [$pin xMin]}] [$pin yMin] [$pin yMax] \
        west [expr {[$pin xMax] - $x0}] [$pin yMin] [$pin yMax]] {
      if {$distance < $reach} {
        dict lappend windows $edge [list [expr {$low - $clearance}] [expr {$high + $clearance}]]
        dict set depth $edge [expr {max([dict get $depth $edge], $distance)}]
      }
    }
  }
  set north [dict get $depth north]
  set south [dict get $depth south]
  set east [dict get $depth east]
  set west [dict get $depth west]
  odb::dbObstruction_create $block $m5 [expr {$x0 + $west}] [expr {$y0 + $south}] [expr {$x1 - $east}] [expr {$y1 - $north}]
  set opened 0
  foreach edge {north south east west} {
    set cut [dict get $depth $edge]
    if {$cut == 0} {
      continue
    }
    if {$edge in {north south}} {
      set from $x0
      set to $x1
    } else {
      set from [expr {$y0 + $south}]
      set to [expr {$y1 - $north}]
    }
    set start $from
    foreach window [lsort -integer -index 0 [dict get $windows $edge]] {
      lassign $window low high
      if {$low > $start} {
        switch $edge {
          north {odb::dbObstruction_create $block $m5 $start [expr {$y1 - $cut}] $low $y1}
          south {odb::dbObstruction_create $block $m5 $start $y0 $low [expr {$y0 + $cut}]}
          east {odb::dbObstruction_create $block $m5 [expr {$x1 - $cut}] $start $x1 $low}
          west {odb::dbObstruction_create $block $m5 $x0 $start [expr {$x0 + $cut}] $low}
        }
      }
      set start [expr {max($start, $high)}]
      incr opened
    }
    if {$start < $to} {
      switch $edge {
        north {odb::dbObstruction_create $block $m5 $start [expr {$y1 - $cut}] $to $y1}
        south {odb::dbObstruction_create $block $m5 $start $y0 $to [expr {$y0 + $cut}]}
        east {odb::dbObstruction_create $block $m5 [expr {$x1 - $cut}] $start $x1 $to}
        west {odb::dbObstruction_create $block $m5 $x0 $start [expr {$x0 + $cut}] $to}
      }
    }
  }
  utl::info FLW 30 "[$inst getName]: M5 blocked, $opened pin windows left open"
}

pdngen

# The channels between a south and a north partition hold no rows, so the top grid's M5 straps there feed
# nothing; they stood beside the partitions' edge pins on M5, where the detailed route left its shorts. The
# straps in a channel and their stacks to M8 come out; the M8 and M9 mesh above stays.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    lappend partitions [$inst getBBox]
  }
}
set channels {}
foreach south $partitions {
  foreach north $partitions {
    if {[$north yMin] > [$south yMax] && [$north xMin] == [$south xMin] && [$north xMax] == [$south xMax]} {
      lappend channels [list [$south xMin] [$south yMax] [$south xMax] [$north yMin]]
    }
  }
}
set channel_layers {M5 V5 M6 V6 M7 V7}
# A strap ends half a micron inside the partitions on either side, so a shape counts by its centre.
proc inside_channel {box} {
  global channels
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}
proc box_layers {box} {
  if {[set via [$box getTechVia]] ne "NULL" || [set via [$box getBlockVia]] ne "NULL"} {
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return [list [[$box getTechLayer] getName]]
}
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set layers [box_layers $box]
      if {[lsearch -exact {M8 M9} [lindex $layers end]] >= 0 && [lindex $layers 0] ne "M7"} {
        continue
      }
      if {[lsearch -exact $channel_layers [lindex $layers 0]] < 0 || ![inside_channel $box]} {
        continue
      }
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
if {[llength $channels] != 2 || $removed == 0} {
  utl::error FLW 133 "[llength $channels] channels between partitions, $removed grid shapes in them"
}
utl::info FLW 133 "[llength $channels] channels between partitions: $removed M5 straps and stack vias below M8 removed"

source flow/top/grid_check.tcl
check_top_m5_straps

# M8 and M9 have no resistance in the platform's values, which stops any drop analysis of this grid.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage $level_dir/4_pdn.odb
