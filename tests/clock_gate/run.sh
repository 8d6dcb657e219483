#!/usr/bin/env bash
# ==============================================================================
# run.sh : port clock assertions against held gate enables
# ==============================================================================
# Run by the Makefile's clock_gate_check from the repository root, with the
# simulator command in CAB_SIMULATE, the work folder in CAB_WORK, and CAB_RTL
# naming another folder of the same RTL files in place of rtl/.
set -uo pipefail

simulate=${CAB_SIMULATE:?}
work=${CAB_WORK:?}
rtl=${CAB_RTL:-rtl}
instance='ishigaki_cab_tb.dut.u_lanes.gen_lane[0].u_lane.u_rob0_mem'
names=(read_strobe_meets_edge read_edge_only_on_strobe write_strobe_meets_edge write_edge_only_on_strobe)
passed=0
failed=0

# Each fault with the one assertion that it must fire. The case none holds no
# fault, and nothing may fire in it.
cases=(
  "none:"
  "read_low:read_strobe_meets_edge"
  "read_high:read_edge_only_on_strobe"
  "write_low:write_strobe_meets_edge"
  "write_high:write_edge_only_on_strobe"
)

mkdir -p "$work"

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# The RTL and the testbench as design.json lists them, then the fault module as
# a second top.
sources=$(jq -r '.files[], .bench.files[]' design.json | sed "s#^rtl/#$rtl/#" | tr '\n' ' ')
[ -n "$sources" ] || { echo "clock_gate: no sources in design.json"; echo "CLOCK_GATE FAIL"; exit 1; }
for file in $sources; do
  [ -f "$file" ] || { echo "clock_gate: no source $file"; echo "CLOCK_GATE FAIL"; exit 1; }
done

# Source line of each assertion, which a failure report names
declare -A lines
for name in "${names[@]}"; do
  lines[$name]=$(grep -n "^ *$name *: *assert property" "$rtl/cab_sram.sv" | cut -d: -f1)
  if [ -z "${lines[$name]}" ]; then
    echo "clock_gate: assertion $name not found in $rtl/cab_sram.sv"
    echo "CLOCK_GATE FAIL"
    exit 1
  fi
done

miss() {
  echo "clock_gate: $fault: FAIL: $*"
  tail -5 "$log" | sed 's/^/    /'
  failed=$((failed + 1))
}

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------
for entry in "${cases[@]}"; do
  fault=${entry%%:*}
  expected=${entry#*:}
  log=$work/$fault.log
  start=$SECONDS

  timeout 120 $simulate $sources tests/clock_gate/clock_gate_fault.sv \
    +test=workload +period_ns=0.833 +fault="$fault" > "$log" 2>&1
  status=$?
  seconds=$((SECONDS - start))

  if ! grep -q "^clock gate fault $fault ends the run" "$log"; then
    miss "the run did not reach the end of the fault window (exit $status)"
    continue
  fi

  # Every assertion report names its source file and line; the expected
  # assertion's own line is the only one allowed.
  allowed=none
  [ -n "$expected" ] && allowed=cab_sram.sv:${lines[$expected]}
  others=$(grep -i 'assert' "$log" | grep -o '[A-Za-z0-9_]*\.svh*:[0-9]*' | sort -u \
             | grep -vxF "$allowed" | tr '\n' ' ')
  wrong=""
  for name in "${names[@]}"; do
    if [ "$name" != "$expected" ] && grep -q "\\.$name\\b" "$log"; then
      wrong+="$name "
    fi
  done
  fired=0
  elsewhere=0
  if [ -n "$expected" ]; then
    fired=$(grep -cF "$instance.$expected" "$log")
    elsewhere=$(grep "\\.$expected\\b" "$log" | grep -cvF "$instance.$expected")
  fi

  if [ -n "$wrong" ]; then
    miss "other port clock assertions fired: $wrong"
  elif [ -n "$others" ]; then
    miss "assertions at other source lines fired: $others"
  elif [ "$elsewhere" -gt 0 ]; then
    miss "$expected fired $elsewhere times outside $instance"
  elif [ -z "$expected" ] && [ "$status" -ne 0 ]; then
    miss "the run without a fault exited with $status"
  elif [ -n "$expected" ] && [ "$fired" -eq 0 ]; then
    miss "$expected did not fire in $instance (exit $status)"
  elif [ -n "$expected" ] && [ "$status" -eq 0 ]; then
    miss "$expected fired, but the simulator exited with 0"
  elif [ -z "$expected" ]; then
    echo "clock_gate: none: no assertion fired, exit 0 ($seconds s)"
    passed=$((passed + 1))
  else
    first=$(grep -m1 -F "$instance.$expected" "$log" | sed 's/^ *//')
    echo "clock_gate: $fault: $expected fired $fired times, no other assertion, exit $status ($seconds s)"
    echo "    first: $first"
    passed=$((passed + 1))
  fi
done

echo "clock_gate: $passed passed, $failed failed"
if [ "$failed" -eq 0 ]; then
  echo "CLOCK_GATE PASS"
else
  echo "CLOCK_GATE FAIL"
  exit 1
fi
