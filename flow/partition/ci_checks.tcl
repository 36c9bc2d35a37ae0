# CI checks of the placed partition: constraints, macros and supplies
source flow/setup.tcl
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$level_dir/6_scan_chains.odb"}]
read_stage $odb
set block [ord::get_db_block]
set failures 0

# An unmatched object query in the SDC stops the session here.
set mode $::env(MODE)
read_constraints $mode

# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, so in shift mode the gated registers read as unclocked and their
# endpoints as unconstrained. Those two checks run in the functional mode.
if {$mode eq "shift"} {
  set clean [check_setup -verbose -no_input_delay -no_output_delay -multiple_clock \
    -loops -generated_clocks]
} else {
  set clean [check_setup -verbose]
}
if {!$clean} {
  utl::warn FLW 30 "check_setup finds faults in mode $mode"
  incr failures
}

# macros fixed inside the die on the manufacturing grid, overlapping nothing
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    utl::warn FLW 31 "$name is not fixed"
    incr failures
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    utl::warn FLW 32 "$name lies outside the die"
    incr failures
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    utl::warn FLW 33 "$name is off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::warn FLW 34 "$name overlaps [$other getName]"
      incr failures
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 4} {
  utl::warn FLW 35 "[llength $macros] macros, four expected"
  incr failures
}

# Every supply pin is on its net, and each net's grid is connected. Cells are
# not on rows before detailed placement, so the grid is checked on its own.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::warn FLW 36 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr failures
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    utl::warn FLW 37 "$net: $message"
    incr failures
  }
}

if {$failures} {
  utl::error FLW 39 "$failures CI check failures in mode $mode on $odb"
}
utl::info FLW 38 "CI checks pass in mode $mode on $odb"
