# Shared flow settings, sourced by Yosys and OpenROAD

# platform
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# run settings from make
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "bank_partition"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set level_dir $build_dir/$level

# The platform ships most Liberty files gzipped. ABC can't read them, so make
# unpacks run-time copies into build/lib and every tool reads those.
set unpacked_lib_dir $build_dir/lib

# LVT is the primary flavour (flops, clock buffers), SLVT is allowed on
# critical logic
set vt_flavours {L SL}

proc corner_libs {corner} {
  global lib_dir unpacked_lib_dir vt_flavours
  set name [dict get {ss SS tt TT ff FF} $corner]
  set libs {}
  foreach vt $vt_flavours {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] family date
      lappend libs $unpacked_lib_dir/asap7sc7p5t_${family}_${vt}VT_${name}_nldm_${date}.lib
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${name}_nldm_220123.lib
  }
  return $libs
}

# The register file has one typical view only, used at every corner with a
# 10% derate in the SDC.
set macro_name fakeregfile_128x64
set macro_lib $lib_dir/$macro_name.lib
set macro_lef $lef_dir/$macro_name.lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# special cells
set tie_hi {TIEHIx1_ASAP7_75t_L H}
set tie_lo {TIELOx1_ASAP7_75t_L L}
set min_buffer {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t

# Fractional drives are the platform's own exclusion. DFFHQx4 and the other
# flops below have no scan twin, so only DFFHQNx1 to x3 (twin SDFHx1 to x3)
# may hold state.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* ICG*
  DFFHQx4* DFFLQ* DFFLQN* DHL* DLL* SDFL*
}

# Scan flops stay out of synthesis; the flow swaps them in by name. The
# asynchronous-reset flop serves only the top's reset synchronizer, which
# stays off the chains.
set synth_dont_use_cells [concat $dont_use_cells SDF*]
lappend dont_use_cells DFFASRHQN*
set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# routing
set min_routing_layer M2
set max_routing_layer M5
set clock_min_routing_layer M4

# corners loaded in placement: setup at SS, hold seen at FF
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss ff"}]

# OpenROAD session
proc open_session {} {
  global threads corners tech_lef cell_lefs macro_lef macro_lib platform_dir

  set_thread_count $threads
  source $platform_dir/liberty_suppressions.tcl

  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef

  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $macro_lib
  }

  strict_object_queries
}

# settings that need a linked design
proc design_settings {} {
  global dont_use_cells platform_dir

  # The platform's correlated layer values. Clock wires are estimated on M5,
  # since the platform's clock default of 51 ohm/um is more than twice M5's.
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5

  set_dont_use $dont_use_cells
}

# A constraint whose object query matches nothing is an error, not a warning.
proc strict_object_queries {} {
  if {[info commands ::sta::sta_warn_loose] ne ""} {
    return
  }
  rename ::sta::sta_warn ::sta::sta_warn_loose
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      error "unmatched query: $message"
    }
    ::sta::sta_warn_loose $id $message
  }
}

proc read_stage {odb} {
  open_session
  read_db $odb
  design_settings
}

proc read_constraints {mode} {
  global level
  read_sdc constraints/${level}_$mode.sdc
}

# The flow times the functional mode with scan enable free, so that repair
# also sees the shift paths into SI. Its setup from the port is no real path:
# the functional mode holds it low and shift runs at 10 ns.
proc read_flow_constraints {} {
  read_constraints func
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  set_input_delay -clock core_clk -max 500 $scan_enable
  set_input_delay -clock core_clk -min 0 $scan_enable
  set_input_transition 20 $scan_enable
  set_false_path -setup -from $scan_enable
}

proc write_stage {odb} {
  file mkdir [file dirname $odb]
  write_db $odb.tmp
  file rename -force $odb.tmp $odb
}
