# ==============================================================================
# drop_cluster.tcl : a final layout with one spare cluster removed
# ==============================================================================
# Bad input for the spare-cell check: reads CAB_DB, removes every cell and
# tie net of cluster CAB_CLUSTER and writes CAB_OUT.

read_db $::env(CAB_DB)
set block  [ord::get_db_block]
set prefix [format "spare_c%02d_" $::env(CAB_CLUSTER)]

# The spares are dont_touch, which also bars their removal
foreach net [$block getNets] {
  if {[string match ${prefix}* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[string match ${prefix}* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match ${prefix}* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
if {$removed == 0} {
  utl::error FLW 982 "no cell of cluster $::env(CAB_CLUSTER) in $::env(CAB_DB)"
}
utl::info FLW 983 "spares: $removed cells of cluster $::env(CAB_CLUSTER) removed"
write_db $::env(CAB_OUT)
