# ==============================================================================
# snoop_reach.tcl : snoop search copies held within reach of their pins
# ==============================================================================
# Each snoop search copy is loaded straight from the h2d_req_addr pins and
# stands beside its group of 14 entries, so the copies of the far groups
# lie in the band between the macro rows. The global placer pulls them
# toward their loads and holds nothing on the input wire. Before repair and
# legalization, every copy register whose Manhattan distance from pin
# h2d_req_addr[b] exceeds CAB_SNOOP_PULL (um) is moved toward that pin,
# first along the die's width, until it lies at that distance. The floorplan
# check holds the placed design to its own budget, and CAB_SNOOP_PULL keeps
# a margin under it for legalization.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set limit [expr {round($::env(CAB_SNOOP_PULL) * $dbu)}]

set pins {}
foreach bterm [$block getBTerms] {
  if {[regexp {^h2d_req_addr\[(\d+)\]$} [$bterm getName] -> bit]} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pins $bit [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                 [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
      }
      break
    }
  }
}
if {[dict size $pins] == 0} {
  utl::error FLW 990 "snoop reach: no h2d_req_addr pin is placed"
}
set width [dict size $pins]
set low   [tcl::mathfunc::min {*}[dict keys $pins]]

set copies 0
set moved  0
set worst  0
foreach inst [$block getInsts] {
  if {![regexp {^(u_bridge\.)?u_tracker\.snoop_search_line\[(\d+)\]} \
          [string map {\\ ""} [$inst getName]] -> - index]} {
    continue
  }
  incr copies
  set bit [expr {$index % $width + $low}]
  if {![dict exists $pins $bit]} {
    utl::error FLW 991 "snoop reach: [$inst getName] has no pin h2d_req_addr\[$bit\]"
  }
  lassign [dict get $pins $bit] pin_x pin_y
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set dx [expr {$pin_x - $x}]
  set dy [expr {$pin_y - $y}]
  set excess [expr {abs($dx) + abs($dy) - $limit}]
  set worst [expr {max($worst, abs($dx) + abs($dy))}]
  if {$excess <= 0} {
    continue
  }
  set step_x [expr {min($excess, abs($dx))}]
  set step_y [expr {$excess - $step_x}]
  set new_x [expr {[$box xMin] + ($dx < 0 ? -$step_x : $step_x)}]
  set new_y [expr {[$box yMin] + ($dy < 0 ? -$step_y : $step_y)}]
  $inst setLocation $new_x $new_y
  incr moved
}
if {$copies == 0 || $copies % $width != 0} {
  utl::error FLW 992 "snoop reach: $copies search copy registers for $width address pins"
}
utl::info FLW 993 [format "snoop reach: %d of %d copy registers moved to %.1f um of their pins, worst before %.1f um" \
                     $moved $copies $::env(CAB_SNOOP_PULL) [expr {double($worst) / $dbu}]]
