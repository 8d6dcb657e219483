# ==============================================================================
# spares.tcl : spare-cell clusters on free sites after placement
# ==============================================================================

set ::spare_block [ord::get_db_block]
set block $::spare_block
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set ::spare_dbu $dbu

# ------------------------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------------------------
# Regular Vt throughout. The flops are the design's own scan flop and its
# set/reset flop, so an ECO can take either kind of register. The widest and
# rarest go down first, nearest the cluster's site, and the ties last.
set kinds {
  rdff  DFFASRHQNx1_ASAP7_75t_R 1
  sdff  SDFHx1_ASAP7_75t_R      2
  xor2  XOR2x1_ASAP7_75t_R      1
  aoi22 AOI22x1_ASAP7_75t_R     1
  oai22 OAI22x1_ASAP7_75t_R     1
  buf   BUFx4f_ASAP7_75t_R      1
  nand2 NAND2x1_ASAP7_75t_R     2
  nor2  NOR2x1_ASAP7_75t_R      2
  inv   INVx2_ASAP7_75t_R       2
}

# ------------------------------------------------------------------------------
# Cluster sites (um)
# ------------------------------------------------------------------------------
# Columns over the channels of both macro rows in every band, a middle row
# between them over the front end, the register block and the BIST control,
# and a row through the tracker's gap in the south macro row, for the
# outline of ishigaki_cab. A block with another outline names its own plan
# in CAB_SPARE_SITES, a script that sets targets.
if {[info exists ::env(CAB_SPARE_SITES)] && $::env(CAB_SPARE_SITES) ne ""} {
  source $::env(CAB_SPARE_SITES)
} else {
  set columns  {14.5 43.5 72.5 101.5 130.5 159.5 188.5 217.5 246.5}
  set offsets  {10.5 29.0 58.0 87.0 116.0 145.0 174.0 203.0 232.0}
  set tracker  {79.0 100.0 121.0 142.0 163.0}

  set targets {}
  foreach {y xs} [list 121.0 $columns 79.0 $columns 66.0 $offsets 52.0 $columns \
                       31.0 $tracker 10.0 $columns] {
    foreach x $xs {
      lappend targets [list $x $y]
    }
  }
}

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------
# Macro halos with a site row to spare, the clock-gate rows of the macros
# (the first whole row above a macro row and the drivers' rows two above
# it), and 6 um round every pin.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y     [[$block getCoreArea] yMin]
set keepout {}
set gate_bands {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box  [$inst getBBox]
  set halo [$inst getHalo]
  set margin $row_height
  lappend keepout [list [expr {[$box xMin] - [$halo xMin] - $margin}] [expr {[$box yMin] - [$halo yMin] - $margin}] \
                        [expr {[$box xMax] + [$halo xMax] + $margin}] [expr {[$box yMax] + [$halo yMax] + $margin}]]
  set top [expr {[$box yMax] + [$halo yMax]}]
  set above [expr {$core_y + (($top - $core_y + $row_height - 1) / $row_height) * $row_height}]
  dict set gate_bands $top [expr {$above + 4 * $row_height}]
}
set core [$block getCoreArea]
dict for {y0 y1} $gate_bands {
  lappend keepout [list [$core xMin] $y0 [$core xMax] $y1]
}
set clearance [expr {round(6.0 * $dbu)}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend keepout [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc in_keepout {x0 y0 x1 y1} {
  foreach zone $::spare_keepout {
    lassign $zone zx0 zy0 zx1 zy1
    if {$x0 < $zx1 && $zx0 < $x1 && $y0 < $zy1 && $zy0 < $y1} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------
# Each row's taken spans, from every placed cell, so that a spare is set down
# only on sites that no cell covers.
set ::spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::spare_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
}
set ::spare_taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend ::spare_taken $y [list [$box xMin] [$box xMax]]
  }
}

# The free site nearest to (tx, ty) within 6 um that takes the master whole.
# Each row's gaps between taken spans are searched, and in each gap the
# site nearest the target.
proc nearest_site {master tx ty} {
  set width  [$master getWidth]
  set height [$master getHeight]
  set reach  [expr {round(6.0 * $::spare_dbu)}]
  set best ""
  set best_distance ""
  foreach row $::spare_rows {
    lassign $row y x0 x1 step orient
    if {abs($y + $height / 2 - $ty) > $reach} continue
    set spans {}
    if {[dict exists $::spare_taken $y]} {
      foreach span [dict get $::spare_taken $y] {
        lassign $span a b
        if {$b > $tx - $reach - $width && $a < $tx + $reach + $width} {
          lappend spans $span
        }
      }
    }
    set start $x0
    foreach span [concat [lsort -integer -index 0 $spans] [list [list $x1 $x1]]] {
      lassign $span a b
      set gap_end [expr {min($a, $x1)}]
      set x [expr {max($start, $tx - $width / 2)}]
      set x [expr {$x0 + (($x - $x0 + $step - 1) / $step) * $step}]
      if {$x + $width > $gap_end} {
        set x [expr {$x0 + (($gap_end - $width - $x0) / $step) * $step}]
      }
      if {$x >= $start && $x + $width <= $gap_end} {
        set distance [expr {hypot($x + $width / 2.0 - $tx, $y + $height / 2.0 - $ty)}]
        if {$distance <= $reach && ($best eq "" || $distance < $best_distance) \
              && ![in_keepout $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
          set best [list $x $y $orient]
          set best_distance $distance
        }
      }
      set start [expr {max($start, $b)}]
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------
# Every input is tied: low through the cluster's TIELO, and the set pin of
# the set/reset flop high through its TIEHI, so that flop is held in reset.
# The clock pins stay off the tree. Outputs stay open. Placement is FIRM, and
# the gates and ties are dont_touch from here on. The flops are made
# dont_touch once the tree is built (cts_post.tcl), because the tree builder
# stops on a dont_touch flop.
proc spare_inst {master name tx ty} {
  set site [nearest_site $master $tx $ty]
  if {$site eq ""} {
    utl::error FLW 980 [format "spares: no free site within 6 um of %.1f, %.1f um for %s" \
                          [expr {double($tx) / $::spare_dbu}] [expr {double($ty) / $::spare_dbu}] $name]
  }
  lassign $site x y orient
  set inst [odb::dbInst_create $::spare_block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend ::spare_taken $y [list $x [expr {$x + [$master getWidth]}]]
  return $inst
}

set cluster 0
set cells 0
set area 0.0
foreach target $targets {
  lassign $target ux uy
  set tx [expr {round($ux * $dbu)}]
  set ty [expr {round($uy * $dbu)}]
  set prefix [format "spare_c%02d" $cluster]
  set ::spare_keepout {}
  set window [expr {round(8.0 * $dbu)}]
  foreach zone $keepout {
    lassign $zone zx0 zy0 zx1 zy1
    if {$zx0 < $tx + $window && $tx - $window < $zx1 && $zy0 < $ty + $window && $ty - $window < $zy1} {
      lappend ::spare_keepout $zone
    }
  }

  set low_net  [odb::dbNet_create $block ${prefix}_lo]
  set high_net [odb::dbNet_create $block ${prefix}_hi]
  set members {}

  foreach {kind name count} $kinds {
    set master [$db findMaster $name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [spare_inst $master ${prefix}_${kind}_$index $tx $ty]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SETN"} {
          $iterm connect $high_net
        } else {
          $iterm connect $low_net
        }
      }
      if {$kind ni {rdff sdff}} {
        $inst setDoNotTouch 1
      }
      lappend members $inst
    }
  }

  set low  [spare_inst [$db findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tielo $tx $ty]
  set high [spare_inst [$db findMaster TIEHIx1_ASAP7_75t_R] ${prefix}_tiehi $tx $ty]
  [$low findITerm L] connect $low_net
  [$high findITerm H] connect $high_net
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  lappend members $low $high

  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr cells
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
  incr cluster
}

global_connect
utl::info FLW 981 [format "spares: %d clusters, %d cells, %.1f um2" $cluster $cells $area]
