# ==============================================================================
# macros.tcl : macro placement, keep-outs and the tracker region
# ==============================================================================

uplevel #0 source flow/geometry.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Macros by role
# ------------------------------------------------------------------------------
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set role [macro_role [$inst getName]]
  if {$role eq "" || ![dict exists $::slots $role]} {
    utl::error FLW 920 "macro [$inst getName] has no slot in the floorplan"
  }
  if {[dict exists $placed $role]} {
    utl::error FLW 921 "macros [dict get $placed $role] and [$inst getName] both take slot $role"
  }
  lassign [dict get $::slots $role] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  dict set placed $role [$inst getName]
}
if {[dict size $placed] != [dict size $::slots]} {
  utl::error FLW 922 "[dict size $placed] macros for [dict size $::slots] slots"
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
# A halo of 1.08 um (four rows) round every macro keeps cells off its edges
# and leaves the grid room to reach its pins. The channels beside the pin
# edges stay open for the collars, read registers and hold buffers.
set halo [expr {round(1.08 * $dbu)}]
foreach role [dict keys $placed] {
  set inst [$block findInst [dict get $placed $role]]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# ------------------------------------------------------------------------------
# Pin edges
# ------------------------------------------------------------------------------
# The M5 tracks just inside a pin edge are closed to signal wire. Where two
# nets take alternate pins, as the write masks do, the router put vias there,
# and their M4 landings broke the spacing to the macro's own supply stripes.
set m5 [[[ord::get_db] getTech] findLayer M5]
set edge_gap   [expr {round(0.03 * $dbu)}]
set edge_depth [expr {round(0.30 * $dbu)}]
foreach role [dict keys $placed] {
  set macro [$block findInst [dict get $placed $role]]
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MY"} {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $edge_depth}] [$box yMin] \
                                        [expr {[$box xMax] - $edge_gap}] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [expr {[$box xMin] + $edge_gap}] [$box yMin] \
                                        [expr {[$box xMin] + $edge_depth}] [$box yMax]
  }
}

# ------------------------------------------------------------------------------
# Wrapper regions
# ------------------------------------------------------------------------------
# Each macro's wrapper (BIST collar, read data register, expected data) is
# held in front of its pins: in half the channel where two macros face each
# other, else in the whole channel. Left free, the placer took these cells to
# their far loads, and their buses then crossed other macros, where only M6
# runs across.
proc faced {macro reach} {
  set box [$macro getBBox]
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $macro || ![[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin]} continue
    if {[$macro getOrient] eq "MY" && [$other getOrient] eq "R0"
        && [$other_box xMin] > [$box xMax] && [$other_box xMin] - [$box xMax] <= $reach} {
      return 1
    }
    if {[$macro getOrient] eq "R0" && [$other getOrient] eq "MY"
        && [$other_box xMax] < [$box xMin] && [$box xMin] - [$other_box xMax] <= $reach} {
      return 1
    }
  }
  return 0
}

set channel_width [expr {round($::channel * $dbu)}]
set wrappers 0
foreach role [dict keys $placed] {
  set macro [$block findInst [dict get $placed $role]]
  set prefix [string range [$macro getName] 0 end-[string length u_macro]]
  set box [$macro getBBox]
  set reach [expr {[faced $macro [expr {$channel_width + $halo}]] ? $channel_width / 2 : $channel_width}]
  if {[$macro getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] + $halo}]
    set x1 [expr {[$box xMax] + $reach}]
  } else {
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMin] - $halo}]
  }
  set region [odb::dbRegion_create $block "wrapper_region_$wrappers"]
  odb::dbBox_create $region $x0 [$box yMin] $x1 [$box yMax]
  set group [odb::dbGroup_create $region "wrapper_group_$wrappers"]
  foreach inst [$block getInsts] {
    if {$inst ne $macro && [string first $prefix [$inst getName]] == 0} {
      $group addInst $inst
    }
  }
  incr wrappers
}
utl::info FLW 925 "$wrappers macro wrappers held in front of their pins"

# ------------------------------------------------------------------------------
# Tracker region
# ------------------------------------------------------------------------------
# The tracker's cells are held to the south centre, between the macro groups
# and next to the snoop and request pins. Other cells may share the region.
if {$::env(CAB_TRACKER_REGION)} {
  lassign $::tracker_box x0 y0 x1 y1
  set region [odb::dbRegion_create $block tracker_region]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region tracker_group]

  set members 0
  foreach inst [$block getInsts] {
    if {[regexp {^\\?u_tracker\W} [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    utl::error FLW 923 "no instance of u_tracker found for its region"
  }
  utl::info FLW 924 [format "tracker region %.1f x %.1f um holds %d cells" \
                       [expr {$x1 - $x0}] [expr {$y1 - $y0}] $members]
}
