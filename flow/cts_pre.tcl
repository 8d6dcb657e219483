# ==============================================================================
# cts_pre.tcl : macro clock pins held off the tree, clock wire layer
# ==============================================================================
# The tree builder would give the register files a tree of their own, clocked
# well before their registers. Their clock pins are taken off the clock net
# here and hung on the register tree in cts_post.tcl.

source flow/read_constraints.tcl

set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend ::macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
utl::info FLW 950 "clock tree: [llength $::macro_clock_pins] macro clock pins held off"

# The platform prices clock wires at the lower layers' resistance; the tree
# is routed on M5 and above, which has about a third of it.
set_wire_rc -clock -layer M5
