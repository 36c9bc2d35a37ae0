# Slew limit of the partition's input pins in its hand-off timing models: a max_transition of LIMIT ps (make's
# PARTITION_VIEW_INPUT_SLEW, empty by default) on every input pin of the model LIB_FILE, run by the views' rule
# after each model is written.
#
# write_timing_model writes no max_transition, so the top sees no limit at a partition's inputs: repair leaves
# the broadcast wires into them as they are, and the routed top of commit 1a3e239 had 675 partition inputs
# over 320 ps at SS (u_part3/cmd_compare[224] at 817 ps, whose 271 ps of wire delay and 187 ps of setup time
# at that transition made the top's worst setup path, -110.0 ps). Inside the partition each input drives a
# cell of the kit, whose libraries allow 320 ps at every corner (default_max_transition). With the limit,
# every input pin of the model, the clock's included, carries it. It is off by default: the runs with it
# (runs/top_model_slew.rst) have not yet given a better routed top.

proc add_input_max_transition {lib_file limit} {
  if {![string is double -strict $limit] || $limit <= 0} {
    utl::error FLW 43 "input slew limit '$limit' is not a positive number of ps"
  }
  set file [open $lib_file]
  set text [read $file]
  close $file
  if {![regexp -line {^\s*time_unit\s*:\s*"1ps"\s*;} $text]} {
    utl::error FLW 44 "$lib_file is not in ps: no input slew limit added"
  }
  if {[regexp {max_transition} $text]} {
    utl::error FLW 45 "$lib_file already has a max_transition"
  }
  set lines {}
  set count 0
  foreach line [split $text "\n"] {
    lappend lines $line
    if {[regexp {^(\s*)direction : input;\s*$} $line -> indent]} {
      lappend lines "${indent}max_transition : [format %.4f $limit];"
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 46 "no input pin in $lib_file"
  }
  set file [open $lib_file.limits w]
  puts -nonewline $file [join $lines "\n"]
  close $file
  file rename -force $lib_file.limits $lib_file
  utl::info FLW 47 "max_transition $limit ps on $count input pins of $lib_file"
}

if {[info exists ::env(LIB_FILE)]} {
  foreach name {LIB_FILE LIMIT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      utl::error FLW 48 "$name is not set"
    }
  }
  add_input_max_transition $::env(LIB_FILE) $::env(LIMIT)
}
