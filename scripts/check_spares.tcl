# ==============================================================================
# check_spares.tcl : spare-cell clusters of the final layout against the plan
# ==============================================================================
# Reads the database named by CAB_DB, prints one line per check and exits 1 if
# any fails. CAB_SPARE_CLUSTERS and CAB_SPARE_REACH give the plan's cluster
# count and reach (um). CAB_SPARE_USED, where set, names a file that lists
# the spares that an ECO has taken, one name a line; those are checked as
# used, and the rest as spares.

read_db $::env(CAB_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name pass detail} {
  upvar failures failures
  puts [format "%-14s %-4s %s" $name [expr {$pass ? "pass" : "FAIL"}] $detail]
  if {!$pass} {
    incr failures
  }
}

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------
set plan {
  sdff  SDFHx1_ASAP7_75t_R      2
  rdff  DFFASRHQNx1_ASAP7_75t_R 1
  nand2 NAND2x1_ASAP7_75t_R     2
  nor2  NOR2x1_ASAP7_75t_R      2
  aoi22 AOI22x1_ASAP7_75t_R     1
  oai22 OAI22x1_ASAP7_75t_R     1
  xor2  XOR2x1_ASAP7_75t_R      1
  inv   INVx2_ASAP7_75t_R       2
  buf   BUFx4f_ASAP7_75t_R      1
  tielo TIELOx1_ASAP7_75t_R     1
  tiehi TIEHIx1_ASAP7_75t_R     1
}
set kind_of {}
foreach {kind master count} $plan {
  dict set kind_of $master $kind
}
set clusters_planned $::env(CAB_SPARE_CLUSTERS)
set reach_bar $::env(CAB_SPARE_REACH)

set used_names {}
if {[info exists ::env(CAB_SPARE_USED)] && $::env(CAB_SPARE_USED) ne ""} {
  set file [open $::env(CAB_SPARE_USED)]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne ""} {
      lappend used_names [string trim $line]
    }
  }
  close $file
  if {![llength $used_names]} {
    puts "spare cells: $::env(CAB_SPARE_USED) lists no spare"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Spares by cluster and kind
# ------------------------------------------------------------------------------
set spares {}
set used {}
set placed 0
set area 0.0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL} \
        || [string match TAPCELL* [$master getName]]} continue
  incr placed
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_c(\d+)_} $name -> cluster] || ![dict exists $kind_of [$master getName]]} {
    lappend unknown $name
    continue
  }
  set cluster [scan $cluster %d]
  if {$name in $used_names} {
    dict lappend used $cluster $inst
  } else {
    dict lappend spares $cluster $inst
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set totals {}
set wrong {}
foreach {kind master count} $plan {
  dict set totals $kind 0
}
for {set cluster 0} {$cluster < $clusters_planned} {incr cluster} {
  set counts {}
  set taken {}
  if {[dict exists $spares $cluster]} {
    foreach inst [dict get $spares $cluster] {
      dict incr counts [dict get $kind_of [[$inst getMaster] getName]]
    }
  }
  if {[dict exists $used $cluster]} {
    foreach inst [dict get $used $cluster] {
      dict incr taken [dict get $kind_of [[$inst getMaster] getName]]
    }
  }
  foreach {kind master count} $plan {
    set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    set gone  [expr {[dict exists $taken $kind] ? [dict get $taken $kind] : 0}]
    dict incr totals $kind $found
    if {$found != $count - $gone} {
      lappend wrong [format "cluster %02d has %d %s of %d, %d used" $cluster $found $kind $count $gone]
    }
  }
}
foreach cluster [dict keys $spares] {
  if {$cluster >= $clusters_planned} {
    lappend wrong [format "cluster %02d is not in the plan" $cluster]
  }
}
foreach cluster [dict keys $used] {
  if {$cluster >= $clusters_planned} {
    lappend wrong [format "cluster %02d is not in the plan" $cluster]
  }
}
set cells [tcl::mathop::+ {*}[dict values $totals]]
set by_kind [join [lmap {kind count} $totals {format "%s %d" $kind $count}] ", "]
verdict spare_count [expr {[llength $wrong] == 0 && [llength $unknown] == 0}] \
  [expr {[llength $unknown] ? "[llength $unknown] spares of no planned kind, first [lindex $unknown 0]" \
         : [llength $wrong] ? "[llength $wrong] wrong, first [lindex $wrong 0]" \
         : [format "%d clusters, %d cells (%s), %.1f um2, %.2f%% of %d placed cells" \
              [dict size $spares] $cells $by_kind $area [expr {100.0 * $cells / $placed}] $placed]}]

# ------------------------------------------------------------------------------
# Used spares
# ------------------------------------------------------------------------------
# Each listed spare exists, and is wired: no input stays on a tie net and its
# output drives a net.
set found_used {}
set faults {}
set used_kinds {}
dict for {cluster insts} $used {
  foreach inst $insts {
    set name [$inst getName]
    lappend found_used $name
    dict incr used_kinds [dict get $kind_of [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL"} {
        lappend faults "$name/$pin is open"
      } elseif {[string match spare_c*_lo [$net getName]] || [string match spare_c*_hi [$net getName]]} {
        lappend faults "$name/$pin is still on [$net getName]"
      }
    }
  }
}
foreach name $used_names {
  if {$name ni $found_used} {
    lappend faults "$name is listed but is no spare of the layout"
  }
}
if {[llength $used_names]} {
  verdict spare_used [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? "[llength $faults] faults, first [lindex $faults 0]" \
                             : "[llength $found_used] used as listed ([join [lmap {kind count} $used_kinds {format "%s %d" $kind $count}] {, }]), every pin wired"}]
}

