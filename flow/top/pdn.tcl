# tau_top power grid: spine rails and straps, an M8/M9 mesh over the die, stacks into the partitions
source flow/top/setup.tcl

read_top_stage $level_dir/3_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The bumps land on the M9 straps, which are the block's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails and straps under the top's own cells
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Mesh over the whole die. M8 runs east to west across the partitions and the spine, M9 north to south.
# The first M8 strap keeps clear of the pins on the north and south edges.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7 -extend_to_boundary

# The kit's default via arrays break the V6 and V8 spacing rules, so the cut pitch is set on every
# connection that stacks through M6 and M7 or joins M8 to M9.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Queue macros: their M4 rails meet the spine's M5 straps.
define_pdn_grid -name queue -macro -cells $macro_name -voltage_domains CORE -halo {2.0 1.0 2.0 1.0}
add_pdn_connect -grid queue -layers {M4 M5}

# Partitions: the mesh drops onto their M5 supply pins through stacked vias.
define_pdn_grid -name partitions -macro -cells $partition -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078

pdngen

# M8 and M9 have no resistance in the platform's values, which stops any drop analysis of this grid.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# M5 over the partitions, which their abstract leaves out of its obstructions (flow/top/abstract.tcl)
set block [ord::get_db_block]
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

write_stage $level_dir/4_pdn.odb
