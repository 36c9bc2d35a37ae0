# Partition port budgets as the top delivers them, from flat timing of both levels' final netlists and
# parasitics at one corner. For every partition copy and port it writes the external delay that the top gives,
# counted from the mean clock arrival at that copy's registers (macros left out), as the partition's SDC counts
# it. The slow corner gives the maximum, the fast one the minimum.
#   CORNER             ss or ff
#   TOP_OUT, PART_OUT  the sign-off run folders of the two levels
#   REPORT             the file written
source flow/setup.tcl

proc fail {message} {
  puts "BUDGETS FAIL: $message"
  exit 1
}

foreach name {CORNER TOP_OUT PART_OUT REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
set side [dict get {ss max ff min} $corner]

proc corner_spef {out corner} {
  set file $out/parasitics/[string toupper $corner].spef
  if {![file exists $file]} {
    fail "no parasitics $file"
  }
  return $file
}

set part_netlist $::env(PART_OUT)/layout/final.v
set top_netlist $::env(TOP_OUT)/layout/final.v
foreach file [list $part_netlist $top_netlist] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

if {[catch {
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_liberty $macro_lib
  read_verilog $part_netlist
  read_verilog $top_netlist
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

if {[catch {
  read_spef [corner_spef $::env(TOP_OUT) $corner]
  foreach instance $partitions {
    read_spef -path $instance [corner_spef $::env(PART_OUT) $corner]
  }
  set ::clock_tree_built 1
  read_sdc constraints/tau_top_func.sdc
  set_propagated_clock [all_clocks]
} message]} {
  fail "could not read parasitics or constraints: $message"
}

set period [get_property [get_clocks core_clk] period]
set setup_uncertainty 27.0
set hold_uncertainty 8.0
sta::worst_slack_cmd max

# Mean clock arrival of each copy's registers, midway between early and late, as the SDC's reference counts it
set register_times {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq $macro_name || [string match ICG* $master]} {
    continue
  }
  set instance [lindex [split [get_full_name $pin] /] 0]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  dict lappend register_times $instance [expr {($early + $late) / 2}]
}

proc mean_arrival {instance} {
  global register_times
  if {![dict exists $register_times $instance]} {
    fail "no register clock pins found in $instance"
  }
  set times [dict get $register_times $instance]
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
}

# Leaf pins inside the copy on the port's net: the loads for an input, the driver for an output
proc inner_pins {instance port direction} {
  set found {}
  foreach pin [get_pins -of_objects [get_nets $instance/$port]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne $direction} {
      continue
    }
    if {[string match $instance/* [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

set out [open $::env(REPORT) w]
foreach instance $partitions {
  lassign [mean_arrival $instance] mean registers
  puts $out [format "mean %s %s %.2f %d" $instance $corner $mean $registers]
  foreach pin [get_pins $instance/*] {
    set port [get_property $pin lib_pin_name]
    if {$port in {core_clk scan_en}} {
      continue
    }
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set leaves [inner_pins $instance $port input]
    } else {
      set leaves [inner_pins $instance $port output]
    }
    if {![llength $leaves]} {
      fail "no leaf pin inside $instance on $port"
    }
    set worst ""
    foreach leaf $leaves {
      set slack [get_property $leaf slack_$side]
      if {$slack eq "" || [string is alpha -strict $slack]} {
        continue
      }
      foreach edge {rise fall} {
        set arrival [get_property $leaf arrival_${side}_$edge]
        if {$arrival eq "" || abs($arrival) > 1e6} {
          continue
        }
        if {$direction eq "input"} {
          # external delay: the arrival at the port against the copy's mean
          set delay [expr {$arrival - $mean}]
        } elseif {$side eq "max"} {
          # required at the pin, without the uncertainty that the partition's SDC adds again
          set delay [expr {$period + $mean - $setup_uncertainty - ($arrival + $slack)}]
        } else {
          set delay [expr {$mean + $hold_uncertainty - ($arrival - $slack)}]
        }
        if {$worst eq "" || ($side eq "max" && $delay > $worst) || ($side eq "min" && $delay < $worst)} {
          set worst $delay
        }
      }
    }
    if {$worst eq ""} {
      fail "$instance/$port is not timed at $corner"
    }
    puts $out [format "%s %s %s %s %.2f" $direction $port $instance $side $worst]
  }
}
close $out
puts "BUDGETS MEASURED $corner: [llength $partitions] partitions, report $::env(REPORT)"
