#!/usr/bin/env bash
# ==============================================================================
# scan_sim.sh : scan shift simulation of the placed netlist
# ==============================================================================
# Run by make scan_sim, which sets the CAB_ variables.
set -euo pipefail
cd "$(dirname "$0")/.."

work=$CAB_WORK
rm -rf "$work"
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
if [ -n "${CAB_NETLIST:-}" ]; then
  netlist=$CAB_NETLIST
else
  if [ ! -f "$CAB_DB" ]; then
    echo "scan_sim: FAIL: no database $CAB_DB"
    exit 1
  fi
  netlist=$work/placed.v
  CAB_NETLIST=$netlist timeout 120 $CAB_LAYOUT scripts/write_netlist.tcl > "$work/netlist.log" 2>&1 || {
    tail -20 "$work/netlist.log"
    echo "scan_sim: FAIL: netlist not written"
    exit 1
  }
fi
if [ ! -s "$netlist" ]; then
  echo "scan_sim: FAIL: no netlist $netlist"
  exit 1
fi
echo "scan_sim: netlist $netlist"

# ------------------------------------------------------------------------------
# Chains traced in the netlist
# ------------------------------------------------------------------------------
timeout 120 tclsh scripts/scan_chains.tcl "$netlist" "$CAB_RECORD" "$CAB_CHAINS" "$CAB_SPREAD" \
  "$work/chains.plusargs" || {
  echo "scan_sim: FAIL: chains do not trace"
  exit 1
}

# ------------------------------------------------------------------------------
# Shift simulation
# ------------------------------------------------------------------------------
# The kit has behavioural models of its RVT cells only. LVT and SLVT cells
# have the same function, so the simulated copy names the RVT cell.
sed -E 's/^( [A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$netlist" > "$work/simulated.v"

status=0
timeout 240 $CAB_SIMULATE_GATES "$work/simulated.v" model/fakeregfile_128x64.sv tests/scan/scan_shift_tb.sv \
  $(cat "$work/chains.plusargs") > "$work/simulation.log" 2>&1 || status=$?
grep '^SCAN' "$work/simulation.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^SCAN PASS$' "$work/simulation.log"; then
  grep -v "^SCAN" "$work/simulation.log" | tail -5
  echo "scan_sim: FAIL: shift simulation (exit $status, log $work/simulation.log)"
  exit 1
fi
echo "scan_sim: PASS"
