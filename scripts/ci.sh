#!/usr/bin/env bash
# ==============================================================================
# ci.sh : checks run on every landing
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/ishigaki_cab.toml
placed=build/flow/results/asap7/ishigaki_cab/base/3_place.def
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

# Function checks on the RTL
step function signoff run "$config" --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function
step xcheck make xcheck
step clock_gate make clock_gate_check
step copy_off make copy_off_check

# Release 1.2.1: release 1.2 rebuilt from its commit and checked against
# its final DEF's checksum, then the COPY_OFF ECO on it, to the GDS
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
step gds_layers make gds_layers
step eco_patch make eco_patch_check

echo
echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
