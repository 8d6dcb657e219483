#!/usr/bin/env bash
# ==============================================================================
# signoff.sh : the whole sign-off of one block, outside CI
# ==============================================================================
# Rebuilds the layout of ishigaki_cab, or of ishigaki_cab_e112 with
# BLOCK=ishigaki_cab_e112, from the RTL to GDS (each stage runs again where
# its inputs' content changed; from a clean checkout, all of them). Then it
# writes the hand-off views, runs the sign-off command on the whole design in
# every mode and corner, and runs the project's own checks.
# With RECORD=1 the sign-off run writes its figures to runs/signoff.csv, and with
# RELEASE=1 it applies the release bars, under which no item may stay open and
# the figures must lie within 2% of that record. The command writes the record
# only in a run of its own, so the two are not given together.
set -uo pipefail
cd "$(dirname "$0")/.."

block=${BLOCK:-ishigaki_cab}
config=signoff/$block.toml
jobs=${SIGNOFF_JOBS:-4}
run_options=()
[ "${RECORD:-0}" = 1 ] && run_options=(--record)
[ "${RELEASE:-0}" = 1 ] && run_options+=(--release)
if [ "${#run_options[@]}" -gt 1 ]; then
  echo "signoff: RECORD=1 and RELEASE=1 go in runs of their own"
  exit 1
fi
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "==== signoff: $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "==== signoff: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "==== signoff: $name FAILED in $((SECONDS - start)) s"
  fi
}

# Memory in use on the machine, sampled each minute while the command runs
memory_log=build/signoff/$block.memory.csv
command_run() {
  mkdir -p build/signoff
  echo "seconds,used_mb" > "$memory_log"
  local start=$SECONDS
  (
    while sleep 60; do
      used=$(awk '/^MemTotal/ {total = $2} /^MemAvailable/ {free = $2} END {printf "%d", (total - free) / 1024}' /proc/meminfo)
      echo "$((SECONDS - start)),$used" >> "$memory_log"
    done
  ) &
  local sampler=$!
  signoff run "$config" -j "$jobs" --out build/signoff/$block "${run_options[@]}"
  local status=$?
  kill "$sampler" 2>/dev/null
  wait "$sampler" 2>/dev/null
  awk -F, -v jobs="$jobs" 'NR > 1 && $2 > peak {peak = $2; at = $1}
    END {printf "signoff: %d jobs, peak memory in use %.1f GB at %d s of %d samples\n", jobs, peak / 1024, at, NR - 1}' "$memory_log"
  return $status
}

if [ "$block" = ishigaki_cab_e112 ]; then
  step layout make e112_gds
  step views make e112_views
  # The whole run of the derivative takes about three and a half hours at
  # eight jobs and up to 33 GB.
  step command command_run
  step floorplan make e112_targets
  step route make e112_check_route
  step pins make e112_check_pins
  step scan make e112_scan_sim
  step xcheck make e112_xcheck
  step equiv make e112_equiv
else
  step layout make gds
  step views make views
  # The whole run takes about 36 GB at four jobs; it runs alone.
  step command command_run
  step floorplan make targets
  step route make check_route
  step pins make check_pins
  step scan make scan_sim
  step xcheck make xcheck
  step clock_gate make clock_gate_check
  step copy_off make copy_off_check
  step equiv make equiv
fi

echo
echo "signoff: failed steps: ${failures[*]:-none}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
