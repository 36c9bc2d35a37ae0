# tau_top settings on top of the shared ones
source flow/setup.tcl

# The partition enters the top as its abstract and one timing model a corner, by default its hand-off views.
set partition bank_partition
set abstract_dir [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : "$build_dir/$partition/views"}]
set partition_lef $abstract_dir/$partition.lef

# The M8/M9 supply mesh: a VSS and a VDD strap in every pitch, the first VSS strap centred at the offset. The
# floorplan keeps the feedthrough pins off the M8 straps, since the stacks under them cut M6.
set mesh_width 1.6
set mesh_spacing 1.1
set mesh_pitch 5.4
set mesh_offset 1.35

proc read_partition_models {} {
  global corners abstract_dir partition
  foreach corner $corners {
    read_liberty -corner $corner $abstract_dir/${partition}_$corner.lib
  }
}

# Signals route up to M7 over the partitions, which own M1 to M5. M8 and M9 carry supply only.
proc top_routing_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

proc read_top_stage {odb} {
  open_session
  read_partition_models
  read_db $odb
  design_settings
  top_routing_layers
}

# From the clock tree on, the top is repaired in functional mode with scan enable free, as the partition is, so
# that hold repair also sees the shift paths into the scan inputs. Its setup from the port is no real path: the
# functional mode holds it low and shift runs at 10 ns.
proc read_top_flow_constraints {} {
  read_constraints func
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  set_input_delay -clock core_clk -max 455 $scan_enable
  set_input_delay -clock core_clk -min 0 $scan_enable
  set_false_path -setup -from $scan_enable
  # Scan enable is held by case analysis in both sign-off modes, so its hold check from an ideal port arrival is
  # no real path either.
  set_false_path -hold -from $scan_enable
}
