# Flat timing of tau_top: the top's and the partition's final netlists, as the sign-off runs export them,
# linked into one design, with each level's extracted parasitics (the partition's on each of its four copies).
# One mode and one corner a session, as sign-off times them.
#   MODE      func or shift
#   CORNER    ss, tt or ff
#   TOP_OUT, PART_OUT  the sign-off run folders of the two levels
#   PART_VIEWS         the partition's hand-off views, whose timing model is compared in func mode
#   EXTRA_SDC optional constraints read after the mode's SDC (the check's own failing test uses it)
#   CHECK_DIR optional folder for the model's slacks and the comparison table
# It prints FLAT TIMING PASS or FLAT TIMING FAIL with the worst setup and hold slack, and fails on anything that
# it can't read. In func mode it also times the top with the partition's timing model in place of its netlist,
# as the top's sign-off does, and prints MODEL VS FLAT with the largest slack difference at a partition pin.
# PARTITION=model (set by the script for that second session) runs only the model's side.
source flow/setup.tcl

set partition_view [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : "netlist"}]

proc fail {message} {
  set title [expr {$::partition_view eq "model" ? "MODEL TIMING FAIL" : "FLAT TIMING FAIL"}]
  puts "$title $::env(MODE) $::env(CORNER): $message"
  exit 1
}

foreach name {MODE CORNER TOP_OUT PART_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set top_out $::env(TOP_OUT)
set part_out $::env(PART_OUT)
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "$build_dir/checks/flat_timing"}]
file mkdir $check_dir
set run_name ${mode}_$corner
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  append run_name _[file rootname [file tail $::env(EXTRA_SDC)]]
}

