# tau_top scan flop swap, with the partitions as their abstract
source flow/top/setup.tcl

open_session
read_lef $partition_lef
read_verilog $level_dir/synth.v
link_design $level
design_settings

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 1 "no scan_en net in $level"
}

# Every DFFHQN flop becomes its SDFH twin of the same drive and flavour, with SE on scan_en. The reset
# synchronizer's two flops have an asynchronous clear and no twin: scan_mode bypasses them.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} $master_name -> flop flavour]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twin $flop]_ASAP7_75t_$flavour]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name] && ![regexp {^DFFASRHQN} $master_name]} {
    utl::error FLW 2 "[$inst getName] ($master_name) has no scan twin"
  }
}
utl::info FLW 3 "$swapped flops swapped to scan flops"

write_stage $level_dir/2_scan.odb
