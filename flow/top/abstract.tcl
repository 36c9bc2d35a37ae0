# Partition abstract for the top: its LEF, or its timing model at one corner (ABSTRACT_VIEW lef or lib)
source flow/setup.tcl

set source $::env(ABSTRACT_SOURCE)
set abstract_dir $::env(ABSTRACT_DIR)
set view $::env(ABSTRACT_VIEW)
file mkdir $abstract_dir

read_stage $source
set block [ord::get_db_block]

if {$view eq "lef"} {
  # Before routing the partition shows only its rails and straps, so every layer that it may route on is
  # blocked whole. The top then keeps to M6 and above over it.
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  for {set level_number 1} {$level_number <= [[$tech findLayer $max_routing_layer] getRoutingLevel]} {incr level_number} {
    set layer [$tech findRoutingLayer $level_number]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef

  # Over a block whose topmost obstruction lies on a layer, the global router takes about half the tracks of
  # the layer above: 5 of M6's 9 a cell over an M5 obstruction, 6 of M5's 12 over an M4 one, while a routing
  # obstruction of the top's own takes nothing above it (one instance in a small die, global_route's cell
  # capacities). So the abstract keeps no M5 obstruction, and the top's power grid stage blocks M5 over each
  # partition instead.
  set file [open $abstract_dir/$level.lef]
  set text [read $file]
  close $file
  set obstructions [string first "\n  OBS\n" $text]
  set tail [string range $text $obstructions end]
  set count [regsub -all {\n    LAYER M5 ;\n     RECT[^;\n]*;} $tail {} tail]
  if {$obstructions < 0 || $count != 1} {
    utl::error FLW 42 "expected one M5 obstruction in the abstract, found $count"
  }
  set file [open $abstract_dir/$level.lef w]
  puts -nonewline $file "[string range $text 0 [expr {$obstructions - 1}]]$tail"
  close $file
} else {
  # One corner a session: with several loaded, every model gets the slow corner's clock-to-output.
  if {[llength $corners] != 1} {
    utl::error FLW 40 "write one timing model a session, not [llength $corners] corners"
  }

  # A driving cell would be counted into every arc of the model, so the SDC must have none.
  set sdc constraints/${level}_func.sdc
  set file [open $sdc]
  set text [read $file]
  close $file
  if {[regexp -line {^\s*set_driving_cell} $text]} {
    utl::error FLW 41 "$sdc sets a driving cell, which the timing model would count twice"
  }

  # A database with a clock tree times its registers by propagated clocks.
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
      set ::clock_tree_built 1
      break
    }
  }
  read_constraints func

  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    # extract_parasitics annotates no delay: without its SPEF read back, the model is timed with no wires.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $abstract_dir/${level}_$corners.spef
    read_spef $abstract_dir/${level}_$corners.spef
    file delete $abstract_dir/${level}_$corners.spef
  } else {
    estimate_parasitics -placement
  }

  write_timing_model -library_name ${level}_$corners -cell_name $level $abstract_dir/${level}_$corners.lib
}
