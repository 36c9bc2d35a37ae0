# Timing, slew and clock slew of a routed database (REPORT_ODB) and its SPEF at one corner (CORNERS)
if {$::env(LEVEL) eq "tau_top"} {
  source flow/top/setup.tcl
  read_top_stage $::env(REPORT_ODB)
  set ::clock_tree_built 1
  read_top_flow_constraints
} else {
  source flow/setup.tcl
  read_stage $::env(REPORT_ODB)
  set ::clock_tree_built 1
  read_flow_constraints
  set_false_path -hold -from [get_ports scan_en]
}
source flow/eco.tcl
read_eco_parasitics $::env(REPORT_SPEF)

set corner [lindex $corners 0]
set clock_slew_limit 60.0

report_wns -max
report_tns -max
report_wns -min
report_tns -min
report_worst_slack -max
report_worst_slack -min

# Signal slew, with the scan-enable pins counted apart
set slew_file $::env(REPORT_PREFIX)_slew.rpt
report_check_types -max_slew -violators -format end > $slew_file
set slew_pins 0
set scan_enable_pins 0
set file [open $slew_file]
foreach line [split [read $file] \n] {
  if {[string match "*(VIOLATED)*" $line]} {
    incr slew_pins
    if {[string match "*/SE *" $line]} {
      incr scan_enable_pins
    }
  }
}
close $file
puts "$corner: $slew_pins pins over their slew limit, $scan_enable_pins of them scan enable"
puts "$corner: [sta::max_capacitance_violation_count] capacitance violations"

set clock_pins 0
set slow_pins 0
set worst_clock_slew 0.0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr clock_pins
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    if {$slew > $clock_slew_limit} {
      incr slow_pins
    }
    if {$slew > $worst_clock_slew} {
      set worst_clock_slew $slew
    }
  }
}
puts "$corner: clock pin slew up to [format %.1f $worst_clock_slew] ps, $slow_pins of $clock_pins clock pins over $clock_slew_limit ps"
