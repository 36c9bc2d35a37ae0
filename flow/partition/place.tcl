# Partition placement repair, legalization and timing at SS
source flow/setup.tcl
read_stage $level_dir/6_scan_chains.odb
read_flow_constraints
estimate_parasitics -placement

# port buffers, then slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_design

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
