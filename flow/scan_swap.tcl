# ==============================================================================
# scan_swap.tcl : plain flops replaced by scan flops
# ==============================================================================
# Every DFFHQN becomes the SDFH of the same drive and Vt, under its own name,
# with SE on test_scan_en. SI stays open until the chains are stitched after
# global placement. Flops with an asynchronous reset have no scan twin and
# stay plain, and so do the first stages of synchronizers, which must feed
# their second stage and nothing else.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm test_scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 930 "test_scan_en drives no net"
}

# Exceptions that name a plain flop are dropped with it, and read again below.
suppress_message STA 3294

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {_sync\W+first\W} $name]} {
    incr kept
    continue
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}] $name]
  odb::dbInst_destroy $inst

  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 931 "scan: $swapped flops swapped, $kept synchronizer stages kept plain"

# The saved constraints named the plain flops, so exceptions on the swapped
# ones are read again for the floorplan's SDC.
source flow/read_constraints.tcl
unsuppress_message STA 3294
