# The partition's port budgets against what the routed top gives them. The SDC under test is read on the
# partition's netlist and written out again, so that every port's external delays stand as numbers; each must be
# no looser than the top's measured one at every copy: -max at least the top's maximum, -min at most its minimum.
#   BUDGET_SDC   the partition's functional SDC
#   NETLIST      a netlist of the partition
#   REPORTS      the reports of top_budgets.tcl, one a corner
# It prints BUDGETS PASS or BUDGETS FAIL, a line for each budget that the top breaks.
source flow/setup.tcl

proc fail {message} {
  puts "BUDGETS FAIL: $message"
  exit 1
}

foreach name {BUDGET_SDC NETLIST REPORTS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}

# the top's figures: {direction side port} -> {worst copy}
set measured {}
set corners_read {}
foreach report $::env(REPORTS) {
  if {![file exists $report]} {
    fail "missing report $report"
  }
  set file [open $report]
  while {[gets $file line] >= 0} {
    set fields [split $line]
    switch [lindex $fields 0] {
      mean {
        dict set corners_read [lindex $fields 2] 1
      }
      input -
      output {
        lassign $fields direction port copy side delay
        set key [list $direction $side $port]
        if {![dict exists $measured $key]
            || ($side eq "max" && $delay > [lindex [dict get $measured $key] 0])
            || ($side eq "min" && $delay < [lindex [dict get $measured $key] 0])} {
          dict set measured $key [list $delay $copy]
        }
      }
      default {
        fail "unparsed line in $report: $line"
      }
    }
  }
  close $file
}
foreach corner {ss ff} {
  if {![dict exists $corners_read $corner]} {
    fail "no $corner report among $::env(REPORTS)"
  }
}

# the SDC's figures, as the timer holds them
if {[catch {
  foreach lib [corner_libs ss] {
    read_liberty $lib
  }
  read_liberty $macro_lib
  read_verilog $::env(NETLIST)
  link_design bank_partition
  read_sdc $::env(BUDGET_SDC)
} message]} {
  fail "could not read the partition or its constraints: $message"
}
set written [file rootname $::env(BUDGET_SDC)]_written.sdc
if {[info exists ::env(WRITTEN_SDC)]} {
  set written $::env(WRITTEN_SDC)
}
write_sdc -no_timestamp $written

set given {}
set file [open $written]
while {[gets $file line] >= 0} {
  if {![regexp {^set_(input|output)_delay\s+(-?[0-9.]+)\s+(.*)$} $line -> direction delay rest]} {
    continue
  }
  if {![regexp {get_ports \{([^\}]*)\}} $rest -> ports]} {
    fail "unparsed line in the written SDC: $line"
  }
  set sides {min max}
  if {[string match "*-max*" $rest] && ![string match "*-min*" $rest]} {
    set sides max
  } elseif {[string match "*-min*" $rest] && ![string match "*-max*" $rest]} {
    set sides min
  }
  foreach port $ports {
    foreach side $sides {
      set key [list $direction $side $port]
      if {![dict exists $given $key]
          || ($side eq "max" && $delay < [dict get $given $key])
          || ($side eq "min" && $delay > [dict get $given $key])} {
        dict set given $key $delay
      }
    }
  }
}
close $file

# Every measured port needs a budget, and none may be looser than the top's figure.
set broken {}
dict for {key figure} $measured {
  lassign $key direction side port
  lassign $figure delay copy
  if {![dict exists $given $key]} {
    fail "the SDC gives $port no $direction $side delay"
  }
  set budget [dict get $given $key]
  if {($side eq "max" && $budget < $delay - 0.05) || ($side eq "min" && $budget > $delay + 0.05)} {
    dict lappend broken "$direction $side" [list $port $copy $budget $delay]
  }
}

if {![dict size $broken]} {
  puts "BUDGETS PASS: [dict size $measured] port budgets, none looser than the top's"
  exit 0
}
dict for {kind entries} $broken {
  set worst [lindex [lsort -real -index 3 [expr {[string match *max $kind] ? "-decreasing" : "-increasing"}] $entries] 0]
  lassign $worst port copy budget delay
  puts [format "BUDGET LOOSER %s: %d ports, worst %s/%s, SDC %.1f ps, top %.1f ps" \
    $kind [llength $entries] $copy $port $budget $delay]
}
puts "BUDGETS FAIL: [dict size $broken] kinds of budget looser than the top gives"
exit 1
