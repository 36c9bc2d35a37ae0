# Simulation models of the kit's LVT and SLVT cells, from their Liberty functions
yosys -import

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set unpacked_lib_dir $::env(BUILD_DIR)/lib
set models $::env(CELL_MODELS)

# Liberty has no function for the clock gate, which comes from its own model.
foreach vt {LVT SLVT} {
  foreach library [list \
      $unpacked_lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib \
      $unpacked_lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib \
      $unpacked_lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib \
      $unpacked_lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty -ignore_miss_func $library
  }
}

file mkdir [file dirname $models]
write_verilog -noattr $models
