# ==============================================================================
# geometry.tcl : macro slots, lane columns and tracker area of the floorplan
# ==============================================================================
# Sourced by pins.tcl, macros.tcl and the floorplan check, so that pins and
# macros follow one plan. Everything is derived from the core box and the
# macro size; slots hold {x y orientation} of the macro's lower left corner.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set macro_master [[ord::get_db] findMaster fakeregfile_128x64]
set macro_width  [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

set site 0.054
set row  0.270

# Macros are stepped on whole sites, so a row of them never drifts off the
# site grid.
set macro_step [expr {ceil($macro_width / $site - 1e-6) * $site}]

# ------------------------------------------------------------------------------
# Track alignment
# ------------------------------------------------------------------------------
# The register file's pins are M4 squares of 0.024 um at its edge, and its own
# M4 supply stripes stop 0.024 um further in. An access via centred on a pin
# reaches into that gap, so each macro is moved by less than one M5 pitch, to
# where an M5 track runs 0.012 um outside its pin edge, and by less than one
# M4 pitch, to where its pins lie on M4 tracks. Macros move towards the core's
# centre, so a row that ends on the core edge stays inside.
proc track_pattern {layer axis} {
  set grid  [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]
}

lassign [track_pattern M5 x] m5_origin m5_pitch
lassign [track_pattern M4 y] m4_origin m4_pitch

set pin_box [lindex [[lindex [[$macro_master findMTerm {rdata_out[0]}] getMPins] 0] getGeometry] 0]
set pin_centre_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set via_offset   [expr {round(0.012 * $dbu)}]

# Snaps a database position onto origin + k * pitch, up or down.
proc snap {position origin pitch up} {
  set steps [expr {double($position - $origin) / $pitch}]
  set steps [expr {$up ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
  expr {$origin + int($steps) * $pitch}
}

proc on_tracks {x y orientation} {
  upvar #0 dbu dbu m5_origin m5_origin m5_pitch m5_pitch m4_origin m4_origin m4_pitch m4_pitch \
           pin_centre_y pin_centre_y via_offset via_offset macro_master macro_master \
           core_x0 core_x0 core_x1 core_x1 core_y0 core_y0 core_y1 core_y1
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set width [$macro_master getWidth]
  set right [expr {$x + $width / 2 < ($core_x0 + $core_x1) / 2.0 * $dbu}]
  set up    [expr {$y + [$macro_master getHeight] / 2 < ($core_y0 + $core_y1) / 2.0 * $dbu}]
  if {[pins_face_right $orientation]} {
    set track [snap [expr {$x + $width + $via_offset}] $m5_origin $m5_pitch $right]
    set x [expr {$track - $via_offset - $width}]
  } else {
    set track [snap [expr {$x - $via_offset}] $m5_origin $m5_pitch $right]
    set x [expr {$track + $via_offset}]
  }
  set y [expr {[snap [expr {$y + $pin_centre_y}] $m4_origin $m4_pitch $up] - $pin_centre_y}]
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# ------------------------------------------------------------------------------
# Bands and gaps
# ------------------------------------------------------------------------------
# North band for the AXI port registers, W skid and R output registers; south
# band for the CXL port registers. Two macros back to back keep one halo each
# and no row between them.
set north_band 12.0
set south_band 14.0
set back_gap   2.16

# Pins are on the left edge in R0 and on the right edge in MY.
proc pins_face_right {orientation} {
  expr {$orientation eq "MY"}
}

# Places a row of macros from x0, with a channel of the given width wherever
# a pin edge meets the gap, and returns the x where the row ends.
proc place_row {sequence x0 y channel} {
  upvar slots slots
  set x $x0
  set previous ""
  foreach {name orientation} $sequence {
    if {$previous ne ""} {
      if {[pins_face_right $previous] || ![pins_face_right $orientation]} {
        set x [expr {$x + $channel}]
      } else {
        set x [expr {$x + $::back_gap}]
      }
    }
    dict set slots $name [list {*}[on_tracks $x $y $orientation] $orientation]
    set x [expr {$x + $::macro_step}]
    set previous $orientation
  }
  return $x
}

proc count_gaps {sequence} {
  set channels 0
  set backs    0
  set previous ""
  foreach {name orientation} $sequence {
    if {$previous ne ""} {
      if {[pins_face_right $previous] || ![pins_face_right $orientation]} {
        incr channels
      } else {
        incr backs
      }
    }
    set previous $orientation
  }
  list $channels $backs
}

# Names differ in separator and escaping between netlists, so each macro is
# known by its wrapper's instance name and its lane index.
proc macro_role {name} {
  set plain [string map {\\ ""} $name]
  regexp {gen_lane\[(\d+)\]} $plain -> lane
  switch -regexp -- $plain {
    {u_rob0_mem}                   { return rob0/$lane }
    {u_rob1_mem}                   { return rob1/$lane }
    {u_mb_mem}                     { return mb/$lane }
    {u_mask_mem}                   { return mask }
    {u_desc_data_mem}              { return desc_data }
    {u_desc_rsp_mem}               { return desc_rsp }
    {u_read_order\W.*u_queue_mem}  { return read_queue }
    {u_write_order\W.*u_queue_mem} { return write_queue }
  }
  return ""
}

set slots {}

# ------------------------------------------------------------------------------
# North row: ROB banks, lanes 0 to 3 west and 4 to 7 east of the order queues
# ------------------------------------------------------------------------------
set north_row {}
foreach lane {0 1 2 3} {
  lappend north_row rob0/$lane MY rob1/$lane R0
}
lappend north_row read_queue MY write_queue R0
foreach lane {4 5 6 7} {
  lappend north_row rob0/$lane MY rob1/$lane R0
}

# The ends of the row are macro backs on the core edge, and the channels take
# what the macros and back gaps leave.
lassign [count_gaps $north_row] north_channels north_backs
set north_macros [expr {[llength $north_row] / 2}]
set channel [expr {floor(($core_x1 - $core_x0 - $north_macros * $macro_step - $north_backs * $back_gap) \
                         / $north_channels / $site) * $site}]

set north_y [expr {$core_y0 + floor(($core_y1 - $north_band - $macro_height - $core_y0) / $row) * $row}]
place_row $north_row $core_x0 $north_y $channel

# ------------------------------------------------------------------------------
# South row: merge lanes 0 to 3 and mask west, descriptors and lanes 4 to 7 east
# ------------------------------------------------------------------------------
set south_y [expr {$core_y0 + ceil($south_band / $row) * $row}]

set west_group {mb/0 MY mb/1 R0 mb/2 MY mb/3 R0 mask MY}
set west_end [place_row $west_group $core_x0 $south_y $channel]

set east_group {desc_data MY desc_rsp R0 mb/4 MY mb/5 R0 mb/6 MY mb/7 R0}
lassign [count_gaps $east_group] east_channels east_backs
set east_width [expr {6 * $macro_step + $east_channels * $channel + $east_backs * $back_gap}]
set east_start [expr {$core_x1 - $east_width}]
place_row $east_group $east_start $south_y $channel

# ------------------------------------------------------------------------------
# Lane columns, spine and tracker area
# ------------------------------------------------------------------------------
# A lane's column runs from its bank 0 to its bank 1 macro; the spine from
# the read queue to the write queue.
set lane_spans {}
foreach lane {0 1 2 3 4 5 6 7} {
  set x0 [lindex [dict get $slots rob0/$lane] 0]
  set x1 [expr {[lindex [dict get $slots rob1/$lane] 0] + $macro_width}]
  dict set lane_spans $lane [list $x0 $x1]
}
set spine_span [list [lindex [dict get $slots read_queue] 0] \
                     [expr {[lindex [dict get $slots write_queue] 0] + $macro_width}]]

# The mask macro's pins face the tracker, so its channel stays free of the
# region. The region ends one channel below the ROB row.
set tracker_box [list [expr {$west_end + $channel}] $core_y0 \
                      [expr {$east_start - $back_gap}] [expr {$north_y - $channel}]]
