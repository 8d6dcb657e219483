# ==============================================================================
# cts_post.tcl : macro clocks on the register tree, timing repair
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Macro clock gates
# ------------------------------------------------------------------------------
# Each macro's two clock gates are clocked from the net that feeds the clock
# gate of its read data register, so the tree is balanced through them: the
# macro runs within a gate delay of the register that takes its data, as the
# read data register does, and its clock pins load no register's leaf.
#
# Each gate drives one clock pin of 25 fF over a few um. It takes the drive
# of an ICGx4 in the clock tree's Vt, where the macro clock buffers of
# release 1.0 (a BUFx12f for both pins) gave 37.7 ps at TT (run R07).
#
# The gates stand in the first full row past the halo at the top of the
# macro's pin edge. The rows within the halo of a macro row are cut to the
# channels, and in release 1.0 the worst static drop lay at the macro clock
# buffers in those short rows (run R08); a full row meets the grid's straps
# and rails along its whole length.
proc clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# From a register's clock net up through the tree's buffers, to the input of
# the first clock gate, or of the leaf buffer if no gate lies above.
proc ungated_net_above {net} {
  set leaf_input ""
  while {[set driver [driver_of $net]] ne ""} {
    set gate_clock [clock_pin_of $driver]
    if {$gate_clock ne ""} {
      return [$gate_clock getNet]
    }
    if {[lsearch -exact $::clock_trunk $driver] >= 0} break
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
        break
      }
    }
    if {$leaf_input eq ""} {
      set leaf_input $input
    }
    set net $input
  }
  return $leaf_input
}

# The macro behind each gate, and its clock pin
set macro_gates {}
foreach gate $::macro_clock_gates {
  set macro ""
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set macro [$load getInst]
      set pin $load
    }
  }
  if {$macro eq ""} {
    utl::error FLW 955 "clock tree: gate [$gate getName] clocks no macro"
  }
  dict lappend macro_gates $macro [list $gate $pin]
}

set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::core_y [[$block getCoreArea] yMin]
set row_height $::row_height

# A cell set down on a site of the whole row at y, clear of the cells fixed
# there (taps, and the gates and drivers set down before it), and held
# there (FIRM) so that legalizing moves the cells around it rather than it
# into a short row.
set ::fixed_in_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  set box [$inst getBBox]
  dict lappend ::fixed_in_row [$box yMin] [list [$box xMin] [$box xMax]]
}

proc place_in_row {inst x y} {
  set width [[$inst getMaster] getWidth]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] != $y || $x < [$box xMin] || $x >= [$box xMax]} continue
    set site [$row getSpacing]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    set taken [expr {[dict exists $::fixed_in_row $y] ? [dict get $::fixed_in_row $y] : {}}]
    for {set tries 0} {$tries < 200} {incr tries} {
      set clear 1
      foreach span $taken {
        lassign $span x0 x1
        if {$x < $x1 && $x0 < $x + $width} {
          set clear 0
          break
        }
      }
      if {$clear} break
      set x [expr {$x + $site}]
    }
    if {!$clear || $x + $width > [$box xMax]} break
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend ::fixed_in_row $y [list $x [expr {$x + $width}]]
    return
  }
  utl::error FLW 956 "no free site in a row at [expr {$y / 1000.0}] um for [$inst getName]"
}

# The first whole row above a macro's top halo
proc row_above {macro} {
  set y [expr {[[$macro getBBox] yMax] + [[$macro getHalo] yMax]}]
  expr {$::core_y + (($y - $::core_y + $::row_height - 1) / $::row_height) * $::row_height}
}

set index 0
dict for {macro gates} $macro_gates {
  set source ""
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] eq $macro} continue
      set register_clock [clock_pin_of [$load getInst]]
      if {$register_clock ne "" && [$register_clock getNet] ne "NULL"} {
        set source [ungated_net_above [$register_clock getNet]]
        break
      }
    }
    if {$source ne ""} break
  }
  if {$source eq ""} {
    utl::error FLW 952 "no register on the clock tree takes the read data of [$macro getName]"
  }

  # Side by side in the first whole row above the macro, over its pin edge
  set box [$macro getBBox]
  set y [row_above $macro]
  set step 0
  foreach entry $gates {
    lassign $entry gate pin
    $gate swapMaster $gate_master
    # Out of the wrapper's region, which covers only the short rows
    if {[$gate getGroup] ne "NULL"} {
      [$gate getGroup] removeInst $gate
    }
    [$gate findITerm CLK] connect $source
    set offset [expr {round(0.5 * $dbu) + $step * ([$gate_master getWidth] + round(0.216 * $dbu))}]
    set x [expr {[$macro getOrient] eq "MY" ? [$box xMax] - $offset - [$gate_master getWidth] \
                                            : [$box xMin] + $offset}]
    place_in_row $gate $x $y
    incr step
  }
  incr index
}
utl::info FLW 951 "clock tree: the clock gates of $index macros hung on the register tree"

# ------------------------------------------------------------------------------
# Long leaf nets
# ------------------------------------------------------------------------------
# The tree was built without the macro clock gates. A leaf net that takes
# gates of macros far apart spans up to 150 um, and one driver at the centre
# of its gates left 61 ps at TT on the gates' clock pins at the far end of a
# net that joined both macro rows (the first layout of release 1.1), and a
# leaf of 58 um with eight gates and four other loads left 59 ps on one
# driver (the first layout of release 1.2). Where a leaf net with gates spans
# more than 40 um, its gates are split by macro row and into runs of at most
# 40 um along the row, and each run gets a BUFx16f of its own, two rows above
# the gates at the run's centre. The leaf keeps its own loads and the macros
# take one stage more.
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set groups {}
foreach gate $::macro_clock_gates {
  dict lappend groups [[$gate findITerm CLK] getNet] $gate
}

