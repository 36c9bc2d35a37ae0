# tau_top clock tree: trunk, branches, clock gates by region, subtrees, balance against the partitions, repair
source flow/top/setup.tcl
source flow/top/legalize.tcl
read_top_stage $level_dir/7_place.odb
read_top_flow_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet core_clk]

# The partitions' pins in the database must be the hand-off view's: the top was placed with the abstract of
# an earlier stage, whose pins the routed partition keeps.
set view_lef $abstract_dir/$partition.lef
if {[file exists $view_lef]} {
  set file [open $view_lef]
  set text [read $file]
  close $file
  set view_pins [lsort [regexp -all -inline -line {^\s*PIN\s+\S+} $text]]
  set view_pins [lmap pin $view_pins {lindex $pin 1}]
  set db_pins [lsort [lmap mterm [[[ord::get_db] findMaster $partition] getMTerms] {$mterm getName}]]
  if {$view_pins ne $db_pins} {
    utl::error FLW 80 "the partition's pins in the database differ from $view_lef"
  }
} else {
  utl::error FLW 81 "no partition abstract at $view_lef"
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Floorplan by query: the spine between the partition columns, and the bands north and south of the partitions
set lefts {}
set rights {}
set bottoms {}
set tops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    set box [$inst getBBox]
    lappend lefts [um [$box xMin]]
    lappend rights [um [$box xMax]]
    lappend bottoms [um [$box yMin]]
    lappend tops [um [$box yMax]]
  }
}
set spine_left [tcl::mathfunc::min {*}$rights]
set spine_right [tcl::mathfunc::max {*}$lefts]
set south_band_top [tcl::mathfunc::min {*}$bottoms]
set north_band_bottom [tcl::mathfunc::max {*}$tops]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]

# Regions
# Each band is cut into four along its length and the spine into two columns of four, so that no region is
# more than about 65 um across. Region names give the place: nb0 to nb3 and sb0 to sb3 from west to east,
# and w0 to w3 and e0 to e3 in the spine's two columns from south to north.
proc region_of {x y} {
  global spine_left spine_right south_band_top north_band_bottom die_width centre_x
  if {$y >= $north_band_bottom || $y <= $south_band_top} {
    set band [expr {$y >= $north_band_bottom ? "nb" : "sb"}]
    return $band[expr {min(3, int(4 * $x / $die_width))}]
  }
  set column [expr {$x < $centre_x ? "w" : "e"}]
  set row [expr {min(3, int(4 * ($y - $south_band_top) / ($north_band_bottom - $south_band_top)))}]
  return $column$row
}

# the spine column or band side that a region is fed from
proc quadrant_of {region} {
  switch -glob $region {
    nb0 - nb1 - w2 - w3 {return nw}
    nb2 - nb3 - e2 - e3 {return ne}
    sb0 - sb1 - w0 - w1 {return sw}
    default {return se}
  }
}

# Sinks
# Every load is taken off core_clk: the partitions' clock pins, the queue macros' clock pins, the clock
# gates, and the registers that no gate drives.
set partition_pins {}
set macro_pins {}
set gate_insts {}
set free_pins {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $partition} {
    lappend partition_pins $iterm
  } elseif {$master_name eq $macro_name} {
    lappend macro_pins $iterm
  } elseif {[string match ICG* $master_name]} {
    lappend gate_insts $inst
  } else {
    lappend free_pins $iterm
  }
  $iterm disconnect
}
utl::info FLW 82 "core_clk sinks: [llength $partition_pins] partition pins, [llength $macro_pins] queue macro pins,\
  [llength $gate_insts] clock gates, [llength $free_pins] ungated register pins"

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [um $x] [um $y]]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc place_cell {inst x y} {
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc new_buffer {master_name name input_net output_net x y} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] $name]
  if {$input_net ne ""} {
    [$buffer findITerm A] connect $input_net
  }
  [$buffer findITerm Y] connect $output_net
  place_cell $buffer $x $y
  return $buffer
}

# Halves a set of pins along the longer side of its bounding box until no part has more than limit pins or
# spans more than span um.
proc split_by_location {iterms limit {span 1e9}} {
  set points [lmap iterm $iterms {list $iterm {*}[pin_location $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $limit && max($width, $height) <= $span} {
    return [list $iterms]
  }
  set points [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $points] / 2}]
  set first [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $points $half end] {lindex $point 0}]
  return [concat [split_by_location $first $limit $span] [split_by_location $second $limit $span]]
}

