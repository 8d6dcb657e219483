# ==============================================================================
# synth.tcl : synthesis of ishigaki_cab to ASAP7 cells
# ==============================================================================
# gatesyn tools/synth.tcl RESULTS REPORTS, from the repository root. The RTL,
# libraries and cell choices come from the environment that tools.mk sets.

lassign $argv results reports
file mkdir $results $reports

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
set_thread_count $::env(NUM_CORES)

# The slow corner sets the cells. The flow's list ends with the macro's
# Liberty, and the first file gives the units (ps and fF). Scan flops come in
# only after the floorplan.
read_liberty -dont_use [concat $::env(DONT_USE_CELLS) SDF*] {*}$::env(SLOW_LIB_FILES)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
# Registers keep their names and polarity, so that equivalence and the RTL
# check can pair them, and none is joined with an equal one.
set_design_rules -same_polarity -keep_tap_names
set_register_policy keep
set_keep_registers

# Each synchronous reset gets its own gate so that the four-state simulation
# of the netlist clears every register.
set_reset_gates -where_needed

# The tracker keeps 128 line addresses in flip-flops (5,888 bits), above the
# default guard against memories built from registers.
set_memory_limit 65536

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# A top that sets its own entry count gets no ENTRIES parameter.
set parameters {}
if {$::env(CAB_ENTRIES) ne ""} {
  lappend parameters -parameter ENTRIES=$::env(CAB_ENTRIES)
}
read_rtl -top $::env(DESIGN_NAME) -include rtl {*}$parameters {*}$::env(VERILOG_FILES)
link_design $::env(DESIGN_NAME)

read_sdc -read_dir constraints -read_dir /opt/signoff $::env(SDC_FILE)

# Case analysis here cuts paths at test_mode alone and does not pass through
# the test clock mux, so clk would reach the APB registers too. The two clocks
# are kept apart for synthesis only; the crossings are bounded in layout.
set_clock_groups -asynchronous -group [get_clocks clk] -group [get_clocks pclk]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synthesize -effort medium

write_netlist $results/1_2_yosys.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_results
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_stat.txt
report_checks -path_count 20 > $reports/synth_checks.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
