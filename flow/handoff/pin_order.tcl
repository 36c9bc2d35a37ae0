# Pin order of both levels from their final DEFs, written as a reStructuredText page (tclsh).
#   tclsh flow/handoff/pin_order.tcl TOP_DEF PARTITION_DEF OUTPUT SOURCE
# SOURCE names the build that the DEFs come from; it goes into the page's header.

if {[llength $argv] != 4} {
  puts stderr "usage: tclsh flow/handoff/pin_order.tcl TOP_DEF PARTITION_DEF OUTPUT SOURCE"
  exit 1
}
lassign $argv top_def partition_def output source

proc fail {message} {
  puts stderr "PIN ORDER FAIL: $message"
  exit 1
}

# Offset of a shape's centre from its pin's origin, turned by the pin's orientation
proc orient_offset {orient x y} {
  switch $orient {
    N  { return [list $x $y] }
    W  { return [list [expr {-$y}] $x] }
    S  { return [list [expr {-$x}] [expr {-$y}]] }
    E  { return [list $y [expr {-$x}]] }
    FN { return [list [expr {-$x}] $y] }
    FS { return [list $x [expr {-$y}]] }
    FW { return [list $y $x] }
    FE { return [list [expr {-$y}] [expr {-$x}]] }
  }
  fail "unknown orientation $orient"
}

# The die edge that a point lies on: the nearest one
proc edge_side {die x y} {
  lassign $die xl yl xh yh
  set distances [list west [expr {$x - $xl}] east [expr {$xh - $x}] south [expr {$y - $yl}] north [expr {$yh - $y}]]
  set side ""
  set nearest ""
  foreach {name distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set side $name
      set nearest $distance
    }
  }
  return $side
}

# Reads UNITS, DIEAREA, the partition components and the PINS section, and stops after END PINS.
proc read_def {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set file [open $path]
  set units ""
  set die ""
  set components {}
  set pins {}
  set section ""
  set statement ""
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> value]} {
      set units $value
    } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> xl yl xh yh]} {
      set die [list $xl $yl $xh $yh]
    } elseif {[regexp {^(COMPONENTS|PINS) \d+ ;} $line -> name]} {
      set section $name
    } elseif {$line eq "END COMPONENTS"} {
      set section ""
    } elseif {$line eq "END PINS"} {
      break
    } elseif {$section eq "COMPONENTS"} {
      if {[regexp {^- (\S+) bank_partition \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;} $line -> name x y orient]} {
        lappend components [list $name $x $y $orient]
      }
    } elseif {$section eq "PINS"} {
      append statement " $line"
      if {[string index $line end] eq ";"} {
        lappend pins $statement
        set statement ""
      }
    }
  }
  close $file
  if {$units eq "" || $die eq ""} {
    fail "$path has no UNITS or DIEAREA"
  }
  if {[llength $pins] == 0} {
    fail "$path has no PINS section"
  }

  # one row a signal pin: name, direction, side, layer, x and y in um
  set scale [expr {double($units)}]
  set rows {}
  set supplies {}
  foreach statement $pins {
    if {![regexp {^\s*- (\S+) \+ NET (\S+)} $statement -> name net]} {
      fail "unparsed pin in $path: [string range $statement 0 80]"
    }
    if {[regexp {\+ SPECIAL} $statement]} {
      set layers [lsort -unique [regexp -all -inline {M\d+(?= \()} $statement]]
      lappend supplies [list $name [join $layers ", "] [regexp -all {\+ LAYER } $statement]]
      continue
    }
    if {![regexp {\+ DIRECTION (\S+)} $statement -> direction]
        || ![regexp {\+ LAYER (\S+) (?:\+ \S+ \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement -> layer ax ay bx by]
        || ![regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> px py orient]} {
      fail "pin $name in $path has no direction, layer or placement"
    }
    lassign [orient_offset $orient [expr {($ax + $bx) / 2.0}] [expr {($ay + $by) / 2.0}]] dx dy
    set x [expr {$px + $dx}]
    set y [expr {$py + $dy}]
    lappend rows [list $name [string tolower $direction] [edge_side $die $x $y] $layer \
      [expr {$x / $scale}] [expr {$y / $scale}]]
  }
  set die_um {}
  foreach value $die {
    lappend die_um [expr {$value / $scale}]
  }
  return [dict create die $die_um rows $rows supplies $supplies components $components scale $scale]
}

# Order along each edge: north and south from west to east, west and east from south to north
proc pin_compare {a b} {
  set order {north 0 east 1 south 2 west 3}
  set side_a [dict get $order [lindex $a 2]]
  set side_b [dict get $order [lindex $b 2]]
  if {$side_a != $side_b} {
    return [expr {$side_a - $side_b}]
  }
  set index [expr {[lindex $a 2] in {north south} ? 4 : 5}]
  set position_a [lindex $a $index]
  set position_b [lindex $b $index]
  if {$position_a != $position_b} {
    return [expr {$position_a < $position_b ? -1 : 1}]
  }
  return [string compare [lindex $a 0] [lindex $b 0]]
}

# reStructuredText simple table, every cell a literal where it names a pin
proc simple_table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      set length [string length $cell]
      if {$length > [lindex $widths $index]} {
        lset widths $index $length
      }
      incr index
    }
  }
  set rule {}
  foreach width $widths {
    lappend rule [string repeat = $width]
  }
  set rule [join $rule "  "]
  set lines [list $rule [format_row $header $widths] $rule]
  foreach row $rows {
    lappend lines [format_row $row $widths]
  }
  lappend lines $rule
  return [join $lines "\n"]
}

