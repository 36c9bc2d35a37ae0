# Hand-off views of the routed partition: VIEW lef, lib (one corner a session) or netlist
source flow/setup.tcl
set view $::env(VIEW)
set views_dir $level_dir/views
file mkdir $views_dir

read_stage $level_dir/final.odb
set block [ord::get_db_block]

proc write_view {path command} {
  {*}$command $path.tmp
  file rename -force $path.tmp $path
}

# Abstract
# Every layer up to M5 is blocked over the whole partition, so the top routes
# across it on M6 and above.
if {$view eq "lef"} {
  write_view $views_dir/$level.lef {write_abstract_lef -bloat_occupied_layers}
  exit
}

set ::clock_tree_built 1
read_constraints func
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# Timing model
if {$view eq "lib"} {
  # With several corners loaded, every model gets the slow corner's
  # clock-to-output, which hides hold misses at the top.
  if {[llength $corners] != 1} {
    utl::error FLW 70 "write one timing model a session, not [llength $corners] corners"
  }

  # A driving cell on the clock port would be counted into every arc of the
  # model, so the SDC must set none.
  set sdc constraints/${level}_func.sdc
  set file [open $sdc]
  set text [read $file]
  close $file
  if {[regexp -line {^\s*set_driving_cell} $text]} {
    utl::error FLW 71 "$sdc sets a driving cell, which the timing model would count twice"
  }

  write_view $views_dir/${level}_$corners.lib \
    [list write_timing_model -library_name ${level}_$corners -cell_name $level]
  exit
}

# Netlist, parasitics and constraints
# Fillers and taps have no signal pins and are left out of the netlist.
write_view $views_dir/$level.v {write_verilog -remove_cells {FILLER* TAPCELL*}}
write_view $views_dir/$level.spef write_spef
write_view $views_dir/$level.sdc write_sdc