# Register groups
# A group is a root cell and the registers that it clocks directly, at most 20 within 24 um. A clock gate
# whose registers lie in more than one region is copied, one copy a region, and split again by place within
# a region. Each copy shares the gate's enable and test enable and clocks only its own registers, so no gated
# net crosses the spine; the original gate keeps the largest part. Copying a small gate by region alone left
# a copy's seven registers spread over 60 um, whose net global routing took to 50 fF (357 ps of slew and a
# 143 ps hold miss at FF).
# The ungated registers of a region get root buffers in the same way, and each queue macro's two clock pins
# (25 fF each) a strong one of their own.
set group_limit 20
set group_span 24.0
set groups {}
foreach gate $gate_insts {
  set gated_net [[$gate findITerm GCLK] getNet]
  set by_region {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend by_region [region_of {*}[pin_location $iterm]] $iterm
      $iterm disconnect
    }
  }
  set parts {}
  dict for {region iterms} $by_region {
    foreach part [split_by_location $iterms $group_limit $group_span] {
      lappend parts [list $region $part]
    }
  }
  set parts [lsort -decreasing -command {apply {{a b} {
    expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}
  }}} $parts]
  set enable [[$gate findITerm ENA] getNet]
  set test_enable [[$gate findITerm SE] getNet]
  set copies {}
  foreach part $parts {
    lassign $part region iterms
    if {![llength $copies]} {
      set copy $gate
      set net $gated_net
    } else {
      set suffix ${region}_[expr {[dict exists $copies $region] ? [dict get $copies $region] : 0}]
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$suffix]
      set net [new_net [$gated_net getName]_$suffix]
      [$copy findITerm ENA] connect $enable
      [$copy findITerm SE] connect $test_enable
      [$copy findITerm GCLK] connect $net
    }
    dict incr copies $region
    foreach iterm $iterms {
      $iterm connect $net
    }
    # a gate drives its registers at the strength of their number: ICGx2 up to five, one step for every five more
    set strength [expr {min(5, 1 + ([llength $iterms] + 4) / 5)}]
    $copy swapMaster [[ord::get_db] findMaster ICGx${strength}_ASAP7_75t_L]
    place_cell $copy {*}[centroid $iterms]
    lappend groups [list $region [$copy findITerm CLK] $iterms]
  }
}

set free_by_region {}
foreach iterm $free_pins {
  dict lappend free_by_region [region_of {*}[pin_location $iterm]] $iterm
}
dict for {region iterms} $free_by_region {
  set index 0
  foreach part [split_by_location $iterms $group_limit $group_span] {
    set net [new_net clknet_free_${region}_$index]
    foreach iterm $part {
      $iterm connect $net
    }
    set root [new_buffer BUFx8_ASAP7_75t_L clkbuf_free_${region}_$index "" $net {*}[centroid $part]]
    lappend groups [list $region [$root findITerm A] $part]
    incr index
  }
}

set macro_by_inst {}
foreach iterm $macro_pins {
  dict lappend macro_by_inst [$iterm getInst] $iterm
}
set index 0
dict for {inst iterms} $macro_by_inst {
  lassign [centroid $iterms] x y
  set net [new_net clknet_queue_$index]
  foreach iterm $iterms {
    $iterm connect $net
  }
  set root [new_buffer BUFx16f_ASAP7_75t_L clkbuf_queue_$index "" $net $x $y]
  lappend groups [list [region_of $x $y] [$root findITerm A] $iterms]
  incr index
}
set roots_by_region {}
foreach group $groups {
  dict lappend roots_by_region [lindex $group 0] [lindex $group 1]
}
utl::info FLW 83 [format "%d clock gates as %d gate copies, %d register groups" [llength $gate_insts] \
  [llength [lsearch -all -glob [lmap group $groups {[[lindex $group 1] getMTerm] getName}] CLK]] [llength $groups]]

