# ==============================================================================
# scan_reorder.tcl : scan chains reordered by clock leaf after the tree
# ==============================================================================
# A link between flops on different leaves of the tree misses hold by up to
# the skew between them, and most of the hold buffers went there. Each
# chain keeps its flops, its first and its last, and takes them leaf by
# leaf, in the order in which the stitch first reached each leaf.

set block [ord::get_db_block]

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The flop whose SI the net reaches, through buffers and inverters only, or "".
proc next_flop {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

set links_before 0
set links_after  0
set chains 0
foreach port [$block getBTerms] {
  if {![string match {test_scan_in*} [$port getName]]} continue

  # Flops of the chain, up to the lockup latch or the scan output
  set order {}
  set flop [next_flop [$port getNet]]
  while {$flop ne "" && [llength $order] < 100000} {
    lappend order $flop
    set flop [next_flop [[$flop findITerm QN] getNet]]
  }
  if {[llength $order] < 3} continue

  # Leaves in the order first reached
  set leaves {}
  foreach flop $order {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  set first [lindex $order 0]
  set last  [lindex $order end]
  set first_leaf [[$first findITerm CLK] getNet]
  set last_leaf  [[$last findITerm CLK] getNet]
  set sequence [list $first_leaf]
  foreach leaf [dict keys $leaves] {
    if {$leaf ne $first_leaf && $leaf ne $last_leaf} {
      lappend sequence $leaf
    }
  }
  if {$last_leaf ne $first_leaf} {
    lappend sequence $last_leaf
  }
  set new_order [list $first]
  foreach leaf $sequence {
    foreach flop [dict get $leaves $leaf] {
      if {$flop ne $first && $flop ne $last} {
        lappend new_order $flop
      }
    }
  }
  lappend new_order $last

  # Interior links, first and last flop stay in place
  set previous ""
  foreach flop $new_order {
    if {$previous ne ""} {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect [[$previous findITerm QN] getNet]
    }
    set previous $flop
  }

  foreach list_name {order new_order} counter {links_before links_after} {
    set previous_leaf ""
    foreach flop [set $list_name] {
      set leaf [[$flop findITerm CLK] getNet]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr $counter
      }
      set previous_leaf $leaf
    }
  }
  incr chains
}

# Buffers and inverters that fed only scan inputs may now drive nothing.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
}

utl::info FLW 960 "scan: $chains chains reordered by clock leaf, links between leaves $links_before before, $links_after after, $removed idle buffers removed"
