# ==============================================================================
# spare_sites.tcl : spare-cluster sites of the derivative's outline
# ==============================================================================
# Sourced by spares.tcl through CAB_SPARE_SITES, and by spare_reserve.tcl
# before placement. The sites follow the macro rows of geometry.tcl, so they
# move with the outline until it is fixed.

uplevel #0 source flow/geometry.tcl

set die_y1 [expr {double([[[ord::get_db_block] getDieArea] yMax]) / $::dbu}]
set halo   1.08

# ------------------------------------------------------------------------------
# Columns
# ------------------------------------------------------------------------------
# Channel centres and back-gap centres of the ROB row, west to east. The
# south row uses the same channel width, so its channels lie under these.
set channels {}
set backs    {}
set edges    {}
dict for {role slot} $::slots {
  lassign $slot x y orientation
  if {$y != $::north_y} continue
  lappend edges [list $x [expr {$x + $::macro_width}] $orientation]
}
set edges [lsort -real -index 0 $edges]
for {set index 1} {$index < [llength $edges]} {incr index} {
  lassign [lindex $edges [expr {$index - 1}]] -> west_end west_orientation
  lassign [lindex $edges $index] east_start
  set centre [expr {($west_end + $east_start) / 2.0}]
  if {[pins_face_right $west_orientation]} {
    lappend channels $centre
  } else {
    lappend backs $centre
  }
}
set gaps [lsort -real [concat $channels $backs]]

# Between the channel columns, and halfway from the outer ones to the core
# edges, over the register block and the BIST control on the west.
set offsets [concat [expr {($::core_x0 + [lindex $channels 0]) / 2.0}] $backs \
                    [expr {($::core_x1 + [lindex $channels end]) / 2.0}]]

# Five columns through the tracker's gap in the south row
lassign $::tracker_box tracker_x0 - tracker_x1
set tracker {}
for {set index 0} {$index < 5} {incr index} {
  lappend tracker [expr {$tracker_x0 + ($index + 0.5) * ($tracker_x1 - $tracker_x0) / 5.0}]
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------
# One row in the north band, between the macros' clock-gate rows and the
# 6 um round the north pins, one just under the ROB row and one just over
# the south row, clear of their gate rows, two across the middle band,
# three across the south row's tracker gap, and one in the south band
# between the pins and the south row. The AXI port registers fill the north
# band over the back gaps after repair, so it takes the channel columns
# alone.
set north_top  [expr {$::north_y + $::macro_height + $halo}]
set north_band [expr {($north_top + 4 * $::row + $die_y1 - 6.24) / 2.0}]
set under_rob  [expr {$::north_y - 5.0}]
set over_south [expr {$::south_y + $::macro_height + 3.3}]
set middle_1   [expr {$over_south + ($under_rob - $over_south) / 3.0}]
set middle_2   [expr {$over_south + 2.0 * ($under_rob - $over_south) / 3.0}]
set tracker_1  [expr {$::south_y + $::macro_height / 4.0}]
set tracker_2  [expr {$::south_y + $::macro_height / 2.0}]
set tracker_3  [expr {$::south_y + 3.0 * $::macro_height / 4.0}]
set south_band [expr {(6.24 + $::south_y - $halo - $::row) / 2.0}]

set targets {}
foreach {y xs} [list $north_band $channels $under_rob $channels $middle_2 $offsets \
                     $middle_1 $offsets $over_south $channels $tracker_3 $tracker \
                     $tracker_2 $tracker $tracker_1 $tracker $south_band $gaps] {
  foreach x $xs {
    lappend targets [list [format %.1f $x] [format %.1f $y]]
  }
}

# ------------------------------------------------------------------------------
# Reservations
# ------------------------------------------------------------------------------
# Each site is kept free of cells from global placement on by a blockage of
# 3.24 by 1.35 um, about twice a cluster's 2.25 um2, and released here when
# the clusters are set down. Without it the repaired placement left no gap of
# an SDFHx1's 25 sites within 6 um of some sites in the middle band. A
# blockage that would cover a tap cell is moved east past it.
proc reservation_box {x y} {
  set dbu $::dbu
  list [expr {round(($x - 1.62) * $dbu)}] [expr {round(($y - 0.675) * $dbu)}] \
       [expr {round(($x + 1.62) * $dbu)}] [expr {round(($y + 0.675) * $dbu)}]
}

set released 0
foreach blockage [[ord::get_db_block] getBlockages] {
  set box [$blockage getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $::dbu)}]
  set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $::dbu)}]
  foreach target $targets {
    lassign $target tx ty
    if {abs($x - $tx) < 4.0 && abs($y - $ty) < 0.5} {
      odb::dbBlockage_destroy $blockage
      incr released
      break
    }
  }
}
if {$released} {
  utl::info FLW 982 "spares: $released site reservations released"
}