# Region taps
# Each region's roots are fed by branch buffers of at most 16 roots each, and those by the region's tap, so
# every region has the same two levels whatever its number of groups.
set branch_nets {}
set tap_pins {}
dict for {region pins} $roots_by_region {
  set net [new_net clknet_region_$region]
  set index 0
  set branches {}
  foreach part [split_by_location $pins 16] {
    set branch_net [new_net clknet_region_${region}_$index]
    foreach iterm $part {
      $iterm connect $branch_net
    }
    set branch [new_buffer BUFx12_ASAP7_75t_L clkbuf_region_${region}_$index $net $branch_net {*}[centroid $part]]
    lappend branches [$branch findITerm A]
    incr index
  }
  set tap [new_buffer BUFx16f_ASAP7_75t_L clkbuf_region_$region "" $net {*}[centroid $branches]]
  dict set tap_pins $region [$tap findITerm A]
  lappend branch_nets $net
}

# Trunk and branches
# The port's buffer stands inside the north edge at the port, and the trunk runs from it straight south to
# the die centre. There one buffer feeds a buffer beside each partition's clock pin, and another the four
# quadrant buffers of the spine, each halfway between the centre and its region taps.
set port [$block findBTerm core_clk]
set port_box [$port getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set trunk_net [new_net clknet_trunk]
new_buffer BUFx16f_ASAP7_75t_L clkbuf_trunk $clock_net $trunk_net $port_x [expr {$die_height - 4.0}]

set partition_net [new_net clknet_partitions]
new_buffer BUFx16f_ASAP7_75t_L clkbuf_centre_partitions $trunk_net $partition_net $centre_x $centre_y
set partition_buffers {}
foreach iterm $partition_pins {
  set name [[$iterm getInst] getName]
  set net [new_net clknet_partition_$name]
  $iterm connect $net
  lassign [pin_location $iterm] x y
  set x [expr {$x < $centre_x ? $spine_left + 2.5 : $spine_right - 3.5}]
  dict set partition_buffers $iterm [new_buffer BUFx12_ASAP7_75t_L clkbuf_partition_$name $partition_net $net $x $y]
  lappend branch_nets $net
}

set spine_net [new_net clknet_spine]
set spine_buffer [new_buffer BUFx24_ASAP7_75t_L clkbuf_centre_spine $trunk_net $spine_net $centre_x $centre_y]
foreach quadrant {nw ne sw se} {
  set net [new_net clknet_quadrant_$quadrant]
  set taps {}
  dict for {region pin} $tap_pins {
    if {[quadrant_of $region] eq $quadrant} {
      $pin connect $net
      lappend taps $pin
    }
  }
  lassign [centroid $taps] x y
  set x [expr {min(max(($x + $centre_x) / 2, $spine_left + 4.0), $spine_right - 6.0)}]
  set y [expr {($y + $centre_y) / 2}]
  new_buffer BUFx16f_ASAP7_75t_L clkbuf_quadrant_$quadrant $spine_net $net $x $y
  lappend branch_nets $net
}
lappend branch_nets $trunk_net $partition_net $spine_net

set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {110 30}

# Trunk and branch rule: double width and spacing on the clock layers
set doubled {}
foreach name {M4 M5 M6 M7} {
  lappend doubled $name [um [expr {2 * [[[[ord::get_db] getTech] findLayer $name] getWidth]}]]
}
create_ndr -name clock_trunk -width $doubled -spacing $doubled
foreach net $branch_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# fab_clk's small tree at the south end is left to the tree builder.
clock_tree_synthesis -clk_nets fab_clk -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -sink_clustering_enable
detailed_placement -max_displacement {110 30}

set ::clock_tree_built 1
read_top_flow_constraints
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

proc mean {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0}]
}
proc report_arrivals {label} {
  global partition macro_name
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {$master eq $partition} {
      set key partition_pin
    } elseif {$master eq $macro_name} {
      set key queue_macro
    } else {
      set clocks [get_property $pin clocks]
      set key [expr {[llength $clocks] ? [get_property [lindex $clocks 0] name] : "unclocked"}]
    }
    dict lappend arrivals $key [get_property $pin arrival_max_rise]
  }
  dict for {key values} $arrivals {
    utl::info FLW 85 [format "%s %s: %d pins, mean %.1f ps, %.1f to %.1f ps" $label $key [llength $values] \
      [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
report_arrivals "after the tree"

# Balance
# The partitions' registers are clocked one insertion delay of the partition's model after their pins. The
# target is the later of those and the top's latest region, and the rest are brought to it by small delay
# buffers: ahead of the spine's centre buffer while the partitions are the later, then ahead of the region
# taps and the partitions' branch buffers, then ahead of each group root that is still early.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_index 0
proc insert_delay {iterm count} {
  global block delay_master delay_index
  for {set index 0} {$index < $count} {incr index} {
    set upstream [$iterm getNet]
    set net [new_net clknet_delay_$delay_index]
    set buffer [odb::dbInst_create $block $delay_master clkbuf_delay_$delay_index]
    $iterm disconnect
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    place_cell $buffer {*}[pin_location $iterm]
    incr delay_index
  }
}

# SS arrivals of the registers by group and region, and of the partitions' registers
set group_of {}
set index 0
foreach group $groups {
  foreach iterm [lindex $group 2] {
    dict set group_of [$iterm getInst] $index
  }
  incr index
}
proc arrivals {} {
  global group_of groups partition insertion
  estimate_parasitics -placement
  set values {}
  set partition_values {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] getName] eq $partition} {
      lappend partition_values [expr {[get_property $pin arrival_max_rise] + $insertion}]
    } elseif {[dict exists $group_of $inst]} {
      dict lappend values [dict get $group_of $inst] [get_property $pin arrival_max_rise]
    }
  }
  set group_means {}
  set region_values {}
  dict for {index group_values} $values {
    dict set group_means $index [mean $group_values]
    dict lappend region_values [lindex $groups $index 0] {*}$group_values
  }
  set region_means {}
  dict for {region region_value} $region_values {
    dict set region_means $region [mean $region_value]
  }
  return [list $group_means $region_means [mean $partition_values]]
}

