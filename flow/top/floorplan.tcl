# tau_top floorplan: outline, partitions, queue macros, rows and pins
source flow/top/setup.tcl

open_session
read_partition_models
read_db $level_dir/2_scan.odb
design_settings

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# objects by master
set partitions {}
set queue_macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $partition} {
    lappend partitions $inst
  } elseif {[$master getName] eq $macro_name} {
    lappend queue_macros $inst
  } else {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set queue_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $queue_macros]
if {[llength $partitions] != 4 || [llength $queue_macros] != 4} {
  utl::error FLW 1 "expected 4 partitions and 4 queue macros, found [llength $partitions] and [llength $queue_macros]"
}

# Outline. The top's own region (the spine, and bands along the north and south edges where the partitions
# leave height over) holds the scan netlist's cells and the queue macros at 48%, since repair and the clock
# tree add a tenth to a fifth. With the four partitions and the channel between their rows this gives the die
# area, and the 1.2:1 aspect its sides. A partition row starts on a multiple of 2.16 um, where the M4 tracks
# and the cell rows meet. place_macro then shifts a mirrored copy by a few nanometres to put its pins on track.
set site_width 0.054
set row_height 0.27
set grid 2.16
set utilization 0.48
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]
set macro_master [[lindex $queue_macros 0] getMaster]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]
set macro_area [expr {4 * $macro_width * $macro_height}]
set top_area [expr {($cell_area + $macro_area) / $utilization}]

set channel [expr {[snap [expr {$partition_height + 8.0}] $grid] - $partition_height}]
set partition_area [expr {4 * $partition_width * $partition_height + 2 * $partition_width * $channel}]
set height [expr {sqrt(($partition_area + $top_area) / 1.2)}]
set stack [expr {2 * $partition_height + $channel}]
set band [expr {max(0, ceil(($height - $stack) / 2 / $grid)) * $grid}]
set south_y $band
set north_y [expr {$band + $partition_height + $channel}]
set die_height [expr {$north_y + $partition_height + $band}]
set die_width [snap [expr {1.2 * $die_height}] $site_width]
set spine_left $partition_width
set spine_right [expr {$die_width - $partition_width}]
set spine_width [expr {$spine_right - $spine_left}]

set region_area [expr {$die_width * $die_height - $partition_area}]
utl::info FLW 2 [format "die %.3f x %.3f um, spine %.3f um wide, bands %.3f um, channel %.3f um,\
  partitions %.3f x %.3f um" $die_width $die_height $spine_width $band $channel $partition_width $partition_height]
utl::info FLW 3 [format "top cells %.0f um2 and queue macros %.0f um2 fill %.1f%% of the top's %.0f um2" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $region_area}] $region_area]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site
source $platform_dir/openRoad/make_tracks.tcl
top_routing_layers

# Partition p sits in column p / 2 and row p % 2. Each copy is mirrored so that its port edge, the master's
# east edge, faces the spine and its ports' corner faces the die centre.
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> index
  set east [expr {$index / 2}]
  set north [expr {$index % 2}]
  set orientation [lindex {R0 MX MY R180} [expr {2 * $east + $north}]]
  set x [expr {$east ? $spine_right : 0}]
  set y [expr {$north ? $north_y : $south_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  # place_macro's shift onto the tracks can carry an eastern copy a few nanometres past the die's east
  # edge. Move it back by whole M5 pitches, which keep its north pins on their tracks (place_macro itself
  # refuses a second call, finding the copy in its own way).
  set m5_pitch [expr {int(round(0.048 * $dbu))}]
  set die_xmax [expr {int(round($die_width * $dbu))}]
  set box [$inst getBBox]
  if {[$box xMax] > $die_xmax} {
    set steps [expr {([$box xMax] - $die_xmax + $m5_pitch - 1) / $m5_pitch}]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] - $steps * $m5_pitch}] [$box yMin]
    utl::info FLW 9 [format "%s moved west by %d M5 pitches to %.3f um, inside the die" [$inst getName] $steps \
      [um [[$inst getBBox] xMin]]]
  }
  if {[[$inst getBBox] xMin] < 0 || [[$inst getBBox] xMax] > $die_xmax} {
    utl::error FLW 10 "[$inst getName] stands outside the die"
  }
  $inst setPlacementStatus FIRM
}

