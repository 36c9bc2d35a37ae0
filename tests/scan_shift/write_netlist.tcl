# Stitched netlist of a placed database, without physical-only cells
set odb $::env(SCAN_ODB)
set netlist $::env(SCAN_NETLIST)

read_db $odb

set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[$cell getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}

file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
