# ==============================================================================
# scan_stitch.tcl : scan chains stitched by location after global placement
# ==============================================================================
# The scan flops are cut into horizontal strips of equal count, one chain a
# strip. Each chain runs east through the lower half of its strip and back
# west through the upper half, so it begins and ends near its ports on the
# west edge. The APB flops, which shift on clk only through the test clock
# mux, form the tail of the chain nearest to them, behind a lockup latch.

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains $::env(CAB_SCAN_CHAINS)

# ------------------------------------------------------------------------------
# Scan flops by domain
# ------------------------------------------------------------------------------
# The timer and the database escape brackets differently, so names are
# compared without backslashes.
set apb_names {}
foreach cell [all_registers -clock pclk -cells] {
  dict set apb_names [string map {\\ ""} [get_full_name $cell]] 1
}

set core_flops {}
set apb_flops  {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[dict exists $apb_names [string map {\\ ""} [$inst getName]]]} {
    lappend apb_flops [list $inst $x $y]
  } else {
    lappend core_flops [list $inst $x $y]
  }
}

set total [expr {[llength $core_flops] + [llength $apb_flops]}]
if {$total < $chains} {
  utl::error FLW 940 "$total scan flops for $chains chains"
}

# ------------------------------------------------------------------------------
# Chain lengths
# ------------------------------------------------------------------------------
# Lengths differ by one flop at most. The APB flops join the strip that holds
# their mean height, which takes that many fewer core flops.
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {$total / $chains + ($chain < $total % $chains)}]
}

set core_flops [lsort -integer -index 2 $core_flops]
set apb_chain  -1
if {[llength $apb_flops]} {
  set mean_y 0.0
  foreach flop $apb_flops {
    set mean_y [expr {$mean_y + [lindex $flop 2]}]
  }
  set mean_y [expr {$mean_y / [llength $apb_flops]}]
  set below 0
  foreach flop $core_flops {
    if {[lindex $flop 2] < $mean_y} {
      incr below
    }
  }
  set apb_chain [expr {min($chains - 1, $below * $chains / [llength $core_flops])}]
  lset lengths $apb_chain [expr {[lindex $lengths $apb_chain] - [llength $apb_flops]}]
  if {[lindex $lengths $apb_chain] < 1} {
    utl::error FLW 941 "[llength $apb_flops] APB flops do not fit in one chain"
  }
}

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
# The input may already have a port buffer, whose output then heads the chain.
# The output is tied low until now; its tie cell goes, and its port buffer, or
# a new one, takes the chain's last flop.
proc head_net {index} {
  set block [ord::get_db_block]
  set port  [$block findBTerm "test_scan_in\[$index\]"]
  set net   [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "test_scan_in_$index"]
    $port connect $net
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

proc tail_input {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "test_scan_out\[$index\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set driver_name [[$driver getMaster] getName]
  if {[string match TIELO* $driver_name]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
    [$buffer findITerm Y] connect $net
    odb::dbInst_destroy $driver
    return [$buffer findITerm A]
  }
  if {[string match BUF* $driver_name]} {
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    foreach iterm [$tie_net getITerms] {
      if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
    return $input
  }
  utl::error FLW 942 "test_scan_out\[$index\] is driven by $driver_name, not a tie cell"
}

# Joins an output pin to an input pin, through the output's own net.
proc join_pins {from to} {
  set net [$from getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[[$from getInst] getName]_scan"]
    $from connect $net
  }
  $to connect $net
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
set start 0
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $core_flops $start [expr {$start + [lindex $lengths $chain] - 1}]]
  incr start [lindex $lengths $chain]

  set half  [expr {[llength $strip] / 2}]
  set lower [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  set order [lmap flop [concat $lower $upper] { lindex $flop 0 }]

  if {$chain == $apb_chain} {
    set last [lindex $order end]
    set lockup [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] "scan_lockup_$chain"]
    lassign [$last getLocation] x y
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED
    [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
    join_pins [$last findITerm QN] [$lockup findITerm D]
    incr lockups
    set tail [lmap flop [lsort -integer -index 2 $apb_flops] { lindex $flop 0 }]
  } else {
    set lockup ""
    set tail {}
  }

  [[lindex $order 0] findITerm SI] connect [head_net $chain]
  set previous ""
  foreach inst $order {
    if {$previous ne ""} {
      join_pins [$previous findITerm QN] [$inst findITerm SI]
    }
    set previous $inst
  }
  if {$lockup ne ""} {
    set output [$lockup findITerm Q]
    foreach inst $tail {
      join_pins $output [$inst findITerm SI]
      set output [$inst findITerm QN]
    }
  } else {
    set output [$previous findITerm QN]
  }
  join_pins $output [tail_input $chain]

  utl::info FLW 943 "scan chain $chain: [expr {[llength $order] + [llength $tail]}] flops"
}

source flow/read_constraints.tcl

utl::info FLW 944 "scan: $total flops in $chains chains, $lockups lockup latch"
