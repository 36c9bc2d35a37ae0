# tau_top settings on top of the shared ones
source flow/setup.tcl

# The partition enters the top as its abstract and one timing model a corner, by default its hand-off views.
set partition bank_partition
set abstract_dir [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : "$build_dir/$partition/views"}]
set partition_lef $abstract_dir/$partition.lef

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