proc format_row {row widths} {
  set cells {}
  foreach cell $row width $widths {
    lappend cells [format "%-*s" $width $cell]
  }
  return [string trimright [join $cells "  "]]
}

proc um {value} {
  format %.3f $value
}

# Counts and extent of the pins on each side and layer
proc side_summary {rows} {
  set groups [dict create]
  foreach row $rows {
    lassign $row name direction side layer x y
    set key [list $side $layer]
    set position [expr {$side in {north south} ? $x : $y}]
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 $position $position]
    }
    lassign [dict get $groups $key] count low high
    dict set groups $key [list [expr {$count + 1}] [expr {min($low, $position)}] [expr {max($high, $position)}]]
  }
  set summary {}
  foreach side {north east south west} {
    foreach key [lsort [dict keys $groups]] {
      if {[lindex $key 0] ne $side} {
        continue
      }
      lassign [dict get $groups $key] count low high
      set axis [expr {$side in {north south} ? "x" : "y"}]
      lappend summary [list $side [lindex $key 1] $count "$axis [um $low] to [um $high]"]
    }
  }
  return $summary
}

proc pin_rows {rows} {
  set table {}
  set index 0
  foreach row [lsort -command pin_compare $rows] {
    lassign $row name direction side layer x y
    incr index
    lappend table [list $index "``$name``" $direction $side $layer [um $x] [um $y]]
  }
  return $table
}

proc title {text character {over 0}} {
  set rule [string repeat $character [string length $text]]
  if {$over} {
    return "$rule\n$text\n$rule"
  }
  return "$text\n$rule"
}

set top [read_def $top_def]
set partition [read_def $partition_def]
set top_rows [dict get $top rows]
set partition_rows [dict get $partition rows]
if {[llength [dict get $top components]] != 4} {
  fail "$top_def places [llength [dict get $top components]] bank_partition instances, not 4"
}

# Side of the partition's pin edge in the top, for each placed copy
set partition_sides {}
foreach row $partition_rows {
  dict incr partition_sides [lindex $row 2]
}
set copies {}
set top_scale [dict get $top scale]
foreach component [lsort -index 0 [dict get $top components]] {
  lassign $component name x y orient
  set faces {}
  foreach side [lsort [dict keys $partition_sides]] {
    lassign [dict get {north {0 1} south {0 -1} east {1 0} west {-1 0}} $side] dx dy
    lassign [orient_offset $orient $dx $dy] tx ty
    set turned [dict get {{0 1} north {0 -1} south {1 0} east {-1 0} west} [list [expr {round($tx)}] [expr {round($ty)}]]]
    lappend faces "$side edge faces $turned"
  }
  lappend copies [list "``$name``" $orient "[um [expr {$x / $top_scale}]], [um [expr {$y / $top_scale}]]" [join $faces ", "]]
}

set supply_rows {}
foreach level {tau_top bank_partition} data [list $top $partition] {
  foreach supply [dict get $data supplies] {
    lassign $supply name layers shapes
    lappend supply_rows [list "``$level``" "``$name``" $layers $shapes]
  }
}

lassign [dict get $top die] txl tyl txh tyh
lassign [dict get $partition die] pxl pyl pxh pyh

set text {}
lappend text ".. Generated by flow/handoff/pin_order.tcl (make pin-order) from $source. Do not edit by hand."
lappend text "" [title "Arrowroot-TAU pin order" = 1] ""
lappend text "This page is generated by ``flow/handoff/pin_order.tcl`` (``make pin-order``) from the final DEFs of"
lappend text "$source: ``tau_top/final.def`` and ``bank_partition/final.def``. It lists"
lappend text "every signal pin of both levels with its side, layer and the centre of its shape, in um from the"
lappend text "lower left corner of the level's die. Pins run from west to east on the north and south edges and from"
lappend text "south to north on the east and west edges. The die of ``tau_top`` is [um [expr {$txh - $txl}]] x [um [expr {$tyh - $tyl}]] um and"
lappend text "that of ``bank_partition`` is [um [expr {$pxh - $pxl}]] x [um [expr {$pyh - $pyl}]] um."
lappend text ""
lappend text [title "Summary" =] ""
lappend text [simple_table {Level Side Layer Pins Extent} [concat \
  [lmap row [side_summary $top_rows] {linsert $row 0 "``tau_top``"}] \
  [lmap row [side_summary $partition_rows] {linsert $row 0 "``bank_partition``"}]]]
lappend text ""
lappend text "The supply pins are not in the tables below."
lappend text ""
lappend text [simple_table {Level Net Layers Shapes} $supply_rows]
lappend text ""
lappend text "The partition's pins are given in its own frame. Its four copies are placed in the top as follows."
lappend text ""
lappend text [simple_table {Copy Orientation {Origin (um)} {Pin edge in the top}} $copies]
lappend text ""
lappend text [title "tau_top ports" =] ""
lappend text [simple_table {Order Port Direction Side Layer {x (um)} {y (um)}} [pin_rows $top_rows]]
lappend text ""
lappend text [title "bank_partition pins" =] ""
lappend text [simple_table {Order Pin Direction Side Layer {x (um)} {y (um)}} [pin_rows $partition_rows]]
lappend text ""

set file [open $output.tmp w]
puts -nonewline $file [join $text "\n"]
close $file
file rename -force $output.tmp $output
puts "PIN ORDER: [llength $top_rows] tau_top ports and [llength $partition_rows] bank_partition pins written to $output"
