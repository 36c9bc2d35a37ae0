# tau_top: legalization around the registers, for the clock-tree and global-route stages

# Registers stay where the clock tree was balanced to them while repair's cells are legalized. The routed top of
# commit 9cfb1e8's flow, whose legalizations moved cells up to 90 um after the tree was built, missed clock slew
# and port skew (runs/top_route_grid.rst). record_registers notes each register's cell before a repair;
# legalize_around_registers then holds every register that repair left as it was (one that it resized may now
# overlap a neighbour, so it stays free), legalizes, and frees them again. Should legalization fail so, it runs
# again with every register free.
proc record_registers {} {
  set ::register_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master getType] eq "CORE"} {
      dict set ::register_cells [$inst getName] [$master getName]
    }
  }
}

proc legalize_around_registers {args} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::register_cells $name]
        && [dict get $::register_cells $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  set failed [catch {detailed_placement {*}$args} message]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 142 "[llength $held] of [dict size $::register_cells] registers held in legalization"
  if {$failed} {
    utl::warn FLW 143 "legalization around the registers failed ($message); legalizing with every register free"
    detailed_placement {*}$args
  }
}
