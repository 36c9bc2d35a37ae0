# tau_top antenna check on the routed database. ASAP7's technology LEF has no antenna rules, so the check has
# nothing to find; it runs in a stage of its own, beside the GDS, since on the first routed top (10,923 router
# markers) it ran for more than 40 minutes. The stage fails unless the report says there is no violation.
source flow/top/setup.tcl
read_top_stage $level_dir/final.odb
set report $level_dir/antennas.rpt
set violations [check_antennas -report_file $report.detail]
if {![string is integer -strict $violations]} {
  utl::error FLW 132 "check_antennas gave no count: '$violations'"
}
utl::info FLW 130 "$violations antenna violations on the routed top"
if {$violations != 0} {
  utl::error FLW 131 "$violations antenna violations, see $report.detail"
}
set file [open $report w]
puts $file "# written by flow/top/antennas.tcl: check_antennas on [file tail $level_dir]/final.odb"
puts $file "antenna violations: $violations"
close $file
