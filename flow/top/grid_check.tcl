# The top grid's M5 straps must stop at the partitions. A strap that reaches more than 1 um into a partition
# stops the stage: such straps meet the partitions' own M5 pins and straps (runs/top_grid_blockage.rst). pdn.tcl
# sources this after the grid is made; on its own it checks any database that read_top_stage has opened.
proc check_top_m5_straps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(1.0 * $dbu)}]
  set partition_master $::partition
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      lappend boxes [$inst getBBox]
    }
  }
  if {[llength $boxes] != 4} {
    utl::error FLW 136 "[llength $boxes] partitions in the database, not 4"
  }
  set straps 0
  set over 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechVia] ne "NULL" || [$box getBlockVia] ne "NULL" || [[$box getTechLayer] getName] ne "M5"} {
          continue
        }
        incr straps
        foreach part $boxes {
          set dx [expr {min([$box xMax], [$part xMax]) - max([$box xMin], [$part xMin])}]
          set dy [expr {min([$box yMax], [$part yMax]) - max([$box yMin], [$part yMin])}]
          if {$dx > 0 && $dy > $reach} {
            incr over
          }
        }
      }
    }
  }
  if {$straps == 0} {
    utl::error FLW 137 "no M5 supply straps in the database"
  }
  if {$over > 0} {
    utl::error FLW 138 "$over of $straps M5 supply straps reach more than 1 um into a partition"
  }
  utl::info FLW 139 "$straps M5 supply straps, none more than 1 um into a partition"
}
