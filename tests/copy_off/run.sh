#!/usr/bin/env bash
# ==============================================================================
# run.sh : COPY_OFF faults against the bench and the tracker assertion
# ==============================================================================
# Run by the Makefile's copy_off_check from the repository root, with the
# simulator command in CAB_SIMULATE and the work folder in CAB_WORK. Each case
# runs the bench's copy_off run on its own copy of rtl/.
set -uo pipefail

simulate=${CAB_SIMULATE:?}
work=${CAB_WORK:?}
message='merge-buffer copy pushed while COPY_OFF is set'
passed=0
failed=0

# Each case: its name, whether the tracker assertion stays in, and the edit
# of one RTL file. The case none changes nothing and must pass. The case
# assertion must fire the assertion; every other case has the assertion
# taken out, so only a check of the bench can fail it.
cases=(
  "none|keep|"
  "assertion|keep|cab_tracker.sv|s/ && !copy_off;/;/"
  "gating|drop|cab_tracker.sv|s/ && !copy_off;/;/"
  "stuck_high|drop|cab_regs.sv|s/copy_off      <= 1'b0;/copy_off      <= 1'b1;/; s/copy_off      <= access_data\[1\];/copy_off      <= 1'b1;/"
  "reset_lost|drop|cab_regs.sv|/copy_off      <= 1'b0;/d"
  "read_low|drop|cab_regs.sv|s/{30'd0, copy_off, drain_control}/{30'd0, 1'b0, drain_control}/"
  "wrong_bit|drop|cab_regs.sv|s/copy_off      <= access_data\[1\];/copy_off      <= access_data[0];/"
)

mkdir -p "$work"

miss() {
  echo "copy_off: $name: FAIL: $*"
  tail -5 "$log" | sed 's/^/    /'
  failed=$((failed + 1))
}

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------
for entry in "${cases[@]}"; do
  IFS='|' read -r name assertion file edit <<< "$entry"
  rtl=$work/$name/rtl
  log=$work/$name/sim.log
  rm -rf "$work/$name"
  mkdir -p "$rtl"
  cp rtl/*.sv "$rtl/"

  # The edit must change the file, or the case tests nothing.
  if [ -n "$file" ]; then
    sed -i "$edit" "$rtl/$file"
    if cmp -s "rtl/$file" "$rtl/$file"; then
      echo "copy_off: $name: FAIL: the edit left $file unchanged"
      failed=$((failed + 1))
      continue
    fi
  fi
  # The assertion is its message line and the two lines above it.
  if [ "$assertion" = drop ]; then
    line=$(grep -n "$message" "$rtl/cab_tracker.sv" | cut -d: -f1)
    if [ -n "$line" ] && sed -n "$((line - 2))p" "$rtl/cab_tracker.sv" | grep -q 'assert property'; then
      sed -i "$((line - 2)),${line}d" "$rtl/cab_tracker.sv"
    fi
    if grep -q "$message" "$rtl/cab_tracker.sv"; then
      echo "copy_off: $name: FAIL: the COPY_OFF assertion could not be taken out"
      failed=$((failed + 1))
      continue
    fi
  fi

  sources=$(jq -r '.files[], .bench.files[]' design.json | sed "s#^rtl/#$rtl/#" | tr '\n' ' ')
  start=$SECONDS
  timeout 240 $simulate $sources +test=copy_off +period_ns=0.833 > "$log" 2>&1
  status=$?
  seconds=$((SECONDS - start))

  fired=$(grep -c "$message" "$log")
  bench=$(grep -m1 '^ERROR at cycle' "$log" | sed 's/^ *//')
  if [ "$status" -eq 124 ]; then
    miss "the simulator timed out"
  elif [ "$name" = none ]; then
    if [ "$status" -eq 0 ] && [ "$fired" -eq 0 ] && [ "$(tail -1 "$log")" = "BENCH PASS" ]; then
      echo "copy_off: none: BENCH PASS, exit 0 ($seconds s)"
      passed=$((passed + 1))
    else
      miss "the unmodified RTL did not pass (exit $status, assertion $fired times)"
    fi
  elif [ "$name" = assertion ]; then
    if [ "$fired" -gt 0 ] && [ "$status" -ne 0 ]; then
      echo "copy_off: assertion: fired $fired times, exit $status ($seconds s)"
      echo "    first: $(grep -m1 "$message" "$log" | sed 's/^ *//')"
      passed=$((passed + 1))
    else
      miss "the COPY_OFF assertion did not fire (exit $status)"
    fi
  elif grep -q '^BENCH FAIL' "$log" && [ -n "$bench" ]; then
    echo "copy_off: $name: BENCH FAIL, exit $status ($seconds s)"
    echo "    first: $bench"
    passed=$((passed + 1))
  else
    miss "no check of the bench failed (exit $status)"
  fi
done

echo "copy_off: $passed passed, $failed failed"
if [ "$failed" -eq 0 ]; then
  echo "COPY_OFF PASS"
else
  echo "COPY_OFF FAIL"
  exit 1
fi
