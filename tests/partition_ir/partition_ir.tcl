# Static drop of the top with each partition's current drawn along its M5 supply straps
#
# Sign-off's IR check feeds a hardened partition's whole current into the top's grid at the midpoint of each of
# its supply pin shapes, one point on each 91.6 um M5 strap. In the layout the partition draws that current
# along each strap through its rails. This check gives the partition's abstract the same straps cut into
# SEGMENT_UM pieces, so that each piece takes its share near where it is drawn, and reads the layout again
# from the top's DEF. Phase export writes the DEF; phase analyse does the rest. PIECES=1 keeps the straps
# whole, as sign-off sees them, which is the bad input that the check must fail on.
source flow/top/setup.tcl
set work $::env(IR_DIR)
file mkdir $work

# No Liberty and no corners: the drop analysis then takes the layers' resistances set below.
proc read_kit_lefs {} {
  global tech_lef cell_lefs macro_lef
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
}

if {$::env(PHASE) eq "export"} {
  read_kit_lefs
  read_lef $::env(PARTITION_LEF)
  read_db $::env(TOP_ODB)
  write_def $work/top.def
  exit
}

# the partition's abstract with its supply straps in pieces
set segment [expr {[info exists ::env(SEGMENT_UM)] ? $::env(SEGMENT_UM) : 5.4}]
set file [open $::env(PARTITION_LEF)]
set text [read $file]
close $file
set lines {}
set in_supply 0
set pieces 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line]} {
    set in_supply 1
  } elseif {[regexp {^\s*END (VDD|VSS)\s*$} $line]} {
    set in_supply 0
  }
  if {$in_supply && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    set count [expr {max(1, int(round(($y1 - $y0) / $segment)))}]
    for {set piece 0} {$piece < $count} {incr piece} {
      set bottom [expr {$y0 + ($y1 - $y0) * $piece / $count}]
      set top [expr {$y0 + ($y1 - $y0) * ($piece + 1) / $count}]
      lappend lines [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $x0 $bottom $x1 $top]
      incr pieces
    }
    continue
  }
  lappend lines $line
}
set file [open $work/partition_pieces.lef w]
puts $file [join $lines "\n"]
close $file
utl::info FLW 120 "partition supply pins in $pieces pieces of about $segment um"

read_kit_lefs
read_lef $work/partition_pieces.lef
read_def $work/top.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The kit's sheet resistance of each layer and via, in ohm a square and ohm a cut, as sign-off's IR check uses
# them (the platform's own values give M8 and M9 none).
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
    M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}

# each instance's power from sign-off's power run
set powers [dict create]
set file [open $::env(POWER_TSV)]
gets $file header
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  dict set powers [lindex $fields 0] [lindex $fields 5]
}
close $file
set macro_watts [expr {$::env(MACRO_MW) / 1000.0}]
set found 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set watts [expr {[dict exists $powers $name] ? [dict get $powers $name] : 0.0}]
  set master [[$inst getMaster] getName]
  if {$master eq $partition} {
    set watts [expr {$::env(PARTITION_MW) / 1000.0}]
  } elseif {$master eq $macro_name} {
    set watts [expr {$watts + $macro_watts}]
  }
  if {$watts > 0} {
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    incr found
  }
}
utl::info FLW 121 "power set on $found instances"

# the bumps of signoff/tau_top.bumps.toml as the only feed points
set file [open $::env(BUMPS_TOML)]
set bumps [read $file]
close $file
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
  set wire [odb::dbSWire_create $supply ROUTED]
  foreach port [$supply getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$supply getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  if {![regexp "sources.$net = \\\[(\[^\n\]*)\\\]" $bumps -> list]} {
    utl::error FLW 122 "no sources.$net in $::env(BUMPS_TOML)"
  }
  set points 0
  foreach {-> x y} [regexp -all -inline {\["M9", ([\d.]+), ([\d.]+)\]} $list] {
    odb::dbBox_create $pin [$tech findLayer M9] [expr {round(($x - 0.8) * 1000)}] [expr {round(($y - 0.8) * 1000)}] \
      [expr {round(($x + 0.8) * 1000)}] [expr {round(($y + 0.8) * 1000)}]
    incr points
  }
  $pin setPlacementStatus FIRM
  utl::info FLW 123 "$net fed at $points points"
  analyze_power_grid -net $net -voltage_file $work/$net.voltage.csv
}