proc model_insertion {} {
  global abstract_dir partition
  set file [open $abstract_dir/${partition}_ss.lib]
  set text [read $file]
  close $file
  set paths {}
  foreach type {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \x7b\s*values\("([-0-9.]+)"} $type]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 86 "no ${type}_clock_tree_path in the partition's SS model"
    }
    dict set paths $type $value
  }
  set earliest [dict get $paths min]
  set latest [dict get $paths max]
  # A model of an unrouted partition gives no earliest path; the latest then stands for the mean.
  return [expr {$earliest > 0 ? ($earliest + $latest) / 2.0 : $latest}]
}
set insertion [model_insertion]

# The target is the latest of the regions and the partitions' registers as built. A delay buffer gives 15 to
# 25 ps here, so a round puts in one for each 20 ps still missing, and the last rounds one where more than
# 10 ps is missing, so that nothing passes the target by much.
set tolerance 10.0
proc delays_for {target value round} {
  global tolerance
  if {$target - $value <= $tolerance} {
    return 0
  }
  return [expr {$round <= 2 ? max(1, int(($target - $value) / 20.0)) : 1}]
}
set spine_input [$spine_buffer findITerm A]
lassign [arrivals] group_means region_means partition_mean
set top_latest [tcl::mathfunc::max {*}[dict values $region_means]]
utl::info FLW 87 [format "as built: regions at %.1f to %.1f ps, groups at %.1f to %.1f ps, partitions' registers\
  at %.1f ps" [tcl::mathfunc::min {*}[dict values $region_means]] $top_latest \
  [tcl::mathfunc::min {*}[dict values $group_means]] [tcl::mathfunc::max {*}[dict values $group_means]] $partition_mean]
for {set round 1} {$round <= 4 && $partition_mean - $top_latest > $tolerance} {incr round} {
  insert_delay $spine_input [delays_for $partition_mean $top_latest $round]
  lassign [arrivals] group_means region_means partition_mean
  set top_latest [tcl::mathfunc::max {*}[dict values $region_means]]
}
set target [expr {max($top_latest, $partition_mean)}]

for {set round 1} {$round <= 4} {incr round} {
  set inserted 0
  dict for {region value} $region_means {
    set count [delays_for $target $value $round]
    insert_delay [dict get $tap_pins $region] $count
    incr inserted $count
  }
  set count [delays_for $target $partition_mean $round]
  dict for {iterm buffer} $partition_buffers {
    insert_delay [$buffer findITerm A] $count
    incr inserted $count
  }
  lassign [arrivals] group_means region_means partition_mean
  utl::info FLW 88 [format "region round %d: regions at %.1f to %.1f ps, partitions' registers at %.1f ps, target\
    %.1f ps, %d delay buffers" $round [tcl::mathfunc::min {*}[dict values $region_means]] \
    [tcl::mathfunc::max {*}[dict values $region_means]] $partition_mean $target $inserted]
  if {!$inserted} {
    break
  }
}

