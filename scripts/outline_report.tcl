# ==============================================================================
# outline_report.tcl : outline of a synthesized netlist by the freeze rule
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}

read_verilog $::env(CAB_NETLIST)
link_design $::env(DESIGN_NAME)

# The floorplan's own outline step, with no outline given, derives it
set ::env(CAB_DIE_WIDTH)  ""
set ::env(CAB_DIE_HEIGHT) ""
source flow/outline.tcl

puts [format "OUTLINE die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um (%.1f um2)" \
        $die_width $die_height [expr {$die_width * $die_height}] \
        $core_width $core_height [expr {$core_width * $core_height}]]
