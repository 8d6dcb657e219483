# ==============================================================================
# ishigaki_cab.toml : sign-off configuration of the block
# ==============================================================================

include = "signoff/ishigaki_cab.limits.toml"
design  = "design.json"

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
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["model/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { test_scan_en = 0 }
ports  = ["test_scan_in*", "test_scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latch are added after the floorplan and after global placement; the RTL ties the scan outputs low"