# then each group to the target
for {set round 1} {$round <= 4} {incr round} {
  set inserted 0
  dict for {index value} $group_means {
    set count [delays_for $target $value $round]
    insert_delay [lindex $groups $index 1] $count
    incr inserted $count
  }
  lassign [arrivals] group_means region_means partition_mean
  utl::info FLW 89 [format "group round %d: groups at %.1f to %.1f ps, %d delay buffers" $round \
    [tcl::mathfunc::min {*}[dict values $group_means]] [tcl::mathfunc::max {*}[dict values $group_means]] $inserted]
  if {!$inserted} {
    break
  }
}

# The gate copies share their gate's enable and test enable, whose nets now reach across the die.
estimate_parasitics -placement
record_registers
repair_design -max_wire_length 200
legalize_around_registers -max_displacement {110 30}
estimate_parasitics -placement
report_arrivals "balanced"
set counts {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match ICG* $master_name]} {
    dict incr counts "clock gates"
  } elseif {[string match clkbuf_delay_* [$inst getName]]} {
    dict incr counts "delay buffers"
  } elseif {[string match clkbuf_* [$inst getName]]} {
    dict incr counts "tree buffers"
  }
}
utl::info FLW 90 "core_clk tree: [join [lmap {kind count} $counts {format "%d %s" $count $kind}] {, }]"

# The tree's cells stay where the balance found them: repair's legalization moves only the data cells.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] || [string match clkbuf_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
foreach corner $corners {
  report_clock_latency -clocks core_clk -scenes $corner
}
report_clock_skew -setup
report_clock_skew -hold
report_wns -max
report_tns -max
report_wns -min
report_tns -min

# Timing repair
# Setup first, over every failing endpoint, then hold at both corners. The gate copies' enables are most of
# the setup misses after the tree: repair held to the worst path alone left -122.2 ps (TNS -65.2 ns) on the
# first tree of this kind, and a second repair over every endpoint took that database to -52.7 ps (TNS
# -21.7 ns) in under three minutes. The hold margin covers the difference to extracted parasitics and the
# queue macros' own 50 ps of hold on their inputs, and the buffers may take up to 40% of the instances.
# The kit's LVT delay cells (HB1xp67 to HB4xp67) give 20 to 40 ps a cell at FF against about 12 for BUFx2,
# so hold repair may use them; the platform's exclusion of fractional drives bars them otherwise, and does
# again after the repair. A trial run with buffers alone put in 10,456 hold buffers and then failed detailed
# placement in the spine (DPL-0036).
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
record_registers
repair_timing -setup -setup_margin 0 -skip_last_gasp -repair_tns 100 -max_passes 20 -verbose
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 40 -verbose
set_dont_use $hold_cells

# With a site of padding on each side the spine may not fit the hold cells; legalization then goes on without it.
if {[catch {legalize_around_registers -max_displacement {110 30}} message]} {
  utl::warn FLW 94 "detailed placement with padding failed ($message); legalizing without padding"
  set_placement_padding -global -left 0 -right 0
  legalize_around_registers -max_displacement {200 60}
}
optimize_mirroring
check_placement -verbose
set_placement_padding -global -left 0 -right 0

# reports, setup at SS and hold at both corners
estimate_parasitics -placement
report_arrivals "repaired"
report_design_area
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 > $level_dir/8_cts_worst_path.rpt
report_checks -path_delay min -scenes ff -fields {slew cap fanout} -digits 1 > $level_dir/8_cts_worst_hold.rpt
report_clock_skew -setup
report_clock_skew -hold
report_tns -max
report_wns -max
report_tns -min
report_wns -min
foreach corner $corners {
  puts "$corner setup"
  report_checks -path_delay max -scenes $corner -format slack_only
  puts "$corner hold"
  report_checks -path_delay min -scenes $corner -format slack_only
}

global_connect
write_stage $level_dir/8_cts.odb
