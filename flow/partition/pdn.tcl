# Partition power grid: M1/M2 rails, M5 straps over cells and macros
source flow/setup.tcl
read_stage $level_dir/3_floorplan.odb

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The straps are the partition's supply pins. The top reaches them with via
# stacks from its own grid above M5.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The macros' supply pins are M4 rails across their width, joined to the
# straps that pass over them.
define_pdn_grid -name bank_macros -macro -cells $macro_name -halo {2 2 2 2} \
  -grid_over_boundary
add_pdn_connect -grid bank_macros -layers {M4 M5}

pdngen

write_stage $level_dir/4_pdn.odb
