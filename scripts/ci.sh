#!/usr/bin/env bash
# ==============================================================================
# ci.sh : checks run on every landing
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "==== ci: $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "==== ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "==== ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

# ------------------------------------------------------------------------------
# ishigaki_cab
# ------------------------------------------------------------------------------
config=signoff/ishigaki_cab.toml
placed=build/flow/results/asap7/ishigaki_cab/base/3_place.def

# Function checks on the RTL
step function signoff run "$config" --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function
step xcheck make xcheck
step clock_gate make clock_gate_check
step copy_off make copy_off_check

# The whole flow from the RTL, to the GDS
step layout make gds

# Checks on the layout
if [ -f "$placed" ]; then
  step early signoff run "$config" --early "$placed" -j 8 --out build/signoff/ci_early
  step floorplan make targets
else
  failed=$((failed + 2))
  failures+=("early (no placed DEF)" "floorplan (no placed DEF)")
fi
step route make check_route
step pins make check_pins
step scan make scan_sim
step equiv make equiv

# ------------------------------------------------------------------------------
# ishigaki_cab_e112, the full-rate derivative
# ------------------------------------------------------------------------------
config=signoff/ishigaki_cab_e112.toml
placed=build/e112/results/asap7/ishigaki_cab_e112/base/3_place.def

step e112_function signoff run "$config" --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_e112_function
step e112_xcheck make e112_xcheck

# The whole flow from the RTL, to the GDS
step e112_layout make e112_gds

if [ -f "$placed" ]; then
  step e112_early signoff run "$config" --early "$placed" -j 8 --out build/signoff/ci_e112_early
  step e112_floorplan make e112_targets
else
  failed=$((failed + 2))
  failures+=("e112_early (no placed DEF)" "e112_floorplan (no placed DEF)")
fi
step e112_route make e112_check_route
step e112_pins make e112_check_pins
step e112_scan make e112_scan_sim
step e112_equiv make e112_equiv

echo
echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
