# ==============================================================================
# scan_chains.tcl : scan chains traced through a netlist
# ==============================================================================

lassign $argv netlist_file record_file chains spread plusargs_file

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "scan_chains: $message"
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
# Only the cells that a chain can pass are kept. Escaped names keep their
# backslash and closing space, as the netlist writes them at every use.
set channel [open $netlist_file]
set text [read $channel]
close $channel

set flop_count 0
set spare_count 0
foreach statement [split [string map [list ";\n" \x01] $text] \x01] {
  if {![regexp {^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*)\)\s*$} $statement -> cell name connections]} {
    continue
  }
  if {[regexp {^SDFH} $cell]} {
    set kind flop
    set input SI
    set output QN
    if {[string match spare_* $name]} {
      incr spare_count
    } else {
      incr flop_count
    }
  } elseif {[regexp {^DLL} $cell]} {
    set kind latch
    set input D
    set output Q
  } elseif {[regexp {^(BUF|HB)} $cell]} {
    set kind buffer
    set input A
    set output Y
  } elseif {[regexp {^INV} $cell]} {
    set kind inverter
    set input A
    set output Y
  } else {
    continue
  }

  set pins [dict create]
  foreach {- pin net} [regexp -all -inline {\.(\w+)\((\\\S+ |[^()\s]+)\s*\)} $connections] {
    dict set pins $pin $net
  }
  set kinds($name) $kind
  set outputs($name) [expr {[dict exists $pins $output] ? [dict get $pins $output] : ""}]
  if {[dict exists $pins $input]} {
    lappend sinks([dict get $pins $input]) $name
  }
}
unset text

# ------------------------------------------------------------------------------
# Next chain element
# ------------------------------------------------------------------------------
# Returns every flop, latch or output port that a net reaches through buffers
# and inverters, each with the inversions on the way.
proc next_elements {start_net} {
  global sinks kinds outputs
  set found {}
  set queue [list [list $start_net 0]]
  set visited [dict create $start_net 1]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {[regexp {^test_scan_out\[(\d+)\]$} $net -> port]} {
      lappend found [list port $port $inversions]
    }
    if {![info exists sinks($net)]} {
      continue
    }
    foreach name $sinks($net) {
      set kind $kinds($name)
      if {$kind in {flop latch}} {
        lappend found [list $kind $name $inversions]
        continue
      }
      set next_net $outputs($name)
      set next_inversions [expr {$kind eq "inverter" ? $inversions ^ 1 : $inversions}]
      if {$next_net ne "" && ![dict exists $visited $next_net]} {
        dict set visited $next_net 1
        lappend queue [list $next_net $next_inversions]
      }
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
set on_chain [dict create]
set lengths {}
set inverting {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net "test_scan_in\[$chain\]"
  set length 0
  set inversions 0
  set last "test_scan_in\[$chain\]"
  set status open
  while {$status eq "open"} {
    set found [next_elements $net]
    if {[llength $found] == 0} {
      fail "chain $chain: open after $last"
      set status broken
      break
    }
    if {[llength $found] > 1} {
      set names [lmap element $found { lindex $element 1 }]
      fail "chain $chain: forks after $last into [join $names {, }]"
      set status broken
      break
    }
    lassign [lindex $found 0] kind name step_inversions
    set inversions [expr {$inversions ^ $step_inversions}]
    switch $kind {
      port {
        if {$name != $chain} {
          fail "chain $chain: ends at test_scan_out\[$name\]"
          set status broken
        } else {
          set status closed
        }
      }
      flop {
        if {[string match spare_* $name]} {
          fail "chain $chain: reaches the spare $name"
        }
        if {[dict exists $on_chain $name]} {
          fail "chain $chain: reaches $name a second time"
          set status broken
          break
        }
        dict set on_chain $name $chain
        incr length
        set inversions [expr {$inversions ^ 1}]
        set net $outputs($name)
        set last $name
      }
      latch {
        set net $outputs($name)
        set last $name
      }
    }
  }
  lappend lengths $length
  lappend inverting [expr {$status eq "closed" ? $inversions : -1}]
}

set unchained [expr {$flop_count - [dict size $on_chain]}]
if {$unchained != 0} {
  fail "$unchained of $flop_count scan flops are on no chain"
}
puts "scan_chains: $spare_count spare flops outside the count"

# ------------------------------------------------------------------------------
# Stitch record
# ------------------------------------------------------------------------------
# The stitch joins QN to SI only, through a lockup latch that does not invert,
# so a chain inverts exactly when its recorded length is odd.
set recorded [dict create]
if {[catch {open $record_file} channel]} {
  fail "no stitch record: $record_file"
} else {
  foreach line [split [read $channel] \n] {
    if {[regexp {scan chain (\d+): (\d+) flops} $line -> chain length]} {
      dict set recorded $chain $length
    }
  }
  close $channel
  if {[dict size $recorded] != $chains} {
    fail "stitch record holds [dict size $recorded] chains, not $chains"
  }
}

puts [format "%-6s %8s %8s %10s" chain length record inverting]
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [lindex $lengths $chain]
  set record [expr {[dict exists $recorded $chain] ? [dict get $recorded $chain] : "-"}]
  set inverts [lindex $inverting $chain]
  puts [format "%-6d %8d %8s %10s" $chain $length $record \
          [expr {$inverts < 0 ? "broken" : ($inverts ? "yes" : "no")}]]
  if {$record eq "-" || $inverts < 0} {
    continue
  }
  if {$length != $record} {
    fail "chain $chain: $length flops in the netlist, $record in the stitch record"
  }
  if {$inverts != ($record % 2)} {
    fail "chain $chain: inverts [expr {$inverts ? {} : {not }}]against a recorded length of $record"
  }
}

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$shortest == 0 || ($longest - $shortest) > $spread * $shortest} {
  fail "chain lengths $shortest to $longest differ by more than [expr {round($spread * 100)}]%"
} else {
  puts [format "lengths %d to %d, a spread of %.2f%%" $shortest $longest \
          [expr {100.0 * ($longest - $shortest) / $shortest}]]
}

# ------------------------------------------------------------------------------
# Plusargs of the shift simulation
# ------------------------------------------------------------------------------
set channel [open $plusargs_file w]
puts -nonewline $channel "+chains=$chains"
for {set chain 0} {$chain < $chains} {incr chain} {
  puts -nonewline $channel " +length_$chain=[lindex $lengths $chain] +inverting_$chain=[expr {max(0, [lindex $inverting $chain])}]"
}
puts $channel ""
close $channel

if {[llength $failures]} {
  puts "scan_chains: [llength $failures] faults"
  exit 1
}
puts "scan_chains: $chains chains traced"
