# Scan port table (port, flops, scan_out inverted) from the flow's chain lists
#   tclsh chain_ports.tcl OUTPUT LIST [FIRST_PORT LIST ...]
# A list's chain j drives port FIRST_PORT + j; the first list starts at port 0. Chains of several lists on
# one port are stretches of one chain (a partition's chain and the top's end register behind it).

proc fail {message} {
  puts stderr $message
  exit 1
}

proc read_chains {path} {
  if {![file readable $path]} {
    fail "chain list $path missing"
  }
  set chains {}
  set file [open $path]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\d+) (\d+) (\S+) ([01])$} $line -> chain position flop inverted]} {
      fail "$path:$number: unparsed line: $line"
    }
    set previous [expr {[dict exists $chains $chain] ? [llength [dict get $chains $chain]] : 0}]
    if {$position != $previous} {
      fail "$path:$number: position $position of chain $chain follows $previous flops"
    }
    dict lappend chains $chain $inverted
  }
  close $file
  if {[dict size $chains] == 0} {
    fail "$path holds no chain"
  }
  return $chains
}

lassign $argv output first_list
set lists [concat 0 [list $first_list] [lrange $argv 2 end]]

set ports {}
foreach {first path} $lists {
  set chains [read_chains $path]
  for {set chain 0} {$chain < [dict size $chains]} {incr chain} {
    if {![dict exists $chains $chain]} {
      fail "$path has no chain $chain"
    }
    # The list gives each flop's polarity against its stretch's input, and
    # the stretch ends on the last flop's QN. Stretches in a row add their
    # lengths, and their inversions.
    set flops [dict get $chains $chain]
    set port [expr {$first + $chain}]
    set length [llength $flops]
    set inverted [expr {1 - [lindex $flops end]}]
    if {[dict exists $ports $port]} {
      lassign [dict get $ports $port] before before_inverted
      set length [expr {$length + $before}]
      set inverted [expr {$inverted ^ $before_inverted}]
    }
    dict set ports $port [list $length $inverted]
  }
}

set file [open $output w]
foreach port [lsort -integer [dict keys $ports]] {
  puts $file "$port [join [dict get $ports $port]]"
}
close $file
