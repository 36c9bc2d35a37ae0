# The partition's timing model against the partition's own timing, one corner a session: the partition's
# final netlist with its sign-off parasitics, and a wrapper that holds one instance of the model with the
# same clock and the same arrival and required times at every pin, and the top's cell derates. Setup and
# hold slack must agree at every pin within TOLERANCE ps, with the SDC's input transitions and loads, and
# again with every input at SLOW_TRANSITION ps and every output loaded with SLOW_LOAD fF, which the
# model's tables interpolate. The model has one
# clock-to-output arc for both,
# taken from the latest arrivals (MODEL_SIDE max) or the earliest (min), so the other check at an output
# must differ by exactly what the top's derates make of the difference between those arrivals.
#   CORNER      ss, tt or ff
#   MODEL_SIDE  max or min
#   PART_OUT    the partition's sign-off run folder
#   MODEL_LIB   the timing model
#   TOP_SDC     the top's constraints, whose cell derates the top applies to the model
#   CHECK_DIR   folder for the pin tables and the wrapper
#   SLOW_TRANSITION, SLOW_LOAD  optional, default 250 ps and 30 fF
# SIDE=model (set by the script for its second session) runs only the wrapper's side.
source flow/setup.tcl

set side [expr {[info exists ::env(SIDE)] ? $::env(SIDE) : "partition"}]

proc fail {message} {
  puts "TIMING MODEL FAIL $::env(CORNER): $message"
  exit 1
}

