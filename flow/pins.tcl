# ==============================================================================
# pins.tcl : port placement by interface and lane
# ==============================================================================
# AXI on the north edge and CXL.cache on the south edge, each lane's 64-bit
# slices over its own column and the control pins in the centre; clocks,
# resets, APB and test on the west edge.

uplevel #0 source flow/geometry.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# Pins sit on the tracks of M5 on the north and south edges and of M4 on the
# west edge, which share a pitch and offset, at least two tracks apart.
set track  0.048
set offset 0.012

proc on_track {position} {
  upvar track track offset offset
  expr {$offset + round(($position - $offset) / $track) * $track}
}

# Spreads pins evenly, in the order given, over a span of the north or south
# edge.
proc spread_pins {pins edge from to} {
  upvar track track offset offset die_y1 die_y1
  set count [llength $pins]
  set pitch [expr {floor(($to - $from) / $count / $track) * $track}]
  if {$pitch < 2 * $track} {
    utl::error FLW 910 "$count pins do not fit between $from and $to on the $edge edge"
  }
  # The first pin is put on a track once and the rest follow in whole
  # pitches. Rounding each pin alone from a start half a track off the grid
  # set pairs of pins one track apart.
  set start [on_track [expr {($from + $to - ($count - 1) * $pitch) / 2.0}]]
  set y [expr {$edge eq "north" ? $die_y1 : 0.0}]
  set index 0
  foreach pin $pins {
    set x [on_track [expr {$start + $index * $pitch}]]
    place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size {0.024 0.240} \
      -force_to_die_boundary
    incr index
  }
}

set placed {}

# ------------------------------------------------------------------------------
# North: AXI
# ------------------------------------------------------------------------------
# Each byte of a lane keeps its strobe beside its write and read data bits.
foreach lane {0 1 2 3 4 5 6 7} {
  set pins {}
  for {set byte 0} {$byte < 8} {incr byte} {
    set strobe [expr {8 * $lane + $byte}]
    lappend pins "axi_wstrb\[$strobe\]"
    for {set bit 0} {$bit < 8} {incr bit} {
      set index [expr {64 * $lane + 8 * $byte + $bit}]
      lappend pins "axi_wdata\[$index\]" "axi_rdata\[$index\]"
    }
  }
  lassign [dict get $::lane_spans $lane] x0 x1
  spread_pins $pins north $x0 $x1
  lappend placed {*}$pins
}

set axi_control {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match axi_* $name] && [lsearch -exact $placed $name] < 0} {
    lappend axi_control $name
  }
}
lassign $::spine_span x0 x1
spread_pins [lsort -dictionary $axi_control] north $x0 $x1
lappend placed {*}$axi_control

# ------------------------------------------------------------------------------
# South: CXL.cache
# ------------------------------------------------------------------------------
foreach lane {0 1 2 3 4 5 6 7} {
  set pins {}
  for {set bit 0} {$bit < 64} {incr bit} {
    set index [expr {64 * $lane + $bit}]
    lappend pins "h2d_data_data\[$index\]" "d2h_data_data\[$index\]"
  }
  lassign [dict get $::lane_spans $lane] x0 x1
  spread_pins $pins south $x0 $x1
  lappend placed {*}$pins
}

# Requests, responses and credits sit in the centre, over the tracker.
set cxl_control {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(h2d|d2h)_} $name] && [lsearch -exact $placed $name] < 0} {
    lappend cxl_control $name
  }
}
lassign $::spine_span x0 x1
spread_pins [lsort -dictionary $cxl_control] south $x0 $x1
lappend placed {*}$cxl_control

# ------------------------------------------------------------------------------
# West: clocks, resets, APB and test
# ------------------------------------------------------------------------------
# clk enters at mid-height, between the macro rows, from where its trunk runs
# to the centre. APB and its clock and reset lie below it, the core reset and
# the test pins above, all at two tracks.
set apb_pins  {}
set test_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match apb_* $name]} {
    lappend apb_pins $name
  } elseif {[string match test_* $name]} {
    lappend test_pins $name
  }
}
set below [concat [lsort -dictionary $apb_pins] {presetn pclk}]
set above [concat {rst_n} [lsort -dictionary $test_pins]]

set pitch  [expr {2 * $track}]
set centre [on_track [expr {$die_y1 / 2.0}]]
set band_bottom [expr {[lindex [dict get $::slots mb/0] 1] + $::macro_height}]
if {$centre - [llength $below] * $pitch < $band_bottom || $centre + [llength $above] * $pitch > $::north_y} {
  utl::error FLW 913 "west pins do not fit between the macro rows"
}

set index 0
foreach pin [concat $below {clk} $above] {
  set y [expr {$centre + ($index - [llength $below]) * $pitch}]
  place_pin -pin_name $pin -layer M4 -location [list 0.0 $y] -pin_size {0.240 0.024} \
    -force_to_die_boundary
  lappend placed $pin
  incr index
}

# ------------------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    utl::error FLW 911 "port [$bterm getName] has no place in pins.tcl"
  }
}
utl::info FLW 912 "pins: [llength $placed] ports placed"
