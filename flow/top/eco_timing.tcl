# tau_top post-route ECO: timing of a routed top read as sign-off reads it, one corner and one mode a session
#
# Sign-off reads the extracted parasitics first and the constraints after them, one corner a session. The SDC
# takes the reference register of the core clock's ports from the clock arrivals that the session has when it
# reads the SDC, so a session that reads the constraints first, or with several corners, takes another register:
# on the routed top of commit 14fbee2 such sessions read hold into the feedthrough 5 to 8 ps better and
# ft_out[134] 14.8 ps better than sign-off, while this order read sign-off's figures exactly (runs/top_hold_eco.rst).
#
# Settings (environment):
#   CORNERS           one corner (ss, tt or ff)
#   ECO_SOURCE        the routed database;  ECO_SPEF  its parasitics at this corner
#   ECO_MODE          func or shift (constraints/tau_top_<mode>.sdc)
#   ECO_SWAPS_IN      optional: a list of cells to take to SLVT first (the file that ECO_SWAPS_OUT writes)
#   ECO_SWAPS_OUT     optional: write the cells to take to SLVT (below) to this file
#   ECO_HOLD_OUT      optional: write the endpoints whose hold slack is below ECO_HOLD_MARGIN (ps) to this file,
#                     one line each: pin, corner, mode, hold slack, setup slack at this corner
#   ECO_SETUP_MARGIN  ps: output ports whose setup slack is below it have their paths' cells taken to SLVT
#   ECO_PARTITION_INPUT_BUDGET  ps: a partition input that the top delivers later than this after the
#                     partition's registers' clock has its path's cells taken to SLVT
source flow/top/setup.tcl

proc eco_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    utl::error FLW 130 "$name is not set"
  }
  return $default
}

if {[llength $corners] != 1} {
  utl::error FLW 131 "eco_timing.tcl reads one corner a session, not '$corners'"
}
set corner [lindex $corners 0]
set mode [eco_env ECO_MODE]

read_top_stage [eco_env ECO_SOURCE]
set ::clock_tree_built 1
read_spef -corner $corner [eco_env ECO_SPEF]
read_constraints $mode

set chosen [array names ::clock_arrival::chosen core_clk,*]
puts "ECO TIMING $mode $corner: reference register of the core clock's ports [string range [lindex $chosen 0] 9 end]"