# Queue macros: two mirrored pairs stacked north of the spine's centre, below the request and return
# registers. Every pin is on the master's west edge, so the west macro of a pair is flipped and both face
# a shared pin-access channel, which is kept free of cells. The clock and enable pins lie at the master's
# north end, and the channel is open only at its two ends, so the south pair is also flipped north to south:
# its clock pins then face the channel's south end, where their clock buffer stands, and the north pair's
# the north end. Unflipped, the south pair's clock pins lay mid-channel, 33 um from either end; its clock
# buffer was legalized to the macro's far side, and the global route of that clock net ran 56 um round the
# macro (runs/top_route_grid.rst, runs/top_queue_clock.rst).
set access_channel 5.0
set north_band 16.0
set centre_x [expr {$die_width / 2}]
set pair_top [snap [expr {$die_height - $north_band}] 2.16]
# place_macro puts a copy's pins on track by moving it a few nanometres, which made the flipped south pair
# overlap the north one; the pairs stand two rows apart.
set pair_gap [expr {2 * 0.27}]
foreach inst $queue_macros pair {0 0 1 1} side {west east west east} {
  set y [expr {$pair_top - ($pair + 1) * $macro_height - $pair * $pair_gap}]
  if {$side eq "west"} {
    set x [expr {$centre_x - $access_channel / 2 - $macro_width}]
    set orientation [expr {$pair ? "R180" : "MY"}]
  } else {
    set x [expr {$centre_x + $access_channel / 2}]
    set orientation [expr {$pair ? "MX" : "R0"}]
  }
  place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] $y] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Rows. Cells go in the spine and the bands only, so every row beside a partition is cut back to the spine
# less a 2 um halo. The two rows on the north and south edges go too: the outer rail of the second one lost its
# vias to M5 beside the edge pins. The halo around the queue macros leaves no row in their pin-access channel.
set halo 2.0
set site_step [expr {int(round($site_width * $dbu))}]
set spine_row_left [expr {int(round([snap [expr {$spine_left + $halo}] $site_width] * $dbu))}]
set spine_row_sites [expr {int(floor(($spine_width - 2 * $halo) / $site_width))}]
set band_row_sites [expr {int(floor($die_width / $site_width))}]
foreach row [$block getRows] {
  set name [$row getName]
  set row_site [$row getSite]
  set orientation [$row getOrient]
  set y [lindex [$row getOrigin] 1]
  set bottom [um $y]
  set top [um [[$row getBBox] yMax]]
  odb::dbRow_destroy $row
  if {$bottom < 2 * $row_height - 0.001 || $top > $die_height - 2 * $row_height + 0.001} {
    continue
  }
  if {$top > $south_y - $halo && $bottom < $die_height - $band + $halo} {
    odb::dbRow_create $block $name $row_site $spine_row_left $y $orientation HORIZONTAL $spine_row_sites $site_step
  } else {
    odb::dbRow_create $block $name $row_site 0 $y $orientation HORIZONTAL $band_row_sites $site_step
  }
}
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y 1 -row_min_width 3

# Pins, on every second track. North and south pins stand over the spine on M5 and M7, west and east pins on M6.
proc edge_slots {from to layer offset pitch} {
  set slots {}
  set first [expr {int(ceil(($from - $offset) / $pitch))}]
  for {set track $first} {$offset + $track * $pitch <= $to} {incr track 2} {
    lappend slots [list [expr {$offset + $track * $pitch}] $layer]
  }
  return $slots
}

