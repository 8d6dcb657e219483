# ==============================================================================
# spare_reserve.tcl : spare-cluster sites kept free during placement
# ==============================================================================

source flow/e112/spare_sites.tcl

# Fixed cells: taps and end caps
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    lappend taps [$inst getBBox]
  }
}

# One blockage a site, moved east past any tap that it would cover
foreach target $targets {
  lassign [reservation_box {*}$target] x0 y0 x1 y1
  foreach tap $taps {
    if {[$tap xMin] < $x1 && $x0 < [$tap xMax] && [$tap yMin] < $y1 && $y0 < [$tap yMax]} {
      set shift [expr {[$tap xMax] - $x0}]
      incr x0 $shift
      incr x1 $shift
    }
  }
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
utl::info FLW 983 "spares: [llength $targets] sites reserved for placement"