# Take a cell to the SLVT flavour of its master. Its layout is the LVT cell's, so its wires stay as they are.
proc slvt_master {inst} {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
    return ""
  }
  set db [ord::get_db]
  if {[$db findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

proc apply_swaps {file} {
  set in [open $file r]
  set count 0
  set block [ord::get_db_block]
  while {[gets $in line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign $line name reason
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set twin [slvt_master $inst]
    if {$twin eq ""} {
      utl::error FLW 132 "$name ([[$inst getMaster] getName]) has no SLVT twin"
    }
    replace_cell $name $twin
    incr count
  }
  close $in
  utl::info FLW 133 "$count cells taken to SLVT"
}

proc summary {tag} {
  global corner
  puts "ECO TIMING $tag: setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
    [sta::max_slew_violation_count] slew pins (worst slack [format %.2f [sta::max_slew_check_slack]] ps)"
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format end
  report_checks -path_delay max -scenes $corner -to [all_outputs] -group_path_count 3 -format end
}

if {[info exists ::env(ECO_SWAPS_IN)] && $::env(ECO_SWAPS_IN) ne ""} {
  summary "$mode $corner before the SLVT swaps"
  apply_swaps $::env(ECO_SWAPS_IN)
}
summary "$mode $corner"

# Cells to take to SLVT: the drivers of nets with a slew violation, the cells of output paths with less than the
# setup margin, and the cells of the paths into partition inputs that arrive after the partition's budget.
if {[info exists ::env(ECO_SWAPS_OUT)] && $::env(ECO_SWAPS_OUT) ne ""} {
  set swaps [dict create]
  proc consider {cell reason} {
    global swaps
    set name [get_full_name $cell]
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $swaps $name] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      return
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return
      }
    }
    if {[slvt_master $inst] eq ""} {
      return
    }
    dict set swaps $name $reason
  }
  proc consider_paths {paths reason} {
    global swaps
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
          consider [get_cells -of_objects $pin] $reason
        }
      }
    }
  }

  # 1. slew: every net with a pin over its limit, by its driver
  utl::teeStringBegin
  report_check_types -max_slew -violators -scene $corner
  set report [utl::teeStringEnd]
  set pins 0
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> name]} {
      incr pins
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        consider [get_cells -of_objects $driver] slew
      }
    }
  }
  if {$pins != [sta::max_slew_violation_count]} {
    utl::error FLW 134 "read $pins slew violations in the report, the timer counts [sta::max_slew_violation_count]"
  }

  # 2. output ports within the setup margin
  set margin [eco_env ECO_SETUP_MARGIN 20]
  consider_paths [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin -scenes $corner] output

  # 3. partition inputs later than the budget after the partition's registers' clock: the clock at the
  # partition's clock pin plus the mean of its view's shortest and longest clock tree paths, as the budget check
  # measures the mean register clock inside the partition
  set budget [eco_env ECO_PARTITION_INPUT_BUDGET 500]
  set lib_text [read [set in [open $abstract_dir/${partition}_$corner.lib r]]]
  close $in
  set tree {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $kind]
    if {![regexp $pattern $lib_text -> value]} {
      utl::error FLW 135 "no $kind in the partition's $corner view"
    }
    lappend tree $value
  }
  set latency [expr {([lindex $tree 0] + [lindex $tree 1]) / 2.0}]
  set late_inputs 0
  foreach cell [get_cells -filter "ref_name == $partition"] {
    set clock_arrival [get_property [get_pins [get_full_name $cell]/core_clk] arrival_max_rise]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set port [get_property $pin lib_pin_name]
      if {$port in {core_clk scan_en}} {
        continue
      }
      set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      if {$arrival - $clock_arrival - $latency > $budget} {
        incr late_inputs
        consider_paths [find_timing_paths -path_delay max -through $pin -scenes $corner] partition_input
      }
    }
  }
  utl::info FLW 136 "$late_inputs partition inputs later than $budget ps after the partition's registers' clock\
    (tree latency [format %.1f $latency] ps)"

  set out [open $::env(ECO_SWAPS_OUT).tmp w]
  dict for {name reason} $swaps {
    puts $out "$name $reason"
  }
  close $out
  file rename -force $::env(ECO_SWAPS_OUT).tmp $::env(ECO_SWAPS_OUT)
  utl::info FLW 137 "[dict size $swaps] cells to take to SLVT"
}

# Hold endpoints within the margin, with their setup slack
if {[info exists ::env(ECO_HOLD_OUT)] && $::env(ECO_HOLD_OUT) ne ""} {
  set margin [eco_env ECO_HOLD_MARGIN]
  set out [open $::env(ECO_HOLD_OUT).tmp w]
  set count 0
  foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin \
      -scenes $corner] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      utl::warn FLW 138 "hold at output port [get_full_name $pin] ([get_property $path slack] ps) is not repaired here"
      continue
    }
    lappend ends [list [get_full_name $pin] [get_property $path slack]]
  }
  foreach item [expr {[info exists ends] ? $ends : {}}] {
    lassign $item name slack
    set setup [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $name] -scenes $corner] 0] slack]
    puts $out [format "%s %s %s %.2f %.2f" $name $corner $mode $slack $setup]
    incr count
  }
  close $out
  file rename -force $::env(ECO_HOLD_OUT).tmp $::env(ECO_HOLD_OUT)
  utl::info FLW 139 "$count hold endpoints below $margin ps in $mode mode at $corner"
}
