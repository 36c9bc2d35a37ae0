# Partition placement repair, legalization and timing at SS
source flow/setup.tcl
read_stage $level_dir/6_scan_chains.odb
read_flow_constraints
estimate_parasitics -placement

# port buffers, then slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_design

# The broadcast's data ports meet only the input register, whose hold check
# against the top's early launch needs delay (constraints, minimum input
# delay). Their port buffer is the kit's longest hold buffer (HB4xp67, 31 ps
# at FF against 13 ps for a BUFx2), which the input paths' setup slack
# affords. The platform bars fractional drives, hence the swap by hand.
set hold_buffer [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set swapped 0
foreach port [get_ports {cmd_row[*] cmd_chan[*] cmd_operand[*] cmd_compare[*] cmd_opcode[*] cmd_kind[*] cmd_bank_lane[*]}] {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst swapMaster $hold_buffer
      incr swapped
    }
  }
}
utl::info FLW 41 "$swapped input port buffers are HB4xp67"

# Port buffers stand 10 to 14 um in from their pins, in turns, rather than in
# the row beside the pins, which the input and response registers fill.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set inward [expr {round((10 + 2 * ($moved % 3)) * $dbu)}]
    if {[$die xMax] - $x < $dbu} {
      set x [expr {$x - $inward}]
    } else {
      set y [expr {$y - $inward}]
    }
    $inst setLocation $x $y
    incr moved
  }
}
utl::info FLW 42 "$moved port buffers set in from their pins"

# setup repair before legalization
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

detailed_placement
optimize_mirroring
check_placement -verbose

# reports at SS with 5% OCV
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -scenes ss -group_path_count 10 -format end \
  > $level_dir/7_place_endpoints.rpt
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 \
  > $level_dir/7_place_worst_path.rpt
report_tns -max
report_wns -max
report_worst_slack -max

# Vt mix, against the limit of 25% SLVT cells
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
utl::info FLW 40 [format "%d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# every new buffer on the supplies, every cell and macro on the grid
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_stage $level_dir/7_place.odb
