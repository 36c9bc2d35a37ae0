# Top floorplan targets, held against a database of any stage from the floorplan on
source flow/top/setup.tcl
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  utl::warn FLW 180 $message
  incr failures
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# targets
set target_aspect 1.2
set channel_limit 12.0
# A queue pair's pin-access channel is drawn 5 um wide, and place_macro may shift each macro a few nanometres.
set access_channel_min 4.0
set access_channel_max 6.0
set target_top_layer M7
set partition_top_layer M5
set pin_edges {
  north {req_* ret_* core_clk rst_core_n}
  south {tile_wr_* tile_rd_* tile_rsp_* ahb_* fab_clk rst_fab_n scan_*}
  west {ft_in*}
  east {ft_out*}
}
set pin_layers {north {M5 M7} south {M5 M7} west M6 east M6}

# outline
set die [$block getDieArea]
if {[$die dx] == 0 || [$die dy] == 0} {
  utl::error FLW 181 "$::env(CHECK_ODB) has no die area"
}
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set rows [$block getRows]
if {![llength $rows]} {
  utl::error FLW 182 "$::env(CHECK_ODB) has no rows"
}
# The floorplan snaps the width to the site, so the ratio holds to within one site.
set site_width [microns [[[lindex $rows 0] getSite] getWidth]]
utl::info FLW 183 [format "outline %.3f x %.3f um, %.4f:1" $die_width $die_height [expr {$die_width / $die_height}]]
if {abs($die_width - $target_aspect * $die_height) > $site_width} {
  fail [format "outline %.3f x %.3f um is %.4f:1, not %.1f:1" $die_width $die_height \
    [expr {$die_width / $die_height}] $target_aspect]
}

# partitions and queue macros by master
set partitions {}
set queue_macros {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $partition} {
    lappend partitions $inst
  } elseif {$master_name eq $macro_name} {
    lappend queue_macros $inst
  } else {
    continue
  }
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  }
}

# 2 x 2 around the spine, one partition to a quadrant
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set quadrants {}
foreach inst $partitions {
  set box [$inst getBBox]
  set column [expr {([$box xMin] + [$box xMax]) / 2.0 < $centre_x ? "west" : "east"}]
  set row [expr {([$box yMin] + [$box yMax]) / 2.0 < $centre_y ? "south" : "north"}]
  if {[dict exists $quadrants $row$column]} {
    fail "[$inst getName] and [[dict get $quadrants $row$column] getName] are both $row-$column"
  }
  dict set quadrants $row$column $inst
}
set spine_west [$die xMin]
set spine_east [$die xMax]
if {[llength $partitions] != 4 || [dict size $quadrants] != 4} {
  fail "[llength $partitions] partitions in [dict size $quadrants] quadrants, four expected"
} else {
  set spine_west [expr {max([[[dict get $quadrants southwest] getBBox] xMax], [[[dict get $quadrants northwest] getBBox] xMax])}]
  set spine_east [expr {min([[[dict get $quadrants southeast] getBBox] xMin], [[[dict get $quadrants northeast] getBBox] xMin])}]
  utl::info FLW 184 [format "spine %.3f um wide, from x = %.3f to %.3f um" \
    [microns [expr {$spine_east - $spine_west}]] [microns $spine_west] [microns $spine_east]]
  if {$spine_east <= $spine_west} {
    fail "the partition columns leave no spine between them"
  } elseif {abs(($spine_west + $spine_east) / 2.0 - $centre_x) > 0.5 * $dbu} {
    fail [format "the spine's centre lies %.3f um off the die's" [microns [expr {($spine_west + $spine_east) / 2.0 - $centre_x}]]]
  }

  # channel between the partition rows
  foreach column {west east} {
    set south [dict get $quadrants south$column]
    set north [dict get $quadrants north$column]
    set channel [microns [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]]
    utl::info FLW 185 [format "channel between %s and %s %.3f um" [$south getName] [$north getName] $channel]
    if {$channel <= 0 || $channel > $channel_limit} {
      fail [format "channel between %s and %s is %.3f um, limit %.1f um" [$south getName] [$north getName] \
        $channel $channel_limit]
    }
  }

  # Each copy is mirrored so that its ports, on two edges of the master, face the spine and the row channel.
  foreach quadrant [dict keys $quadrants] {
    set inst [dict get $quadrants $quadrant]
    set box [$inst getBBox]
    set west [string match *west $quadrant]
    set south [string match south* $quadrant]
    set spine_edge [expr {$west ? [$box xMax] : [$box xMin]}]
    set channel_edge [expr {$south ? [$box yMax] : [$box yMin]}]
    set pins 0
    set away 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      incr pins
      set pin [$iterm getBBox]
      set to_spine [expr {abs(($west ? [$pin xMax] : [$pin xMin]) - $spine_edge)}]
      set to_channel [expr {abs(($south ? [$pin yMax] : [$pin yMin]) - $channel_edge)}]
      if {$to_spine > 10 && $to_channel > 10} {
        incr away
      }
    }
    utl::info FLW 186 "[$inst getName] $quadrant, [$inst getOrient], $pins signal pins"
    if {$away} {
      fail "[$inst getName] ([$inst getOrient]) has $away of $pins pins away from its edges facing the spine and the channel"
    }
  }
}

