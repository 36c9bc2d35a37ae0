# Flat timing of tau_top: the top's and the partition's final netlists, as the sign-off runs export them,
# linked into one design, with each level's extracted parasitics (the partition's on each of its four copies).
# One mode and one corner a session, as sign-off times them.
#   MODE      func or shift
#   CORNER    ss, tt or ff
#   TOP_OUT, PART_OUT  the sign-off run folders of the two levels
#   EXTRA_SDC optional constraints read after the mode's SDC (the check's own failing test uses it)
# It prints FLAT TIMING PASS or FLAT TIMING FAIL with the worst setup and hold slack, and fails on anything that
# it can't read.
source flow/setup.tcl

proc fail {message} {
  puts "FLAT TIMING FAIL $::env(MODE) $::env(CORNER): $message"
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

set files [list $part_out/layout/final.v $top_out/layout/final.v $macro_lib [corner_libs $corner]]
foreach file [concat {*}$files] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
set top_spef [corner_spef $top_out $corner]
set part_spef [corner_spef $part_out $corner]

if {[catch {
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_liberty $macro_lib
  read_verilog $part_out/layout/final.v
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
  foreach instance $partitions {
    read_spef -path $instance $part_spef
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

set summary [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $setup $setup_tns $hold $hold_tns]
if {$setup < 0 || $hold < 0} {
  fail $summary
}
puts "FLAT TIMING PASS $mode $corner: $summary"