# the parasitics that sign-off extracted for this corner at each level
proc corner_spef {out corner} {
  set names [dict get {ss {slow ss max} tt {typical tt typ} ff {fast ff min}} $corner]
  foreach file [glob -nocomplain $out/parasitics/*.spef] {
    set base [file rootname [file tail $file]]
    foreach name $names {
      if {[string match -nocase *$name* $base]} {
        return $file
      }
    }
  }
  fail "no $corner parasitics in $out/parasitics"
}

# Pin slacks in ps, INF where no constrained path passes
proc slack_value {text} {
  if {[string is double -strict $text] && ![string match -nocase *inf* $text]} {
    return $text
  }
  return INF
}

proc worst_slack {pins min_max} {
  set worst INF
  foreach pin $pins {
    set slack [slack_value [get_property $pin slack_$min_max]]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# The partition's timing model, compared in func mode only: it is written from the functional constraints.
set compare [expr {$partition_view eq "netlist" && $mode eq "func"}]
set model_lib ""
if {$partition_view eq "model" || $compare} {
  if {![info exists ::env(PART_VIEWS)]} {
    fail "PART_VIEWS is not set"
  }
  set model_lib $::env(PART_VIEWS)/bank_partition_$corner.lib
}
set model_slacks $check_dir/model_$run_name.txt

set files [list $top_out/layout/final.v $macro_lib [corner_libs $corner]]
if {$partition_view eq "model"} {
  lappend files $model_lib
} else {
  lappend files $part_out/layout/final.v
}
if {$compare} {
  lappend files $model_lib
}
foreach file [concat {*}$files] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
set top_spef [corner_spef $top_out $corner]
if {$partition_view eq "netlist"} {
  set part_spef [corner_spef $part_out $corner]
}

# The model's session runs first, in a process of its own, so that the two designs are never loaded together.
if {$compare} {
  file delete -force $model_slacks
  set ::env(PARTITION) model
  set sta_command [expr {[info exists ::env(STA)] ? $::env(STA) : "sta"}]
  set model_status [catch {
    exec $sta_command -no_init -no_splash -exit [info script] > $check_dir/model_$run_name.log 2>@1
  }]
  unset ::env(PARTITION)
}

if {[catch {
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_liberty $macro_lib
  if {$partition_view eq "model"} {
    read_liberty $model_lib
  } else {
    read_verilog $part_out/layout/final.v
  }
  read_verilog $top_out/layout/final.v
  link_design tau_top
} message]} {
  fail "could not link the design: $message"
}

set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "bank_partition"} {
    lappend partitions [get_full_name $cell]
  }
}
if {[llength $partitions] != 4} {
  fail "expected 4 partition instances, found [llength $partitions]"
}

# Every loaded net must be annotated: the SPEF readers' warnings are counted below.
if {[catch {
  read_spef $top_spef
  if {$partition_view eq "netlist"} {
    foreach instance $partitions {
      read_spef -path $instance $part_spef
    }
  }
} message]} {
  fail "could not read the parasitics: $message"
}

set ::clock_tree_built 1
if {[catch {
  read_sdc constraints/tau_top_$mode.sdc
  if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    read_sdc $::env(EXTRA_SDC)
  }
} message]} {
  fail "could not read the constraints: $message"
}
set_propagated_clock [all_clocks]

# Model side: the worst setup and hold slack at each data pin of each partition copy, where the model's arcs
# end and start. Clock pins are left out.
if {$partition_view eq "model"} {
  set lines {}
  foreach instance $partitions {
    foreach pin [get_pins $instance/*] {
      if {[get_property $pin clocks] ne ""} {
        continue
      }
      lappend lines [list [get_full_name $pin] [get_property $pin direction] \
        [slack_value [get_property $pin slack_max]] [slack_value [get_property $pin slack_min]]]
    }
  }
  if {[llength $lines] == 0} {
    fail "no partition pins found"
  }
  set file [open $model_slacks.tmp w]
  foreach line $lines {
    puts $file [join $line " "]
  }
  close $file
  file rename -force $model_slacks.tmp $model_slacks
  puts "MODEL TIMING DONE $mode $corner: [llength $lines] pins"
  exit
}

# nets that carry load but no parasitics
set unannotated [report_parasitic_annotation -report_unannotated]

# slacks in the Liberty files' unit, ps
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -violators -max_slew -max_capacitance

# Flat side of the comparison. Every path through an input pin of a partition copy reaches one of the cell
# pins that the pin's net loads inside that copy, and every path through an output pin reaches one of the
# pins outside it, so the worst slack over those pins is the worst slack through the partition pin.
proc boundary_pins {hier_pin instance} {
  set inside [expr {[get_property $hier_pin direction] eq "input"}]
  set pins {}
  set iterator [$hier_pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    set in_instance [string match $instance/* [get_full_name $pin]]
    if {$in_instance == $inside && !($inside && [get_property $pin direction] ne "input")} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

proc format_slack {slack} {
  if {$slack eq "INF"} {
    return INF
  }
  return [format %.1f $slack]
}

# Model minus flat, in ps: a positive difference is slack that the model promises and the flat design lacks.
proc compare_models {model_slacks table} {
  global mode corner
  set file [open $model_slacks]
  set lines [split [string trim [read $file]] "\n"]
  close $file

  set rows {}
  set compared 0
  set unconstrained 0
  set one_sided {}
  set worst [dict create setup {0 {} {} {}} hold {0 {} {} {}}]
  set optimistic [dict create setup 0 hold 0]
  set hidden [dict create setup 0 hold 0]
  foreach line $lines {
    lassign $line name direction model_setup model_hold
    set instance [lindex [split $name /] 0]
    set hier_pin [get_pins -quiet $name]
    if {$hier_pin eq ""} {
      set flat_setup INF
      set flat_hold INF
    } else {
      set pins [boundary_pins $hier_pin $instance]
      set flat_setup [worst_slack $pins max]
      set flat_hold [worst_slack $pins min]
    }
    set differences {}
    foreach check {setup hold} model [list $model_setup $model_hold] flat [list $flat_setup $flat_hold] {
      if {$model eq "INF" && $flat eq "INF"} {
        lappend differences -
        continue
      }
      if {$model eq "INF" || $flat eq "INF"} {
        lappend one_sided "$name $check (model [format_slack $model], flat [format_slack $flat])"
        lappend differences -
        continue
      }
      set difference [expr {$model - $flat}]
      lappend differences [format %.1f $difference]
      if {abs($difference) > abs([lindex [dict get $worst $check] 0])} {
        dict set worst $check [list $difference $name $model $flat]
      }
      if {$difference > [dict get $optimistic $check]} {
        dict set optimistic $check $difference
      }
      if {$flat < 0 && $model >= 0} {
        dict incr hidden $check
      }
    }
    if {$differences eq {- -}} {
      incr unconstrained
    } else {
      incr compared
    }
    lappend rows [list $name $direction [format_slack $model_setup] [format_slack $flat_setup] [lindex $differences 0] \
      [format_slack $model_hold] [format_slack $flat_hold] [lindex $differences 1]]
  }

  set file [open $table w]
  puts $file "# model and flat slack (ps) through each partition pin, $mode $corner; difference = model - flat"
  puts $file [format "%-28s %-6s %9s %9s %7s %9s %9s %7s" pin dir setup_mdl setup_flt diff hold_mdl hold_flt diff]
  foreach row $rows {
    puts $file [format "%-28s %-6s %9s %9s %7s %9s %9s %7s" {*}$row]
  }
  close $file

  foreach line [lrange $one_sided 0 9] {
    puts "timed on one side only: $line"
  }
  if {$compared == 0} {
    return "MODEL VS FLAT FAIL $mode $corner: no partition pin is timed in both"
  }
  set parts {}
  foreach check {setup hold} {
    lassign [dict get $worst $check] difference name model flat
    if {$name eq ""} {
      lappend parts "$check: no pin timed in both"
      continue
    }
    lappend parts [format "%s largest difference %+.1f ps at %s (model %.1f, flat %.1f), model optimistic by at most %.1f ps, %d pins miss flat and pass the model" \
      $check $difference $name $model $flat [dict get $optimistic $check] [dict get $hidden $check]]
  }
  return [format "MODEL VS FLAT %s %s: %d pins timed, %d unconstrained in both, %d checks timed on one side only; %s" \
    $mode $corner $compared $unconstrained [llength $one_sided] [join $parts "; "]]
}

set comparison_failed 0
if {$compare} {
  if {$model_status != 0 || ![file exists $model_slacks]} {
    puts "MODEL VS FLAT FAIL $mode $corner: the model's session failed (see $check_dir/model_$run_name.log)"
    set comparison_failed 1
  } else {
    set result [compare_models $model_slacks $check_dir/model_vs_flat_$run_name.txt]
    puts $result
    set comparison_failed [string match "MODEL VS FLAT FAIL*" $result]
  }
}

set summary [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $setup $setup_tns $hold $hold_tns]
if {$setup < 0 || $hold < 0} {
  fail $summary
}
puts "FLAT TIMING PASS $mode $corner: $summary"
if {$comparison_failed} {
  exit 1
}