# ------------------------------------------------------------------------------
# Ties, outputs, status
# ------------------------------------------------------------------------------
# Each input sits on its own cluster's tie net (the set pin on the high one),
# each gate output is open, and every spare is held in place and untouchable.
set faults {}
dict for {cluster insts} $spares {
  set prefix [format "spare_c%02d" $cluster]
  foreach inst $insts {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {![$inst isDoNotTouch]} {
      lappend faults "$name is not dont_touch"
    }
    set tie [string match TIE* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        set expected [expr {$pin eq "SETN" ? "${prefix}_hi" : "${prefix}_lo"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
          lappend faults "$name/$pin is not on $expected"
        }
      } elseif {$tie} {
        foreach load [$net getITerms] {
          if {![string match ${prefix}_* [[$load getInst] getName]]} {
            lappend faults "[$net getName] reaches [[$load getInst] getName]"
          }
        }
      } elseif {$net ne "NULL"} {
        lappend faults "$name/$pin drives [$net getName]"
      }
    }
  }
}
verdict spare_ties [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] faults, first [lindex $faults 0]" \
                           : "inputs tied in each cluster, clocks and outputs free, all FIRM and dont_touch"}]

set slow 0
dict for {cluster insts} $spares {
  foreach inst $insts {
    if {![string match *_ASAP7_75t_R [[$inst getMaster] getName]]} {
      incr slow
    }
  }
}
verdict spare_vt [expr {$slow == 0}] "$slow spares outside regular Vt"

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------
# Macro halos with a row to spare, the macros' clock-gate rows and 6 um round
# every signal pin.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y [[$block getCoreArea] yMin]
set core   [$block getCoreArea]
set zones {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box  [$inst getBBox]
  set halo [$inst getHalo]
  lappend zones [list "halo of [$inst getName]" \
    [expr {[$box xMin] - [$halo xMin] - $row_height}] [expr {[$box yMin] - [$halo yMin] - $row_height}] \
    [expr {[$box xMax] + [$halo xMax] + $row_height}] [expr {[$box yMax] + [$halo yMax] + $row_height}]]
  set top [expr {[$box yMax] + [$halo yMax]}]
  set above [expr {$core_y + (($top - $core_y + $row_height - 1) / $row_height) * $row_height}]
  lappend zones [list "clock-gate rows" [$core xMin] $top [$core xMax] [expr {$above + 4 * $row_height}]]
}
set clearance [expr {round(6.0 * $dbu)}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend zones [list "pin [$bterm getName]" \
        [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
}
set inside {}
dict for {cluster insts} $spares {
  foreach inst $insts {
    set box [$inst getBBox]
    foreach zone $zones {
      lassign $zone what x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend inside "[$inst getName] in the $what"
      }
    }
  }
}
verdict spare_clear [expr {[llength $inside] == 0}] \
  [expr {[llength $inside] ? "[llength $inside] spares in keep-out, first [lindex $inside 0]" \
                           : "no spare in a macro halo, the clock-gate rows or within 6 um of a pin"}]

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------
# The largest distance from a standard-cell site to the nearest unused spare
# of each kind, centre to centre. Sites are sampled every 1 um along every second row
# and at both ends of each row, so an unsampled site lies within 0.57 um of a
# sample. The bar is judged on the worst sample plus that bound.
set sample_bound 0.57
set centres {}
set cluster_centres {}
set cluster_radius 0.0
dict for {cluster insts} $spares {
  set points {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
    lappend points [list [dict get $kind_of [[$inst getMaster] getName]] $x $y]
  }
  set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / [llength $points]}]
  foreach point $points {
    set cluster_radius [expr {max($cluster_radius, hypot([lindex $point 1] - $cx, [lindex $point 2] - $cy))}]
  }
  lappend cluster_centres [list $cx $cy $points]
}

