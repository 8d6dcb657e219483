#!/usr/bin/env bash
# =============================================================================
# run_models.sh : build and check the Murphi protocol models
# =============================================================================

set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${1:-$model_dir/../build/model}
time_limit=${MODEL_TIME_LIMIT:-300}
threads=4

# -----------------------------------------------------------------------------
# Tools
# -----------------------------------------------------------------------------
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (the models need the Debian package rumur and a C compiler)"
    exit 1
  fi
done

mkdir -p "$build_dir" || exit 1

# -----------------------------------------------------------------------------
# One model: name and deadlock mode
# -----------------------------------------------------------------------------
# The pipeline model passes through input steps in every cycle, so it never
# stutters. Its own progress assertion stands in for deadlock detection.
check_model() {
  local name=$1
  local deadlock=$2
  local log=$build_dir/$name.log

  if ! rumur --threads "$threads" --deadlock-detection "$deadlock" \
       --output "$build_dir/$name.c" "$model_dir/$name.m" > "$build_dir/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur did not translate the model (see $build_dir/$name.rumur.log)"
    return 1
  fi

  if ! cc -std=c11 -O2 -mcx16 -pthread -o "$build_dir/$name" "$build_dir/$name.c" \
       > "$build_dir/$name.cc.log" 2>&1; then
    echo "FAIL $name: the verifier did not compile (see $build_dir/$name.cc.log)"
    return 1
  fi

  local start=$SECONDS
  timeout "$time_limit" "$build_dir/$name" > "$log" 2>&1
  local status=$?
  local elapsed=$((SECONDS - start))
  local explored
  explored=$(grep -E '^[[:space:]]*[0-9]+ states,' "$log" | tail -n 1 | awk '{print $1}')

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: not finished within $time_limit s"
    return 1
  fi
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "FAIL $name: $(grep -m 1 -A 2 'error trace' "$log" | tail -n 1 | sed 's/^[[:space:]]*//') (trace in $log)"
    return 1
  fi
  echo "PASS $name: $explored states in $elapsed s"
  return 0
}

# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------
failures=0
check_model cab_messages stuck || failures=$((failures + 1))
check_model cab_pipeline off   || failures=$((failures + 1))

if [ "$failures" -ne 0 ]; then
  echo "models: $failures failed"
  exit 1
fi
echo "models: all passed"
