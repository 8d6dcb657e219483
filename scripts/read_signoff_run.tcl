# ==============================================================================
# read_signoff_run.tcl : one corner and mode of a sign-off run, loaded
# ==============================================================================
# Sourced with run, mode, corner and design set and a proc fail defined.

# ------------------------------------------------------------------------------
# Inputs of the sign-off command
# ------------------------------------------------------------------------------
# The sign-off command keeps its own copies of the libraries that it had to
# amend, under their original paths in the run folder, so those copies are
# read in place of the kit's.
set corner_libraries {
  SS {SLOW_LIB_FILES}
  TT {TC_NLDM_LIB_FILES ADDITIONAL_LIBS}
  FF {FAST_LIB_FILES}
}
if {![dict exists $corner_libraries $corner]} {
  fail "no libraries for corner $corner"
}
set libraries {}
foreach variable [dict get $corner_libraries $corner] {
  foreach library $::env($variable) {
    set copy [file join $run liberty [string trimleft $library /]]
    lappend libraries [expr {[file exists $copy] ? $copy : $library}]
  }
}

set lefs    [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set netlist $run/layout/final.v
set spef    $run/parasitics/$corner.spef
set sdc     $run/timing/$mode/$corner/effective.sdc
foreach file [concat $lefs $libraries [list $netlist $spef $sdc]] {
  if {![file readable $file]} {
    fail "$file not found"
  }
}

# ------------------------------------------------------------------------------
# Design, constraints and parasitics of one corner
# ------------------------------------------------------------------------------
# One corner per session: with several corners loaded, a generated clock's
# latency and the fast view can take another corner's delays.
foreach lef $lefs {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design $design

# The effective SDC is written in ns and fF, and the kit's libraries are in ps.
set_cmd_units -time ns -capacitance fF
read_sdc $sdc
read_spef $spef

# Analysis as the sign-off command sets it
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
