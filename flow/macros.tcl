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
