# Hand-off views of the routed top: VIEW lef, lib (one corner a session) or netlist
source flow/top/setup.tcl
set view $::env(VIEW)
set views_dir $level_dir/views
file mkdir $views_dir

read_top_stage $level_dir/final.odb
set block [ord::get_db_block]

proc write_view {path command} {
  {*}$command $path.tmp
  file rename -force $path.tmp $path
}

# Abstract
# Every layer up to M7 is blocked over the whole block, so the chip routes across it on M8 and above, between
# the supply straps.
if {$view eq "lef"} {
  write_view $views_dir/$level.lef {write_abstract_lef -bloat_occupied_layers}
  exit
}

# The functional SDC gives every input port a driving cell, which a timing model would count into every arc
# from that port, the clock ports' too. The models are written from a copy without those lines.
set file [open constraints/${level}_func.sdc]
set lines [split [read $file] \n]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}]
if {[llength $kept] == [llength $lines]} {
  utl::error FLW 100 "constraints/${level}_func.sdc has no set_driving_cell line to leave out"
}
set sdc $views_dir/${level}_func_nodrive.sdc
set file [open $sdc w]
puts $file [join $kept \n]
close $file

set ::clock_tree_built 1
read_sdc $sdc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# Timing model
if {$view eq "lib"} {
  # With several corners loaded, every model gets the slow corner's clock-to-output, which hides hold misses
  # above the block.
  if {[llength $corners] != 1} {
    utl::error FLW 101 "write one timing model a session, not [llength $corners] corners"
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
