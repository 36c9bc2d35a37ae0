# A bad input for the floorplan check: the partition database that it is given
# with bank 2's macro moved 5 um off the west edge of the core, bank 0's turned
# to R0 and one signal net given a wire on M6, above the partition's layers,
# written beside it for check_floorplan.tcl to reject.
source flow/setup.tcl
read_stage $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match u_bank2.* [$inst getName]]} {
    lassign [$inst getOrigin] x y
    $inst setPlacementStatus PLACED
    $inst setOrigin [expr {$x + 5 * $dbu}] $y
    incr moved
  } elseif {[string match u_bank0.* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    incr moved
  }
}
if {$moved != 2} {
  utl::error FLW 70 "found $moved of the two macros to spoil"
}
# a 10 um wire on M6 in the core's lower left corner, added to the first signal net
set m6 [[ord::get_db_tech] findLayer M6]
set core [$block getCoreArea]
set spoiled_net ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
    set spoiled_net $net
    break
  }
}
if {$spoiled_net eq ""} {
  utl::error FLW 72 "found no signal net to give an M6 wire"
}
set old_wire [$spoiled_net getWire]
if {$old_wire ne "NULL"} {
  odb::dbWire_destroy $old_wire
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $spoiled_net]
$encoder newPath $m6 ROUTED
set x [expr {[$core xMin] + 2 * $dbu}]
set y [expr {[$core yMin] + 2 * $dbu}]
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 10 * $dbu}] $y
$encoder end
utl::info FLW 73 "gave [$spoiled_net getName] a wire on M6"
ord::write_db $::env(BAD_ODB)
utl::info FLW 71 "wrote $::env(BAD_ODB)"
