# ==============================================================================
# ishigaki_cab.toml : sign-off configuration of the block
# ==============================================================================

include = "signoff/ishigaki_cab.limits.toml"
design  = "design.json"

# The timing audit traces each of the 2,622 ports on its own, about 40 ports
# a minute at the slow corner, so it needs far longer than the default
# time-outs allow.
patience = 4

# The flow's results folder; -D results=... judges another build.
[vars]
results = "build/flow/results/asap7/ishigaki_cab/base"

[files]
synth = "$results/1_2_yosys.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Ports beyond the specification's budgets
# ------------------------------------------------------------------------------
# The BIST handshake and the scan ports keep the AXI budget in the functional
# modes; in shift every port takes half the 10 ns period.
[[timing.port]]
name      = "test_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port is driven by a BUFx2 and drives 4 fF.
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze (run R07)
# ------------------------------------------------------------------------------
# The scan netlist's cells and the macros at 62% on a 2:1 die, rounded to
# whole rows and sites; the Ishigaki-CAB Floorplan and Power Grid document
# gives the derivation. The die area is the specification's goal, in the
# limits file.
[[goal]]
figure = "die_width_um"
min    = 261.35
max    = 261.37

[[goal]]
figure = "die_height_um"
min    = 130.67
max    = 130.69

[[goal]]
figure = "core_area_um2"
min    = 33312
max    = 33313

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["model/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Power workload
# ------------------------------------------------------------------------------
# The workload run first measures throughput against a host at the 96-cycle
# bound; the activity is taken from its second phase, whose host answers in
# 20 to 92 cycles and so keeps more lines moving.
[power]
from_ns = "power_from_ns"
to_ns   = "power_to_ns"

# Release 1.1 gates each register-file port's clock by its strobe. Its
# targets, on the power window of release 1.0: at most 170 mW (271.9 mW in
# run R08) and a static drop of at most 1.20% on each rail (1.40% and 1.49%
# in run R08), inside the block's 1.5% share of the 3% per rail.
[[goal]]
figure = "power_mw"
max    = 170

[[goal]]
figure = "ir_drop_pct"
max    = 1.20

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { test_scan_en = 0 }
ports  = ["test_scan_in*", "test_scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latch are added after the floorplan and after global placement; the RTL ties the scan outputs low"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]"]
reason = "byte offset within the 64-byte line: every beat is a whole line"

[[allow]]
what   = "unread_input"
names  = ["axi_awlock", "axi_arlock"]
reason = "exclusive accesses are served as normal accesses and answered OKAY, which AXI defines as a failed exclusive"

[[allow]]
what   = "unread_input"
names  = ["axi_awcache", "axi_arcache", "axi_awprot", "axi_arprot", "axi_awqos", "axi_arqos"]
reason = "the bridge has one memory type, one protection level and in-order arbitration"

[[allow]]
what   = "unread_input"
names  = ["axi_wlast"]
reason = "write beats are counted from AWLEN"

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "a transfer starts on PSEL; the access phase is the wait for PREADY"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "apb_pstrb[2]", "apb_pstrb[3]"]
reason = "register bits that the register map does not implement, and the strobes of bytes that no register has"

[[allow]]
what   = "unread_input"
names  = ["apb_pprot"]
reason = "the register file has no protection levels"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the bridge answers only OKAY and SLVERR, whose low bit is 0"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch between the APB flops and the core-clock flops of one scan chain"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "core reset: asserted asynchronously, released by the core reset synchronizer and its retimed copies"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
reason = "APB reset: asserted asynchronously, released by the APB reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_reset.rst_n", "u_core_reset_copy.rst_n"]
reason = "each domain sees the other domain's reset through a two-flop synchronizer, to clear its side of the handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request_toggle", "u_regs.acknowledge_toggle"]
reason = "request and acknowledge toggles of the APB handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_write", "u_apb.request_strobes", "u_apb.request_write_data", "u_apb.request_address"]
reason = "request fields held stable from before the request toggle until its acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.response_error", "u_regs.response_read_data"]
reason = "response fields held stable from before the acknowledge toggle until the next request"

[[crossing]]
scheme = "other"
from   = ["u_apb.*"]
to     = ["test_scan_out*"]
modes  = ["func", "bist"]
reason = "scan output of the chain that ends in APB flops (the stitch picks which one by location); it carries data only in shift, where those flops run on clk"