foreach name {CORNER MODEL_SIDE PART_OUT MODEL_LIB TOP_SDC CHECK_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
set model_lib $::env(MODEL_LIB)
set check_dir $::env(CHECK_DIR)
file mkdir $check_dir
set pin_table $check_dir/partition_$corner.txt
set wrapper $check_dir/wrapper_$corner.v
set tolerance [expr {[info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 2.0}]
set checks {max_rise max_fall min_rise min_fall}
set slow [expr {[info exists ::env(SLOW_TRANSITION)] ? $::env(SLOW_TRANSITION) : 250}]
set slow_load [expr {[info exists ::env(SLOW_LOAD)] ? $::env(SLOW_LOAD) : 30}]
set conditions [list sdc $slow]

proc port_pin {name} {
  return [[sta::top_instance] find_pin $name]
}

# a time in ps, or INF where no constrained path passes
proc time_value {value} {
  if {[string is double -strict $value] && abs($value) < 1e6} {
    return $value
  }
  return INF
}

# Partition side
# Uncertainty is left out on both sides, since the model carries none. Each line of the pin table holds the
# condition, the pin, its direction, its load, its slews and, for each check, the port's arrival and slack.
if {$side eq "partition"} {
  set spef [glob -nocomplain $::env(PART_OUT)/parasitics/[string toupper $corner].spef]
  foreach file [list $::env(PART_OUT)/layout/final.v $spef $model_lib] {
    if {$file eq "" || ![file exists $file]} {
      fail "missing [expr {$file eq "" ? "[string toupper $corner] parasitics" : $file}]"
    }
  }
  if {[catch {
    foreach lib [corner_libs $corner] {
      read_liberty $lib
    }
    read_liberty $macro_lib
    read_verilog $::env(PART_OUT)/layout/final.v
    link_design bank_partition
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc constraints/bank_partition_func.sdc
    set_propagated_clock [all_clocks]
  } message]} {
    fail "could not time the partition: $message"
  }
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  set clock_port [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
  set buses {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
      dict lappend buses $bus $index
      dict set directions $bus [get_property $port direction]
    } else {
      dict set buses $name {}
      dict set directions $name [get_property $port direction]
    }
  }

  set lines {}
  foreach condition $conditions {
    if {$condition ne "sdc"} {
      set_input_transition $condition [all_inputs -no_clocks]
      set_load $slow_load [all_outputs]
      # a load set after the parasitics is timed without the net's wire until they are read again
      read_spef $spef
    }
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
      set name [get_full_name $port]
      set direction [get_property $port direction]
      set pin [port_pin $name]
      set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
      set line [list $condition $name $direction $load]
      foreach check $checks {
        lappend line [time_value [get_property $pin slew_$check]]
      }
      foreach check $checks {
        set arrival [time_value [get_property $pin arrival_$check]]
        set slack [time_value [get_property $pin slack_$check]]
        if {$arrival eq "INF" || [sta::pin_sim_logic_value $pin] in {0 1}} {
          set slack INF
        }
        lappend line $arrival $slack
      }
      lappend lines $line
    }
  }
  set file [open $pin_table w]
  puts $file "# input transitions, pin, direction, load, four slews, then arrival and slack for setup rise, setup fall,\
    hold rise, hold fall (ps, fF)"
  puts $file [join $lines "\n"]
  close $file

  # one instance of the model, with the partition's ports
  set ports {}
  set declarations {}
  dict for {name indices} $buses {
    lappend ports ".$name\($name\)"
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    lappend declarations "  [dict get $directions $name] $range$name;"
  }
  set file [open $wrapper w]
  puts $file "module timing_model_wrapper ([join [dict keys $buses] {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  bank_partition partition ([join $ports {, }]);"
  puts $file "endmodule"
  close $file
  set period [get_property [lindex [all_clocks] 0] period]
}

# Model side
if {$side eq "model"} {
  if {[catch {
    read_liberty $model_lib
    read_verilog $wrapper
    link_design timing_model_wrapper
    create_clock -name core_clk -period $::env(PERIOD) [get_ports $::env(CLOCK_PORT)]
    set_propagated_clock [all_clocks]
  } message]} {
    fail "could not time the model: $message"
  }

  # the top's own cell derates, which it applies to the model's delay arcs
  set file [open $::env(TOP_SDC)]
  set derates [regexp -all -inline -line {^set_timing_derate -(?:early|late) [0-9.]+ -cell_delay$} [read $file]]
  close $file
  if {[llength $derates] != 2} {
    fail "expected an early and a late cell derate in $::env(TOP_SDC), found [llength $derates]"
  }
  foreach derate $derates {
    eval $derate
  }

  set file [open $pin_table]
  set lines [lrange [split [string trim [read $file]] "\n"] 1 end]
  close $file
  foreach line $lines {
    lassign $line condition name direction load
    if {$condition ne "sdc"} {
      continue
    }
    set port [get_ports $name]
    if {$direction eq "output"} {
      set_load $load $port
    }
    foreach check $checks {arrival slack} [lrange $line 8 end] {
      if {$slack eq "INF"} {
        continue
      }
      lassign [split $check _] min_max edge
      if {$direction eq "input"} {
        set_input_delay -add_delay -clock core_clk -$min_max -$edge $arrival $port
      } elseif {$min_max eq "max"} {
        set_output_delay -add_delay -clock core_clk -max -$edge [expr {$::env(PERIOD) - $arrival - $slack}] $port
      } else {
        set_output_delay -add_delay -clock core_clk -min -$edge [expr {$slack - $arrival}] $port
      }
    }
  }

  set file [open $check_dir/model_$::env(CORNER).txt w]
  foreach condition $conditions {
    foreach line $lines {
      lassign $line line_condition name direction load
      if {$line_condition ne $condition} {
        continue
      }
      set port [get_ports $name]
      if {$direction eq "output"} {
        set_load $load $port
      } else {
        foreach check $checks slew [lrange $line 4 7] {
          lassign [split $check _] min_max edge
          set_input_transition -$min_max -$edge $slew $port
        }
      }
    }
    foreach line $lines {
      lassign $line line_condition name
      if {$line_condition ne $condition} {
        continue
      }
      set slacks {}
      foreach check $checks {
        lappend slacks [time_value [get_property [port_pin $name] slack_$check]]
      }
      puts $file "$condition $name $slacks"
    }
  }
  close $file
  exit
}

# The model's session runs in a process of its own, so that the two designs are never loaded together.
file delete -force $check_dir/model_$corner.txt
set ::env(SIDE) model
set ::env(PERIOD) $period
set ::env(CLOCK_PORT) $clock_port
if {[catch {
  exec sta -no_init -no_splash -exit [info script] > $check_dir/model_$corner.log 2>@1
}] || ![file exists $check_dir/model_$corner.txt]} {
  fail "the model's session failed (see $check_dir/model_$corner.log)"
}

# The top's derates, which turn the model's one clock-to-output arc into the other check's arrival
set file [open $::env(TOP_SDC)]
set text [read $file]
close $file
foreach timing {early late} {
  if {![regexp -line "^set_timing_derate -$timing (\\S+) -cell_delay\$" $text -> derate($timing)]} {
    fail "no $timing cell derate in $::env(TOP_SDC)"
  }
}
set side $::env(MODEL_SIDE)
set scale [expr {$side eq "max" ? $derate(early) / $derate(late) : $derate(late) / $derate(early)}]

# Model minus partition slack, in ps, at each pin and check. At an output the check on the model's other
# side is expected to differ: at hold by the top's early arrival from the latest, less the earliest, and at
# setup by the latest arrival less the top's late arrival from the earliest.
set file [open $check_dir/model_$corner.txt]
set model_slacks {}
foreach line [split [string trim [read $file]] "\n"] {
  dict set model_slacks [lindex $line 0] [lindex $line 1] [lrange $line 2 end]
}
close $file

set table [open $check_dir/difference_$corner.txt w]
puts $table "# slack (ps) of the partition and of its model, model minus partition and as expected, $corner"
puts $table [format "%-10s %-20s %-6s %-8s %9s %9s %7s %8s" transition pin dir check partition model diff expected]
set worst {}
set other {}
set missed 0
set compared 0
set one_sided {}
foreach line $lines {
  lassign $line condition name direction
  lassign [lrange $line 8 end] latest(rise) - latest(fall) - earliest(rise) - earliest(fall) -
  foreach check $checks model [dict get $model_slacks $condition $name] {arrival partition} [lrange $line 8 end] {
    lassign [split $check _] min_max edge
    set kind [expr {$min_max eq "max" ? "setup" : "hold"}]
    if {$partition eq "INF" && $model eq "INF"} {
      continue
    }
    if {$partition eq "INF" || $model eq "INF"} {
      lappend one_sided "$name $check at $condition condition (partition $partition, model $model)"
      continue
    }
    incr compared
    set difference [expr {$model - $partition}]
    set expected 0.0
    if {$direction eq "output" && $min_max ne $side} {
      if {$side eq "max"} {
        set expected [expr {$latest($edge) * $scale - $earliest($edge)}]
      } else {
        set expected [expr {$latest($edge) - $earliest($edge) * $scale}]
      }
      if {![dict exists $other $kind] || abs($difference) > abs([lindex [dict get $other $kind] 0])} {
        dict set other $kind [list $difference $name $check]
      }
    }
    set deviation [expr {$difference - $expected}]
    puts $table [format "%-10s %-20s %-6s %-8s %9.1f %9.1f %7.1f %8.1f" $condition $name $direction $check \
      $partition $model $difference $expected]
    if {![dict exists $worst $kind] || abs($deviation) > abs([lindex [dict get $worst $kind] 0])} {
      dict set worst $kind [list $deviation $name $check $condition $partition $model]
    }
    if {abs($deviation) > $tolerance} {
      incr missed
    }
  }
}
close $table

foreach entry [lrange $one_sided 0 9] {
  puts "timed on one side only: $entry"
}
set parts {}
foreach kind {setup hold} {
  if {![dict exists $worst $kind]} {
    fail "no $kind check timed on both sides"
  }
  lassign [dict get $worst $kind] deviation name check condition partition model
  lappend parts [format "%s largest deviation %+.1f ps at %s %s, %s condition (partition %.1f, model %.1f)" \
    $kind $deviation $name $check $condition $partition $model]
}
dict for {kind entry} $other {
  lassign $entry difference name check
  lappend parts [format "outputs' %s from the one arc differs by up to %+.1f ps (%s)" $kind $difference $name]
}
set summary [format "%d checks compared, %d beyond %.1f ps, %d timed on one side only; %s" \
  $compared $missed $tolerance [llength $one_sided] [join $parts "; "]]
if {$missed > 0 || [llength $one_sided] > 0} {
  fail $summary
}
puts "TIMING MODEL PASS $corner: $summary"
