# SLVT share of the standard cells in a placed or routed database
set level $::env(LEVEL)
set limit 25.0

proc fail {message} {
  global level
  puts "VT SHARE FAIL $level: $message"
  exit 1
}

proc open_block {path} {
  if {![file readable $path]} {
    fail "$path missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    fail "$path holds no design"
  }
  return [$chip getBlock]
}

# counts by flavour, and the instances of each block master
proc count_cells {block} {
  set counts {L 0 SL 0 R 0}
  set blocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr blocks $name
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}
        || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
      fail "[$inst getName] ($name) has no known threshold flavour"
    }
    dict incr counts $flavour
  }
  return [list $counts $blocks]
}

lassign [count_cells [open_block $::env(VT_ODB)]] totals blocks
set own [expr {[dict get $totals L] + [dict get $totals SL] + [dict get $totals R]}]

# A partition placed as a block counts with its own cells, read from the
# database that VT_BLOCKS gives for its master (MASTER=PATH). Macros are left out.
set block_paths {}
if {[info exists ::env(VT_BLOCKS)]} {
  foreach entry $::env(VT_BLOCKS) {
    lassign [split $entry =] master path
    dict set block_paths $master $path
  }
}
set macros 0
foreach {master instances} $blocks {
  if {[string match fakeregfile_* $master]} {
    incr macros $instances
    continue
  }
  if {![dict exists $block_paths $master]} {
    fail "no database given for the $instances instances of $master"
  }
  lassign [count_cells [open_block [dict get $block_paths $master]]] counts inner
  foreach {inner_master inner_instances} $inner {
    if {![string match fakeregfile_* $inner_master]} {
      fail "$master holds a block of its own ($inner_master)"
    }
    incr macros [expr {$instances * $inner_instances}]
  }
  foreach flavour {L SL R} {
    dict incr totals $flavour [expr {$instances * [dict get $counts $flavour]}]
  }
  puts "$instances x $master: [dict get $counts SL] SLVT of [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}] cells each"
}
set cells [expr {[dict get $totals L] + [dict get $totals SL] + [dict get $totals R]}]
if {$cells == 0} {
  fail "no standard cells in $::env(VT_ODB)"
}
set share [expr {100.0 * [dict get $totals SL] / $cells}]
set figures [format "SLVT %.1f%% of %d cells (%d SLVT, %d LVT, %d RVT), %d of them the level's own, %d macros aside, limit %.0f%%" \
  $share $cells [dict get $totals SL] [dict get $totals L] [dict get $totals R] $own $macros $limit]
if {$share > $limit} {
  puts "VT SHARE FAIL $level: $figures"
  exit 1
}
puts "VT SHARE PASS $level: $figures"