set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set site [expr {[$row getSpacing] / double($dbu)}]
  lappend samples [list [expr {$x0 + $site / 2}] $y] [list [expr {$x1 - $site / 2}] $y]
  if {(([$box yMin] - $core_y) / $row_height) % 2 == 0} {
    for {set x [expr {$x0 + 0.5}]} {$x < $x1} {set x [expr {$x + 1.0}]} {
      lappend samples [list $x $y]
    }
  }
}

set spare_kinds [lmap {kind master count} $plan {expr {[string match tie* $kind] ? [continue] : $kind}}]
set worst {}
foreach kind $spare_kinds {
  dict set worst $kind [list 0.0 0 0]
}
foreach sample $samples {
  lassign $sample sx sy
  set nearest 1e9
  set distances {}
  foreach centre $cluster_centres {
    set distance [expr {hypot([lindex $centre 0] - $sx, [lindex $centre 1] - $sy)}]
    lappend distances $distance
    set nearest [expr {min($nearest, $distance)}]
  }
  set best {}
  foreach centre $cluster_centres distance $distances {
    if {$distance > $nearest + 2 * $cluster_radius} continue
    foreach point [lindex $centre 2] {
      lassign $point kind px py
      set d [expr {hypot($px - $sx, $py - $sy)}]
      if {![dict exists $best $kind] || $d < [dict get $best $kind]} {
        dict set best $kind $d
      }
    }
  }
  # A kind that an ECO has used up in the nearby clusters is sought in all.
  foreach kind $spare_kinds {
    if {[dict exists $best $kind]} continue
    foreach centre $cluster_centres {
      foreach point [lindex $centre 2] {
        lassign $point other px py
        if {$other ne $kind} continue
        set d [expr {hypot($px - $sx, $py - $sy)}]
        if {![dict exists $best $kind] || $d < [dict get $best $kind]} {
          dict set best $kind $d
        }
      }
    }
  }
  foreach kind $spare_kinds {
    set d [expr {[dict exists $best $kind] ? [dict get $best $kind] : 1e9}]
    if {$d > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $d $sx $sy]
    }
  }
}
set farthest 0.0
set details {}
foreach kind $spare_kinds {
  lassign [dict get $worst $kind] d x y
  lappend details [format "%s %.1f" $kind $d]
  if {$d > $farthest} {
    set farthest $d
    set where [format "%s at %.1f, %.1f um" $kind $x $y]
  }
}
verdict spare_reach [expr {[llength $samples] > 0 && $farthest + $sample_bound <= $reach_bar}] \
  [format "worst %.1f um (+%.2f sampling) against %.1f um, %s; %d sites sampled; %s" \
     $farthest $sample_bound $reach_bar $where [llength $samples] [join $details ", "]]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$failures} {
  puts "spare cells: $failures failed"
  exit 1
}
puts "spare cells: all passed"