proc bus_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach port [get_ports $pattern] {
      lappend found [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# North and south: each edge's two interfaces share the spine's width at one pin density, the western one
# from the split point westwards and the eastern one from it eastwards. Packed from the die centre instead,
# 910 north pins took 50 um of the 78.6 um spine, and the global route overflowed in the band behind them.
set margin 1.0
set spine_slots [lsort -real -index 0 [concat \
  [edge_slots [expr {$spine_left + $margin}] [expr {$spine_right - $margin}] M5 0.012 0.048] \
  [edge_slots [expr {$spine_left + $margin}] [expr {$spine_right - $margin}] M7 0.016 0.064]]]

proc place_edge {ports slots edge die_width die_height} {
  if {[llength $ports] > [llength $slots]} {
    utl::error FLW 5 "[llength $ports] pins do not fit the $edge edge's [llength $slots] slots"
  }
  foreach name $ports slot [lrange $slots 0 [expr {[llength $ports] - 1}]] {
    lassign $slot position layer
    switch $edge {
      north {set location [list $position [expr {$die_height - 0.096}]]}
      south {set location [list $position 0.096]}
      west {set location [list 0.096 $position]}
      east {set location [list [expr {$die_width - 0.096}] $position]}
    }
    set size [expr {$edge in {north south} ? {0.032 0.192} : {0.192 0.032}}]
    if {$layer eq "M5"} {
      set size {0.024 0.192}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

proc place_split_edge {west_ports east_ports slots edge die_width die_height} {
  set count [expr {[llength $west_ports] + [llength $east_ports]}]
  set step [expr {[llength $slots] / $count}]
  if {$step < 1} {
    utl::error FLW 6 "$count pins do not fit the $edge edge's [llength $slots] spine slots"
  }
  set first [expr {([llength $slots] - ($count - 1) * $step - 1) / 2}]
  set picked {}
  for {set index 0} {$index < $count} {incr index} {
    lappend picked [lindex $slots [expr {$first + $index * $step}]]
  }
  set split [llength $west_ports]
  place_edge $west_ports [lreverse [lrange $picked 0 [expr {$split - 1}]]] $edge $die_width $die_height
  place_edge $east_ports [lrange $picked $split end] $edge $die_width $die_height
}

# North: the request west of core_clk, the return east of it.
place_split_edge [concat core_clk [bus_ports {rst_core_n req_valid req_ready req_opcode* req_mask* req_tag* \
  req_addr* req_operand* req_compare*}]] [bus_ports {ret_valid ret_ready ret_mask* ret_tag* ret_data*}] \
  $spine_slots north $die_width $die_height

# South: the tile port west of fab_clk, the registers and scan east of it.
place_split_edge [concat fab_clk [bus_ports {tile_wr_* tile_rd_* tile_rsp_*}]] [bus_ports {rst_fab_n ahb_* scan_*}] \
  $spine_slots south $die_width $die_height

# West and east: the feedthrough at mid-height, bit for bit straight across, on the M6 tracks that pass
# between the M8 straps of the supply mesh with 0.1 um to spare, every such track in turn. Over a partition the
# stacks into its M5 straps cut every M6 track under an M8 strap, and with the pins on every second track
# regardless, the global route overflowed at the die edges.
set middle [expr {$die_height / 2}]
set ft_count [llength [get_ports ft_in*]]
set strap_base [expr {$mesh_offset - $mesh_width / 2}]
set free_tracks {}
for {set track 0} {0.016 + $track * 0.064 < $die_height - 1.0} {incr track} {
  set y [expr {0.016 + $track * 0.064}]
  set phase [expr {fmod($y - $strap_base + 10 * $mesh_pitch, $mesh_pitch)}]
  set vdd_bottom [expr {$mesh_width + $mesh_spacing}]
  if {($phase > $mesh_width + 0.1 && $phase < $vdd_bottom - 0.1) || $phase > $vdd_bottom + $mesh_width + 0.1 \
      && $phase < $mesh_pitch - 0.1} {
    lappend free_tracks [list [expr {abs($y - $middle)}] $y]
  }
}
set ft_slots {}
foreach track [lrange [lsort -real -index 0 $free_tracks] 0 [expr {$ft_count - 1}]] {
  lappend ft_slots [list [lindex $track 1] M6]
}
set ft_slots [lsort -real -index 0 $ft_slots]
utl::info FLW 7 [format "feedthrough pins from %.3f to %.3f um" [lindex $ft_slots 0 0] [lindex $ft_slots end 0]]
place_edge [bus_ports ft_in*] $ft_slots west $die_width $die_height
place_edge [bus_ports ft_out*] $ft_slots east $die_width $die_height

write_stage $level_dir/3_floorplan.odb
