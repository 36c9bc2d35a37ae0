# Partition floorplan: outline, bank macros, rows, taps and pins
source flow/setup.tcl
read_stage $level_dir/2_scan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# The outline is the specification's, fixed at RTL freeze: the scan netlist of
# that time at 53% utilization in the plan's 93 x 96 um aspect, a core of
# 88.614 x 91.530 um and a die of 90.774 x 93.690 um (8,504.6 um2 of at most
# 8,505). The core sits four rows inside the die, clear of the edge pins. The
# utilization of the netlist that is placed now is reported against it.
set core_width 88.614
set core_height 91.530
set margin [expr {4 * $row_height}]

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
utl::info FLW 10 [format "cells and macros %.0f um2, core %.3f x %.3f um (%.1f%%), die %.3f x %.3f um" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}] \
  $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
suppress_message PPL 70

# Bank macros
# This is the south-west partition, with the spine to the east and the channel
# between partition rows to the north. Each macro is mirrored so that its pin
# edge faces east, into the logic.
# The macros stand in two columns against the west edge, bank 0 and bank 1
# (which share a floating-point adder) in the east column, banks 2 and 3 in
# the west one, each bank's south of its partner. With the macros along the
# south edge, the east-edge pins beside the easternmost macro could only leave
# through the gap between it and the edge, since no horizontal layer crosses
# a macro below M5: global routing overflowed there, on 889 cells with one
# macro to each quarter of the core and on 482 with the macros packed west.
# Against the west edge, the east two thirds of the core are free of macros
# over the whole height of the pin edge.
set column_gap 10.0
set row_gap 6.0
set macro_halo 2.0
foreach inst $macros {
  if {![regexp {u_bank([0-3])} [$inst getName] -> bank]} {
    utl::error FLW 11 "macro [$inst getName] belongs to no bank slice"
  }
  set master [$inst getMaster]
  set macro_width [expr {[$master getWidth] / double($dbu)}]
  set macro_height [expr {[$master getHeight] / double($dbu)}]
  set column [expr {$bank < 2 ? 1 : 0}]
  set row [expr {$bank % 2}]
  set x [expr {$margin + $column * ($macro_width + $column_gap)}]
  set y [expr {$margin + $row * ($macro_height + $row_gap)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  $inst setPlacementStatus LOCKED

  # keep-out for the global placer, which does not see the cut rows
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# taps, with the rows cut back around each macro as its keep-out
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Signal pins stand on the east edge, on M4 at three tracks' spacing, from the
# north-east corner (nearest the die centre) down: clock, reset and scan
# enable, the bank controls, the broadcast lane by lane, then the response. At
# two tracks the router had no M4 track to spare beside any pin, and the rows
# behind them filled up (runs/partition_route.rst). What the east edge can't
# hold goes onto the north edge on M5, from the same corner westward, where the
# top reaches it from the channel between the partition rows.
set pins {core_clk rst_core_n scan_en}
foreach bus {cmd_bank_valid cmd_kind cmd_opcode cmd_bank_lane} {
  set width [llength [get_ports $bus\[*\]]]
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins "$bus\[$bit\]"
  }
}
for {set lane 0} {$lane < 8} {incr lane} {
  for {set bit 0} {$bit < 7} {incr bit} {
    lappend pins "cmd_row\[[expr {7 * $lane + $bit}]\]"
  }
  lappend pins "cmd_chan\[$lane\]"
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend pins "cmd_operand\[[expr {32 * $lane + $bit}]\]"
    lappend pins "cmd_compare\[[expr {32 * $lane + $bit}]\]"
  }
}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend pins "rsp_data\[$bit\]"
}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
if {[llength $pins] != [llength [$block getBTerms]]} {
  utl::error FLW 12 "[llength $pins] pins listed for [llength [$block getBTerms]] ports"
}

# M4 and M5 tracks both start 12 nm from the die origin, at 48 nm pitch.
set track_offset 0.012
set track_pitch 0.048
set pin_tracks 3
set pin_pitch [expr {$pin_tracks * $track_pitch}]
set first_track [expr {ceil(($margin - $track_offset) / $track_pitch)}]
set last_track [expr {floor(($die_height - $margin - $track_offset) / $track_pitch)}]
set east_slots [expr {int(($last_track - $first_track) / $pin_tracks) + 1}]

# east edge from the north-east corner down
set y [expr {$track_offset + $last_track * $track_pitch}]
foreach pin [lrange $pins 0 [expr {$east_slots - 1}]] {
  place_pin -pin_name $pin -layer M4 -location [list $die_width $y] \
    -pin_size {0.096 0.024} -force_to_die_boundary
  set y [expr {$y - $pin_pitch}]
}

# North edge from the north-east corner westward, at four tracks, since the
# response registers and their port buffers crowd the rows below these pins.
# The M5 supply straps (pdn.tcl:
# pairs 0.312 um wide, 0.3 um into the core and every 5.4 um) run up to the
# core's top row, so a pin's track must keep clear of them.
set strap_start [expr {$margin + 0.24}]
set strap_width 0.312
set strap_pitch 5.4
set strap_clearance 0.072
set north_pin_tracks 4
set north [lrange $pins $east_slots end]
if {[llength $north]} {
  utl::info FLW 13 "[llength $north] pins on the north edge"
  set track [expr {floor(($die_width - $margin - $track_offset) / $track_pitch)}]
  foreach pin $north {
    while 1 {
      set x [expr {$track_offset + $track * $track_pitch}]
      if {$x < $margin} {
        utl::error FLW 14 "pins do not fit on the east and north edges"
      }
      set strap_x [expr {fmod($x - $strap_start + $strap_pitch, $strap_pitch)}]
      if {$strap_x > $strap_width + $strap_clearance && $strap_x < $strap_pitch - $strap_clearance} {
        break
      }
      set track [expr {$track - 1}]
    }
    place_pin -pin_name $pin -layer M5 -location [list $x $die_height] \
      -pin_size {0.024 0.096} -force_to_die_boundary
    set track [expr {$track - $north_pin_tracks}]
  }
}

write_stage $level_dir/3_floorplan.odb
