# tau_top post-route ECO on the routed database with every wire kept: a hold cell in front of each endpoint that
# misses the hold target, written with the new nets' global routes (ECO_OUTPUT) for the detailed route of
# flow/top/eco_route.tcl, which then takes the listed cells to SLVT (flow/top/eco_finish.tcl).
#
# A hold cell goes in at the endpoint's own pin (insert_buffer -load_pins), so that only the short net from the
# endpoint's driver and the hold cell's own net are routed again. On the routed top of commit 14fbee2,
# repair_timing's hold buffers went in on the feedthrough's input nets, which run from the die edge over the
# partitions: routed again, those nets ended at 837 router markers, 539 of them shorts between ft_in nets
# (runs/top_hold_eco.rst).
#
# Settings (environment), from flow/eco.mk:
#   ECO_SOURCE, ECO_OUTPUT  the routed database and the database written here
#   ECO_HOLD_FILES          the hold endpoints at each corner (flow/top/eco_timing.tcl, ECO_HOLD_OUT), read with
#                           the SLVT swaps made
#   ECO_HOLD_TARGET         ps of hold slack that each endpoint is given, as the endpoints were read
#   ECO_SETUP_MARGIN        ps of setup slack that a hold cell must leave at SS
#   ECO_SPEF                the routed database's parasitics, for setup at SS (CORNERS = ss)
source flow/top/setup.tcl
source flow/eco.tcl
read_top_stage $eco_source

proc eco_env {name} {
  if {![info exists ::env($name)]} {
    utl::error FLW 140 "$name is not set"
  }
  return $::env($name)
}

# Setup at SS, read as sign-off reads it, for the room that a hold cell leaves
set ::clock_tree_built 1
read_spef -corner [lindex $corners 0] [eco_env ECO_SPEF]
read_constraints func

set cells_before [inst_states]
set nets_before [net_states]

remove_fillers
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3-M7 0.15
global_route -start_incremental

# Hold cells. The platform's hold cells' delay at a light load (5 ps input slew, the second load point of their
# LVT Liberty tables), the smaller of rise and fall, in ps: each endpoint gets the smallest cell whose delay, taken
# at 70%, covers its shortfall at every corner. The endpoint gains less than that delay: in a trial on the routed
# top of commit 14fbee2, a BUFx2 (23 ps at SS by the same measure) in front of u_feedthrough.stage1[219] gained
# 16.4 ps at SS (runs/top_local_eco.rst).
set hold_cells {
  HB1xp67_ASAP7_75t_L {ss 20.7 tt 14.8 ff 11.3}
  HB2xp67_ASAP7_75t_L {ss 30.9 tt 22.2 ff 17.0}
  HB3xp67_ASAP7_75t_L {ss 42.3 tt 30.3 ff 23.4}
  HB4xp67_ASAP7_75t_L {ss 54.8 tt 39.2 ff 30.6}
}
set target [eco_env ECO_HOLD_TARGET]
set setup_margin [eco_env ECO_SETUP_MARGIN]
set need [dict create]
foreach file [eco_env ECO_HOLD_FILES] {
  set in [open $file r]
  while {[gets $in line] >= 0} {
    lassign $line pin corner mode hold_slack setup_slack
    set shortfall [expr {$target - $hold_slack}]
    if {$shortfall <= 0} {
      continue
    }
    if {![dict exists $need $pin $corner] || $shortfall > [dict get $need $pin $corner]} {
      dict set need $pin $corner $shortfall
    }
  }
  close $in
}
set inserted {}
set index 0
dict for {pin shortfalls} $need {
  set chosen ""
  foreach {cell delays} $hold_cells {
    set covers 1
    dict for {corner shortfall} $shortfalls {
      if {0.7 * [dict get $delays $corner] < $shortfall} {
        set covers 0
      }
    }
    if {$covers} {
      set chosen $cell
      break
    }
  }
  if {$chosen eq ""} {
    set chosen [lindex $hold_cells end-1]
    utl::warn FLW 143 "$pin: no single hold cell covers [dict get $shortfalls]; $chosen"
  }
  set path [lindex [find_timing_paths -path_delay max -to [get_pins $pin] -scenes [lindex $corners 0]] 0]
  set setup_slack [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
  if {$setup_slack - [dict get $hold_cells $chosen ss] < $setup_margin} {
    utl::warn FLW 144 "$pin: setup slack [format %.1f $setup_slack] ps at SS leaves no room for $chosen; not repaired"
    continue
  }
  set load [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
  # A macro's input keeps its driver: in a trial on the routed top of commit 14fbee2, a HB1xp67 in front of a
  # return-queue macro's wen_in (+4.5 ps at FF) read -6.5 ps at FF with the new nets not yet routed.
  if {[[$load getMaster] isBlock]} {
    utl::warn FLW 150 "$pin: a macro's pin; not repaired"
    continue
  }
  lassign [$load getLocation] x y
  set name eco_hold_$index
  insert_buffer -buffer_cell $chosen -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  lappend inserted $name
  utl::info FLW 145 "$pin: $chosen ($name), shortfall [join [lmap {corner shortfall} $shortfalls \
    {format "%s %.1f" $corner $shortfall}] {, }] ps"
  incr index
}
utl::info FLW 146 "[llength $inserted] hold cells at [dict size $need] endpoints"

# A new cell keeps a site free on each side, so that its neighbours' pins keep the access that the route used.
set new_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}
utl::info FLW 148 "[llength $new_cells] new cells: [join [lrange $new_cells 0 4] {, }]"
if {[llength $new_cells] != [llength $inserted]} {
  utl::error FLW 149 "[llength $inserted] hold cells inserted, but [llength $new_cells] new cells in the database"
}
if {[llength $new_cells]} {
  set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
}
place_changed_cells $cells_before
unroute_changed_nets $cells_before $nets_before $level_dir/${eco_tag}_nets.txt

global_route -end_incremental -allow_congestion -congestion_report_file $level_dir/${eco_tag}_congestion.rpt

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_stage $eco_output
