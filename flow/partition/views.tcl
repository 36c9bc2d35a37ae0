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

  # extract_parasitics annotates no delay: without its SPEF read back, the model is timed with no wires.
  set model $views_dir/${level}_$corners.lib
  write_spef $model.spef
  read_spef $model.spef

  # Arcs from the partition's own timing
  # The written model leaves the clock insertion out of its arcs, in clock tree path groups that OpenSTA at
  # the top ignores, and its arcs carry the partition's derates, to which the top adds its own. So every
  # arc is set again from the partition's timing at its pin, counted from the clock port. The clock tree
  # path groups stay for the top's clock tree. Check arcs take the partition's setup and hold time with its
  # derates, since the top derates no checks. Clock-to-output arcs take the partition's arrival over the
  # top's cell derate, which the top applies again. OpenSTA keeps one arc between two pins, so at SS and TT
  # that is the latest arrival over 1.05, for setup, and at FF the earliest over 0.95, for hold.
  set output_side [dict get {ss max tt max ff min} $corners]
  set top_derate [dict get {min 0.95 max 1.05} $output_side]

  # one clock, and no uncertainty, which the top adds
  set clock [all_clocks]
  if {[llength $clock] != 1} {
    utl::error FLW 72 "the timing model takes one clock, not [llength $clock]"
  }
  set period [get_property $clock period]
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock

  # Port times are taken ahead of write_timing_model, after which the outputs are timed without their
  # wires. A pin's arrival is not brought up to date by its own query, hence the worst slacks first.
  proc port_times {ports} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set times {}
    foreach port $ports {
      set name [get_full_name $port]
      set pin [[sta::top_instance] find_pin $name]
      foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                        slack_max_rise slack_max_fall slack_min_rise slack_min_fall
                        slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
        dict set times $name $property [get_property $pin $property]
      }
    }
    return $times
  }

  # Clock-to-output arcs are tables over the load outside the partition, and each output is timed at every
  # load of the table. The written tables have their transitions wrong by hundreds of ps once the session
  # has parasitics, and they count the wire inside the partition as the pin's capacitance.
  set loads {1 2 4 8 16 32 64 128}
  set outputs [all_outputs]
  set sdc_loads {}
  foreach port $outputs {
    dict set sdc_loads [get_full_name $port] [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
  }
  # A load set after the parasitics is timed without the net's wire until they are read again.
  foreach load $loads {
    set_load $load $outputs
    read_spef $model.spef
    dict set output_times $load [port_times $outputs]
  }
  dict for {name load} $sdc_loads {
    set_load $load [get_ports $name]
  }
  read_spef $model.spef
  file delete $model.spef

  # Check arcs are tables over the data pin's transition, since the top's broadcast wires arrive far
  # slower than the SDC's 20 ps. Each input is timed at every transition of the table.
  set transitions {10 20 40 80 160 320 640}
  set inputs [all_inputs -no_clocks]
  set sdc_times [port_times $inputs]
  foreach transition $transitions {
    set_input_transition $transition $inputs
    dict set input_times $transition [port_times $inputs]
  }
  foreach port $inputs {
    set name [get_full_name $port]
    foreach min_max {min max} {
      foreach edge {rise fall} {
        set_input_transition -$min_max -$edge [dict get $sdc_times $name slew_${min_max}_$edge] $port
      }
    }
  }

  write_timing_model -library_name ${level}_$corners -cell_name $level $model.written

  proc checked {name property value} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      utl::error FLW 73 "$name has no $property in the partition's timing"
    }
    return $value
  }

  # setup or hold time at one input transition
  proc check_time {pin type edge transition} {
    global input_times period
    set times [dict get $input_times $transition $pin]
    if {$type eq "setup_rising"} {
      set slack [checked $pin slack_max_$edge [dict get $times slack_max_$edge]]
      set arrival [checked $pin arrival_max_$edge [dict get $times arrival_max_$edge]]
      return [expr {$period - $slack - $arrival}]
    }
    set slack [checked $pin slack_min_$edge [dict get $times slack_min_$edge]]
    set arrival [checked $pin arrival_min_$edge [dict get $times arrival_min_$edge]]
    return [expr {$arrival - $slack}]
  }

  # setup or hold time, or clock-to-output delay or transition, at each index of the table
  proc set_arc_values {lines pin type} {
    global output_times output_side top_derate transitions loads
    set result {}
    foreach line $lines {
      if {[regexp {^(\s*)(\w+)\(\w+\) \{} $line -> indent table]} {
        set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
        if {[string match *_constraint $table]} {
          set line "$indent$table\(data_transition) \{"
        }
      } elseif {[regexp {^(\s*)index_1\(} $line -> indent]} {
        set index [expr {[string match *_constraint $table] ? $transitions : $loads}]
        set line [format {%sindex_1("%s");} $indent [join $index ", "]]
      } elseif {[regexp {^(\s*)values\(} $line -> indent]} {
        set values {}
        if {[string match *_constraint $table]} {
          foreach transition $transitions {
            lappend values [format %.5f [check_time $pin $type $edge $transition]]
          }
          lappend result [format {%sindex_1("%s");} $indent [join $transitions ", "]]
        } else {
          set quantity [expr {[string match cell_* $table] ? "arrival" : "slew"}]
          set property ${quantity}_${output_side}_$edge
          foreach load $loads {
            set value [checked $pin $property [dict get $output_times $load $pin $property]]
            if {$quantity eq "arrival"} {
              set value [expr {$value / $top_derate}]
            }
            lappend values [format %.5f $value]
          }
        }
        set line [format {%svalues("%s");} $indent [join $values ,]]
      }
      lappend result $line
    }
    return $result
  }

  set file [open $model.written]
  set lines [split [read $file] "\n"]
  close $file
  set corrected {}
  set pin ""
  set direction ""
  set group {}
  set depth 0
  foreach line $lines {
    if {$depth == 0} {
      if {[regexp {^\s*cell \(} $line]} {
        lappend corrected "  lu_table_template(data_transition) \{" \
          "    variable_1 : constrained_pin_transition;" \
          "    index_1(\"[join $transitions {, }]\");" "  \}" ""
      }
      regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin
      regexp {^\s*direction : (\w+);} $line -> direction
      # The wire inside is in the output's tables now.
      if {$direction eq "output"} {
        regsub {^(\s*capacitance : )[0-9.]+;} $line {\10.0000;} line
      }
      if {![regexp {^\s*timing\(\) \{} $line]} {
        lappend corrected $line
        continue
      }
    }
    lappend group $line
    incr depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
    if {$depth > 0} {
      continue
    }
    regexp {timing_type : (\w+);} [join $group "\n"] -> type
    switch $type {
      min_clock_tree_path - max_clock_tree_path {
        lappend corrected {*}$group
      }
      setup_rising - hold_rising - rising_edge {
        lappend corrected {*}[set_arc_values $group $pin $type]
      }
      default {
        utl::error FLW 74 "unexpected $type arc at $pin in the written timing model"
      }
    }
    set group {}
  }
  set file [open $model.tmp w]
  puts -nonewline $file [join $corrected "\n"]
  close $file
  file rename -force $model.tmp $model
  file delete $model.written
  exit
}

# Netlist, parasitics and constraints
# Fillers and taps have no signal pins and are left out of the netlist.
write_view $views_dir/$level.v {write_verilog -remove_cells {FILLER* TAPCELL*}}
write_view $views_dir/$level.spef write_spef
write_view $views_dir/$level.sdc write_sdc
