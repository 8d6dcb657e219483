# ==============================================================================
# write_netlist.tcl : Verilog netlist of a saved database
# ==============================================================================

read_db $::env(CAB_DB)

# Cells without signal pins (taps, fill, decap) have no function and no
# simulation model, so they are left out.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(CAB_NETLIST)
