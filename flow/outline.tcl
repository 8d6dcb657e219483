# ==============================================================================
# outline.tcl : die and core outline from the synthesized netlist
# ==============================================================================
# The core holds the scan netlist's cells and the 29 macros at 62% (core area
# = (cells + scan increase + macros) / 0.62), in a die of 2:1 for the tile
# slot. Flops are swapped for scan flops after this step, so their increase
# is counted here. The die keeps a margin of four rows round the core for the
# pins.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set db     [ord::get_db]

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set flop_count 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [master_area $master $dbu]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    set scan_area [expr {$scan_area + [master_area $scan_master $dbu] - $area}]
    incr flop_count
  }
}

set utilization $::env(CAB_UTILIZATION)
set core_area   [expr {($cell_area + $scan_area + $macro_area) / $utilization}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
set row    0.270
set site   0.054
set margin [expr {4 * $row}]

# Die width W = 2H with core W - 2m by H - 2m, so the core height h solves
# 2h^2 + 2mh - A = 0.
if {$::env(CAB_DIE_WIDTH) ne ""} {
  set die_width  $::env(CAB_DIE_WIDTH)
  set die_height $::env(CAB_DIE_HEIGHT)
} else {
  set core_height [expr {(-2.0 * $margin + sqrt(4.0 * $margin * $margin + 8.0 * $core_area)) / 4.0}]
  set die_height  [expr {ceil(($core_height + 2.0 * $margin) / $row) * $row}]
  set die_width   [expr {ceil(2.0 * $die_height / $site) * $site}]
}

set core_width  [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

utl::info FLW 901 [format "outline: cells %.1f um2, scan increase %.1f um2 (%d flops), macros %.1f um2" \
                     $cell_area $scan_area $flop_count $macro_area]
utl::info FLW 902 [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, %.1f%% at synthesis" \
                     $die_width $die_height $core_width $core_height \
                     [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]
