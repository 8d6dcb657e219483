# ==============================================================================
# hold_cells.tcl : cells that hold repair may use
# ==============================================================================
# Sourced before each repair that pads hold (after the clock tree, at global
# route and in the ECO stage) where CAB_HOLD_CELLS is set.
#
# Hold repair takes the cheapest buffer it is given, which was the RVT BUFx2
# and BUFx4. Their delay at the slow corner is 1.86 to 1.90 times that at the
# fast one, so every picosecond padded for hold at FF costs almost two of
# setup at SS, and on the CXL.cache inputs, which get no reconvergence
# credit, that cost the sign-off 3.2 ps (run R18). The LVT delay cells
# HB1xp67 to HB4xp67 are 1.77 to 1.78, and the LVT buffers 1.70 to 1.76. The
# platform bars every xp cell, so these four are freed, and the RVT and SLVT
# buffers are barred while the repair runs. The trial on the clock tree
# stage of run R17 padded the same ends with 2,228 cells in place of 2,971.
if {[info exists ::env(CAB_HOLD_CELLS)] && $::env(CAB_HOLD_CELLS) ne ""} {
  unset_dont_use $::env(CAB_HOLD_CELLS)
  set_dont_use $::env(CAB_HOLD_BARRED)

  # Stages set the barred list again before they repair, so it is written
  # out by name without the freed cells.
  set barred {}
  foreach pattern $::env(DONT_USE_CELLS) {
    foreach cell [get_lib_cells -quiet */$pattern] {
      set name [get_name $cell]
      if {[lsearch -exact $::env(CAB_HOLD_CELLS) $name] < 0} {
        lappend barred $name
      }
    }
  }
  set ::env(DONT_USE_CELLS) [lsort -unique $barred]
  utl::info FLW 963 "hold repair: [llength $::env(CAB_HOLD_CELLS)] cells freed, [llength $::env(DONT_USE_CELLS)] barred by name"
}
