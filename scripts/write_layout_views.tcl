# ==============================================================================
# write_layout_views.tcl : LEF abstract and pin order
# ==============================================================================
# Sourced by write_views.tcl with the final layout loaded and extracted.

write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Pin order: every signal port with its edge, its position along that edge, its
# layer and its centre, ordered along each edge from the die's lower left
# corner (north and south from west to east, east and west from south to
# north).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set layer [[$box getTechLayer] getName]
      set edges [list \
        west  [expr {$x - [$die xMin] / double($dbu)}] \
        east  [expr {[$die xMax] / double($dbu) - $x}] \
        south [expr {$y - [$die yMin] / double($dbu)}] \
        north [expr {[$die yMax] / double($dbu) - $y}]]
      set edge ""
      set nearest ""
      foreach {name distance} $edges {
        if {$nearest eq "" || $distance < $nearest} {
          set edge $name
          set nearest $distance
        }
      }
      set along [expr {$edge in {north south} ? $x : $y}]
      lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] $layer $x $y]
      break
    }
    break
  }
}
set file [open $views/${design}_pins.csv w]
puts $file "# Pin order of $design, written by scripts/write_views.tcl from the final layout."
puts $file "edge,index,position_um,port,direction,layer,x_um,y_um"
foreach edge {north east south west} {
  set index 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name direction layer x y
    puts $file [format "%s,%d,%.3f,%s,%s,%s,%.3f,%.3f" $edge $index $along $name $direction $layer $x $y]
    incr index
  }
}
close $file
utl::info FLW 971 "views: LEF and pin order of [llength $rows] ports written"
