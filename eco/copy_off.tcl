# ==============================================================================
# copy_off.tcl : CONTROL.COPY_OFF wired from spare cells
# ==============================================================================
# Environment: CAB_BASE_DB (the rebuilt final database of release 1.2),
# CAB_DB_OUT, CAB_ECO_LIST and CAB_ECO_NETS (the spares used and the nets
# rewired, one name a line), CAB_DRC_REPORT and the flow's settings.

read_db $::env(CAB_BASE_DB)
set block [ord::get_db_block]

proc base_net {reference} {
  lassign [split $reference /] name pin
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "eco: no instance $name in the base layout"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 971 "eco: $reference has no net in the base layout"
  }
  return $net
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# ------------------------------------------------------------------------------
# Base signals
# ------------------------------------------------------------------------------
# Each is taken from the pin that drives it, so a base layout other than
# release 1.2's stops here rather than wiring the wrong net.
set clock_leaf       [base_net {u_regs.drain_control$_SDFFE_PP0P_/CLK}]
set control_write    [base_net remap11091/Y]
set reset_active     [base_net rebuffer7404/Y]
set write_data_n     [base_net {u_regs.access_data[1]$_SDFFE_PP0P_/QN}]
set address_2_n      [base_net {u_regs.access_address[2]$_SDFFE_PP0P_/QN}]
set address_3        [base_net _092242_/Y]
set address_4        [base_net _093159_/Y]
set read_value_n     [base_net _119315_/Y]
set allocate_read    [base_net remap11056/Y]
set copy_blocked     [base_net remap11057/Y]

set expected {
  remap11091   AND5x1_ASAP7_75t_R
  rebuffer7404 INVx6_ASAP7_75t_R
  _092242_     INVx1_ASAP7_75t_R
  _093159_     INVx1_ASAP7_75t_R
  _119315_     OA331x1_ASAP7_75t_R
  _119317_     AO32x1_ASAP7_75t_R
  remap11056   AND3x1_ASAP7_75t_R
  remap11057   INVx1_ASAP7_75t_SL
}
foreach {name master} $expected {
  set found [[[$block findInst $name] getMaster] getName]
  if {$found ne $master} {
    utl::error FLW 972 "eco: $name is $found, not $master"
  }
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
# The register's own scan multiplexer selects the write: SE is the CONTROL
# write strobe, SI the written bit and D the held value, each cleared by the
# core reset. The flop is on no scan chain, so SE serves no other purpose.
set copy_off_n       [eco_net eco_copy_off_n]
set copy_off_hold    [eco_net eco_copy_off_hold]
set copy_off_load    [eco_net eco_copy_off_load]
set copy_off_far     [eco_net eco_copy_off_far]
set select_address   [eco_net eco_control_select_address]
set select_word      [eco_net eco_control_select_word]
set select_n         [eco_net eco_control_select_n]
set read_value       [eco_net eco_control_read_value_1]

# The copy decision's blocked term is (full or no valid read in R5). It
# reads an R5 register and the copy count, so it arrives early, and the
# NAND that ORs COPY_OFF into it stands off the search's critical path.
set connections [list \
  spare_c18_sdff_0  CLK $clock_leaf \
  spare_c18_sdff_0  SE  $control_write \
  spare_c18_sdff_0  SI  $copy_off_load \
  spare_c18_sdff_0  D   $copy_off_hold \
  spare_c18_sdff_0  QN  $copy_off_n \
  spare_c18_nor2_1  A   $reset_active \
  spare_c18_nor2_1  B   $write_data_n \
  spare_c18_nor2_1  Y   $copy_off_load \
  spare_c18_nor2_0  A   $reset_active \
  spare_c18_nor2_0  B   $copy_off_n \
  spare_c18_nor2_0  Y   $copy_off_hold \
  spare_c27_nor2_0  A   $address_2_n \
  spare_c27_nor2_0  B   $copy_off_n \
  spare_c27_nor2_0  Y   $select_address \
  spare_c19_nor2_0  A   $address_3 \
  spare_c19_nor2_0  B   $address_4 \
  spare_c19_nor2_0  Y   $select_word \
  spare_c27_nand2_0 A   $select_address \
  spare_c27_nand2_0 B   $select_word \
  spare_c27_nand2_0 Y   $select_n \
  spare_c18_nand2_0 A   $read_value_n \
  spare_c18_nand2_0 B   $select_n \
  spare_c18_nand2_0 Y   $read_value \
  _119317_          A1  $read_value \
  spare_c18_buf_0   A   $copy_off_n \
  spare_c18_buf_0   Y   $copy_off_far \
  spare_c31_nand2_0 A   $allocate_read \
  spare_c31_nand2_0 B   $copy_off_far \
  spare_c31_nand2_0 Y   $copy_blocked]

# The INV that drove the blocked term keeps its input and drives nothing.
set freed [list remap11057 Y {}]

# ------------------------------------------------------------------------------
# Rewire
# ------------------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set touched {}
# Spares and their tie nets are dont_touch, which bars rewiring; the used
# spares are dont_touch again afterwards.
foreach {name pin net} [concat $connections $freed] {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  if {$net ne ""} {
    $iterm connect $net
    lappend touched $net
  }
}

foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set names {}
foreach net [lsort -unique $touched] {
  lappend names [$net getName]
}
utl::info FLW 973 "eco: [llength $names] nets rewired: [join [lsort $names] {, }]"

global_route -end_incremental

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
detailed_route -output_drc $::env(CAB_DRC_REPORT) -verbose 1
check_antennas

set spares {}
foreach {name pin net} $connections {
  if {[string match spare_* $name]} {
    lappend spares $name
    [$block findInst $name] setDoNotTouch 1
  }
}
set list [open $::env(CAB_ECO_LIST) w]
puts $list [join [lsort -unique $spares] \n]
close $list
set list [open $::env(CAB_ECO_NETS) w]
puts $list [join [lsort $names] \n]
close $list

write_db $::env(CAB_DB_OUT)