# Queue macros: every signal pin on one side edge, facing the pins of a partner across an access channel
# without rows.
set pin_sides {}
foreach inst $queue_macros {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMax] == [$box xMax]} {
      lappend sides east
    } elseif {[$pin xMin] == [$box xMin]} {
      lappend sides west
    } else {
      lappend sides inside
    }
  }
  set sides [lsort -unique $sides]
  if {[llength $sides] != 1 || $sides eq "inside"} {
    fail "[$inst getName] ([$inst getOrient]) has pins on $sides"
    continue
  }
  dict set pin_sides $inst $sides
}
if {[llength $queue_macros] != 4} {
  fail "[llength $queue_macros] queue macros, four expected"
}
foreach inst [dict keys $pin_sides] {
  set side [dict get $pin_sides $inst]
  set box [$inst getBBox]
  set partner ""
  set gap 0
  foreach other [dict keys $pin_sides] {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$box yMin] >= [$other_box yMax]} {
      continue
    }
    set distance [expr {$side eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
    if {$distance >= 0 && ($partner eq "" || $distance < $gap)} {
      set partner $other
      set gap $distance
    }
  }
  if {$partner eq ""} {
    fail "[$inst getName] ([$inst getOrient]) faces its pins $side to no other queue macro"
    continue
  }
  if {[dict get $pin_sides $partner] eq $side} {
    fail "[$inst getName] ([$inst getOrient]) faces its pins $side to the back of [$partner getName] ([$partner getOrient])"
    continue
  }
  set width [microns $gap]
  if {$width < $access_channel_min || $width > $access_channel_max} {
    fail [format "%s and %s share a %.3f um access channel, %.0f to %.0f um expected" [$inst getName] \
      [$partner getName] $width $access_channel_min $access_channel_max]
  }
  if {[$inst getName] < [$partner getName]} {
    utl::info FLW 187 [format "%s and %s face a %.3f um access channel" [$inst getName] [$partner getName] $width]
  }
  set partner_box [$partner getBBox]
  set channel [odb::new_Rect [expr {min([$box xMax], [$partner_box xMax])}] [expr {max([$box yMin], [$partner_box yMin])}] \
    [expr {max([$box xMin], [$partner_box xMin])}] [expr {min([$box yMax], [$partner_box yMax])}]]
  foreach row $rows {
    if {[overlap [$row getBBox] $channel]} {
      fail "row [$row getName] enters the access channel of [$inst getName]"
      break
    }
  }
}

