# ==============================================================================
# common.tcl : clocks, ports and exceptions common to every mode
# ==============================================================================
# The mode's own file sets ::cab_mode (func, bist or shift) before sourcing this.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
if {$::cab_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 833
}
create_clock -name clk -period $core_period [get_ports clk]

# In shift the APB flops run on clk through the test clock mux, so pclk is not
# created and reaches nothing.
if {$::cab_mode ne "shift"} {
  create_clock -name pclk -period 10000 [get_ports pclk]
}

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ------------------------------------------------------------------------------
# Mode pins
# ------------------------------------------------------------------------------
# test_mode selects the test clock mux, test_scan_en the scan muxes and
# test_mbist_en the BIST side of the collars. All three are static within a
# mode, so they are held by case analysis.
switch $::cab_mode {
  func {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports test_scan_en]
    set_case_analysis 0 [get_ports test_mbist_en]
  }
  bist {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports test_scan_en]
    set_case_analysis 1 [get_ports test_mbist_en]
  }
  shift {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports test_scan_en]
    set_case_analysis 0 [get_ports test_mbist_en]
  }
}

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------
# Every input, clocks included, is driven by a BUFx2 as an ordinary neighbour
# in the tile would be, and every output drives 4 fF, about three BUFx2 inputs
# and 10 um of wire. The hand-off timing views are written without the
# driver, since a timing model would count its delay into every arc; their
# session sets ::cab_timing_view.
if {![info exists ::cab_timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file has a typical view only, so it takes twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

proc port_budget {clock budget inputs outputs} {
  set edge [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$edge -max $budget $inputs
    set_input_delay {*}$edge -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$edge -max $budget $outputs
    set_output_delay {*}$edge -min 0 $outputs
  }
}

proc inputs_of {pattern} {
  get_ports -quiet -filter "direction == input" $pattern
}

proc outputs_of {pattern} {
  get_ports -quiet -filter "direction == output" $pattern
}

# In shift every port takes half the 10 ns period, on clk.
proc budget {functional} {
  expr {$::cab_mode eq "shift" ? 5000 : $functional}
}

# AXI4 slave
port_budget clk [budget 375] [inputs_of axi_*] [outputs_of axi_*]

# CXL.cache channels
port_budget clk [budget 540] [concat [inputs_of h2d_*] [inputs_of d2h_*]] \
                             [concat [outputs_of h2d_*] [outputs_of d2h_*]]

# APB, on clk through the test clock mux in shift
set apb_clock [expr {$::cab_mode eq "shift" ? "clk" : "pclk"}]
port_budget $apb_clock 5000 [inputs_of apb_*] [outputs_of apb_*]

# BIST handshake with the tile's test controller
port_budget clk [budget 375] [get_ports test_mbist_start] \
                             [get_ports {test_mbist_done test_mbist_fail}]

# The scan-in arcs of the flops stay live outside shift, so the scan ports
# get the AXI budget there, and the chains begin and end by the west edge.
port_budget clk [budget 375] [get_ports test_scan_in*] [get_ports test_scan_out*]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# rst_n and presetn are asserted without a clock and released through two-flop
# synchronizers. The bound lets assertion reach every synchronizer and every
# port gate within one core cycle, and hold has no meaning for them.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ------------------------------------------------------------------------------
# APB crossing
# ------------------------------------------------------------------------------
# The APB slave hands a request to the register file by a toggle with held
# fields, and the register file answers by a toggle with held read data. Each
# toggle, and each domain's reset state, passes a two-flop synchronizer, and
# the held words are read only after it. The bound keeps every held word
# settled before its toggle can be seen, and hold has no meaning between the
# unrelated clocks. In shift both sides run on clk and are timed as usual.
# The synchronizers are named in full, since u_regs holds one called
# u_apb_reset_sync that a pattern on u_apb would also take.
if {$::cab_mode ne "shift"} {
  set core_sync_inputs [get_cells {*u_regs*u_request_sync*first* *u_regs*u_apb_reset_sync*first*}]
  set apb_held_words   [get_cells {*u_apb*request_write* *u_apb*request_address* *u_apb*request_strobes*}]
  set apb_sync_inputs  [get_cells {*u_apb*u_acknowledge_sync*first* *u_apb*u_core_reset_sync*first*}]
  set core_held_words  [get_cells {*u_regs*response_read_data* *u_regs*response_error*}]

  # Request toggle and APB reset state into the core's synchronizers
  set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to $core_sync_inputs
  set_false_path -hold -from [get_clocks pclk] -to $core_sync_inputs

  # Held request fields, read by the core after its synchronizer
  set_max_delay 833 -ignore_clock_latency -from $apb_held_words -to [get_clocks clk]
  set_false_path -hold -from $apb_held_words -to [get_clocks clk]

  # Acknowledge toggle and core reset state into the APB synchronizers
  set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to $apb_sync_inputs
  set_false_path -hold -from [get_clocks clk] -to $apb_sync_inputs

  # Held read data, read by the APB side after its synchronizer
  set_max_delay 833 -ignore_clock_latency -from $core_held_words -to [get_clocks pclk]
  set_false_path -hold -from $core_held_words -to [get_clocks pclk]
}

# ------------------------------------------------------------------------------
# Scan lockup and APB chain end
# ------------------------------------------------------------------------------
# One chain passes from core flops into the APB flops through a lockup latch
# and ends on an APB flop. Outside shift the link and that chain's scan output
# join unrelated clocks and carry no data, since test_scan_en is low, so both
# are bounded like a crossing. The latch exists only once the chains are
# stitched.
set lockups [get_cells -quiet *scan_lockup*]
if {$::cab_mode ne "shift" && [llength $lockups]} {
  # Scan link from core flops into the APB flops
  set_max_delay 833 -ignore_clock_latency -from $lockups -to [get_clocks pclk]
  set_false_path -hold -from $lockups -to [get_clocks pclk]

  # Last APB flop to its chain's scan output, budgeted on clk
  set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_ports test_scan_out*]
  set_false_path -hold -from [get_clocks pclk] -to [get_ports test_scan_out*]
}