set driver_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set long_limit [expr {40 * $dbu}]
set run_limit  [expr {40 * $dbu}]
set drivers 0
set driver_boxes {}
dict for {net gates} $groups {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= $long_limit} continue

  # Runs along each macro row, in order of x
  set placed {}
  foreach gate $gates {
    set box [$gate getBBox]
    lappend placed [list [$box yMin] [$box xMin] $gate]
  }
  set runs {}
  set run {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {
    lassign $entry y x gate
    if {[llength $run] && ($y != $run_y || $x - $run_x > $run_limit)} {
      lappend runs $run
      set run {}
    }
    if {![llength $run]} {
      set run_y $y
      set run_x $x
    }
    lappend run $gate
  }
  lappend runs $run

  foreach run $runs {
    set driver [odb::dbInst_create $block $driver_master "macro_clock_driver_$drivers"]
    set run_net [odb::dbNet_create $block "macro_clock_group_$drivers"]
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $run_net
    set x 0
    foreach gate $run {
      [$gate findITerm CLK] connect $run_net
      lassign [pin_centre [$gate findITerm CLK]] gx gy
      set x [expr {$x + $gx}]
    }
    set x [expr {$x / [llength $run] - [$driver_master getWidth] / 2}]
    set y [expr {[[[lindex $run 0] getBBox] yMin] + 2 * $row_height}]
    # Clear of any driver already set down in that row
    foreach other $driver_boxes {
      lassign $other ox oy ow
      if {$oy == $y && $x < $ox + $ow && $ox < $x + [$driver_master getWidth]} {
        set x [expr {$ox + $ow}]
      }
    }
    place_in_row $driver $x $y
    set box [$driver getBBox]
    lappend driver_boxes [list [$box xMin] $y [$driver_master getWidth]]
    incr drivers
  }
  utl::info FLW 954 [format "clock tree: %d macro clock gates on %s (%.1f um) get %d drivers" \
                       [llength $gates] [$net getName] [expr {double($span) / $dbu}] [llength $runs]]
}

# ------------------------------------------------------------------------------
# Leaf buffers by sink count
# ------------------------------------------------------------------------------
# Where CAB_CLOCK_LEAF_SINKS and CAB_CLOCK_LEAF_SPAN are set, a tree buffer
# whose clock pins are more than that many, or spread over more than that
# span (um, width plus height), is split. Its pins are halved along the
# longer side of their spread until every group is within both, and every
# group but the first takes a copy of the buffer on the same input net, set
# down at the group's centre. A copy stands at the same depth as the buffer,
# so no stage is added. The tree of release 1.2 drove the 64 read-data
# registers of a ROB macro from one BUFx16f in the north band, 51.3 ps at TT
# (run R13).
proc spread_of {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
       [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_by_location {points limit span} {
  lassign [spread_of $points] width height
  if {[llength $points] <= $limit && $width + $height <= $span || [llength $points] < 2} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
         [split_by_location [lrange $sorted $half end] $limit $span]
}

if {[info exists ::env(CAB_CLOCK_LEAF_SINKS)] && $::env(CAB_CLOCK_LEAF_SINKS) ne ""} {
  set limit $::env(CAB_CLOCK_LEAF_SINKS)
  set span  [expr {round($::env(CAB_CLOCK_LEAF_SPAN) * $dbu)}]

  # Tree buffers and the clock pins that each drives, at their cells' centres
  set leaves {}
  foreach inst [$block getInsts] {
    set clock [clock_pin_of $inst]
    if {$clock eq "" || [$clock getNet] eq "NULL"} continue
    set driver [driver_of [$clock getNet]]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    if {[lsearch -exact $::clock_trunk $driver] >= 0} continue
    dict lappend leaves $driver [list {*}[pin_centre $clock] $clock]
  }

  set split 0
  set copies 0
  dict for {driver points} $leaves {
    set groups [split_by_location $points $limit $span]
    if {[llength $groups] < 2} continue
    set input [[$driver findITerm A] getNet]
    foreach group [lrange $groups 1 end] {
      set copy [odb::dbInst_create $block [$driver getMaster] "clock_leaf_copy_$copies"]
      set net  [odb::dbNet_create $block "clock_leaf_net_$copies"]
      $net setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach point $group {
        lassign $point x y pin
        $pin disconnect
        $pin connect $net
        incr sum_x $x
        incr sum_y $y
      }
      $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $copy setPlacementStatus PLACED
      incr copies
    }
    incr split
  }
  global_connect
  utl::info FLW 957 [format "clock tree: %d of %d leaf buffers split at %d pins or %.0f um, %d copies" \
                       $split [dict size $leaves] $limit [expr {double($span) / $dbu}] $copies]
}

# ------------------------------------------------------------------------------
# Spare flops
# ------------------------------------------------------------------------------
# The tree builder stops on a dont_touch flop, so the spare flops join the
# rest of their clusters (spares.tcl) only now that the tree is built.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

source flow/scan_reorder.tcl

# ------------------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_clock_nets
estimate_parasitics -placement

# The functional constraints hold test_scan_en at 0, so repair passes its net
# by and the scan enable tree missed the slew limit at 181 pins. Released
# here, its tree is buffered like any other net.
unset_case_analysis [get_ports test_scan_en]
repair_design
set_case_analysis 0 [get_ports test_scan_en]
estimate_parasitics -placement

source flow/hold_cells.tcl
repair_timing_helper
detailed_placement
check_placement -verbose

# The flow's report of this stage predates the repair.
report_metrics 4 "cts final"
