# A bad input for the floorplan check: the partition database that it is given
# with bank 2's macro moved 5 um off the west edge of the core and bank 0's
# turned to R0, written beside it for check_floorplan.tcl to reject.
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
ord::write_db $::env(BAD_ODB)
utl::info FLW 71 "wrote $::env(BAD_ODB)"