# Pins: every port on its interface's edge and layers. M5 is allowed only on the spine's own stretch of the
# north and south edges.
set misplaced {}
set edge_counts {north 0 south 0 west 0 east 0}
set ft_heights {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bus [regsub {\[.*} $name ""]
  set expected ""
  dict for {edge patterns} $pin_edges {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  if {$expected eq ""} {
    dict lappend misplaced "$bus belongs to no interface edge" $name
    continue
  }
  set boxes {}
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      continue
    }
    lappend boxes {*}[$pin getBoxes]
  }
  if {![llength $boxes]} {
    dict lappend misplaced "$bus is not placed" $name
    continue
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {[$box yMax] == [$die yMax]} {
      set edge north
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
    } elseif {[$box xMin] == [$die xMin]} {
      set edge west
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
    } else {
      dict lappend misplaced "$bus is off the die edge" $name
      continue
    }
    if {$edge ne $expected} {
      dict lappend misplaced "$bus is on the $edge edge, not the $expected edge" $name
    } elseif {$layer ni [dict get $pin_layers $edge]} {
      dict lappend misplaced "$bus is on $layer on the $edge edge" $name
    } elseif {$layer eq "M5" && ([$box xMin] < $spine_west || [$box xMax] > $spine_east)} {
      dict lappend misplaced "$bus is on M5 over a partition" $name
    }
    dict incr edge_counts $edge
    if {[regexp {^ft_(in|out)\[(\d+)\]$} $name -> direction bit]} {
      dict lappend ft_heights $bit [expr {[$box yMin] + [$box yMax]}]
    }
  }
}
dict for {problem names} $misplaced {
  fail "[llength [lsort -unique $names]] pins: $problem (first [lindex $names 0])"
}
set crooked 0
dict for {bit heights} $ft_heights {
  if {[llength $heights] != 2 || [lindex $heights 0] != [lindex $heights 1]} {
    incr crooked
  }
}
if {$crooked} {
  fail "$crooked feedthrough bits do not cross the block at one height"
}
utl::info FLW 188 "pins: [dict get $edge_counts north] north, [dict get $edge_counts south] south,\
  [dict get $edge_counts west] west, [dict get $edge_counts east] east"

# routing layers, as the database holds them and as the flow sets them
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
proc layer_name {level} {
  global tech
  set layer [$tech findRoutingLayer $level]
  return [expr {$layer eq "NULL" ? "level $level" : [$layer getName]}]
}
proc check_routing_layers {source} {
  global block top_level target_top_layer
  set signal [$block getMaxRoutingLayer]
  set clock [$block getMaxLayerForClock]
  utl::info FLW 192 "$source routes signals up to [layer_name $signal] and clocks up to [layer_name $clock]"
  if {$signal != $top_level} {
    fail "$source routes signals up to [layer_name $signal], the top's layers end at $target_top_layer"
  }
  if {$clock < 1 || $clock > $top_level} {
    fail "$source routes clocks up to [layer_name $clock], above $target_top_layer"
  }
}
check_routing_layers "the database"
top_routing_layers
check_routing_layers "the flow"

# Signal wires stay on M7 and below, and off the partitions' own layers inside them. A wire may reach 1 um
# into a partition to meet its pins.
set partition_level [[$tech findLayer $partition_top_layer] getRoutingLevel]
set reach [expr {round(1.0 * $dbu)}]
set cores {}
foreach inst $partitions {
  set box [$inst getBBox]
  lappend cores [odb::new_Rect [expr {[$box xMin] + $reach}] [expr {[$box yMin] + $reach}] \
    [expr {[$box xMax] - $reach}] [expr {[$box yMax] - $reach}]]
}
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set above {}
set inside {}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set high 0
  set low 0
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set layer [$path_shape cget -layer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      set level [$layer getRoutingLevel]
      if {$level > $top_level} {
        set high 1
      } elseif {$level <= $partition_level && !$low} {
        set shape [$path_shape cget -shape]
        foreach core $cores {
          if {[overlap $shape $core]} {
            set low 1
          }
        }
      }
    }
  }
  if {$high} {
    lappend above [$net getName]
  }
  if {$low} {
    lappend inside [$net getName]
  }
}
utl::info FLW 189 "$routed signal nets with wires"
if {[llength $above]} {
  fail "[llength $above] signal nets are routed above $target_top_layer (first [lindex $above 0])"
}
if {[llength $inside]} {
  fail "[llength $inside] signal nets are routed on $partition_top_layer or below inside a partition (first [lindex $inside 0])"
}

# M8 and M9 carry the supply mesh, once the grid is in
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} || ![llength [$net getSWires]]} {
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  foreach layer {M8 M9} {
    if {$layer ni $layers} {
      fail "[$net getName] has no supply wire on $layer"
    }
  }
  utl::info FLW 193 "[$net getName] wires on [lsort -unique $layers]"
}

if {$failures} {
  utl::error FLW 190 "$failures top floorplan target misses in $::env(CHECK_ODB)"
}
utl::info FLW 191 "top floorplan targets met in $::env(CHECK_ODB)"
