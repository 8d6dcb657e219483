#!/usr/bin/env bash
# ==============================================================================
# equiv.sh : routed netlist proved against the RTL
# ==============================================================================
# Run by equiv.mk from the repository root. CAB_WORK must be a real path, and
# the checker's inputs lie in its folder in/.
set -uo pipefail

work=$CAB_WORK
netlist=$CAB_NETLIST
flow_netlist=$CAB_SYNTH_NETLIST
rtl=$CAB_RTL
entries=$CAB_ENTRIES
budget=$CAB_BUDGET
threads=$CAB_THREADS

fail() {
  echo "equiv: $*"
  echo "EQUIV FAIL"
  exit 1
}

mkdir -p "$work"
[ "$(readlink -f "$work")" = "$work" ] || fail "$work passes through a symbolic link"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$CAB_VARS" ] || fail "no flow variables $CAB_VARS; run the flow first"

# Libraries and design name as the flow used them
. "$CAB_VARS"

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# The block's design description gives the order; CAB_RTL may name another
# folder of the same files.
design=${CAB_DESIGN:-design.json}
sources=$(jq -r '.files[]' "$design" | sed "s#^rtl/#$rtl/#" | tr '\n' ' ')
for file in $sources; do
  [ -f "$file" ] || fail "no source $file"
done

rm -rf "$work/in" "$work/synth"
mkdir -p "$work/in" "$work/synth"
start=$SECONDS

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
# Synthesis again with the flow's script, for the stages that pair the
# registers. Without them the search found no relation in 10 minutes.
NUM_CORES=$threads CAB_ENTRIES=$entries VERILOG_FILES="$sources" \
  gatesyn tools/equiv_stages.tcl "$work/synth" "$work/synth" "$work/in/stages" \
  > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; fail "synthesis failed"; }

# A different netlist means that the layout was built from other RTL or
# ENTRIES; the proof then decides, but the stages may not fit.
if ! cmp -s "$work/synth/1_2_yosys.v" "$flow_netlist"; then
  echo "equiv: note: synthesis of $rtl with ENTRIES=$entries differs from $flow_netlist"
fi

# ------------------------------------------------------------------------------
# Reference and netlist
# ------------------------------------------------------------------------------
# The scan outputs are tied low in the RTL and carry the chains in the layout,
# so both sides lose them.
libraries=""
for library in $SLOW_LIB_FILES; do
  libraries+=" --lib $library"
done

parameters=""
[ -n "$entries" ] && parameters="-G ENTRIES=$entries"
gatesyn ref --top "$DESIGN_NAME" $libraries $parameters --threads "$threads" \
  --remove-port test_scan_out --findings "$work/in/reference.findings" \
  -o "$work/in/reference.v" $sources > "$work/reference.log" 2>&1 \
  || { tail -20 "$work/reference.log"; fail "reference failed"; }

# The x and open nets of the RTL, which golden_x below lets take any value
grep -E "^(x|z|undriven|latch|full_case|parallel_case) " "$work/in/reference.findings" \
  | sed 's/^/equiv: reference finding: /'

# The port leaves the module header, and its declaration becomes a wire.
perl -0777 -pe '
  s{^(module\s+\w+\s*\()(.*?)(\);)}{$1 . join(",", grep { !/^\s*test_scan_out\s*$/ } split(/,/, $2)) . $3}sme;
  s{^(\s*)output(\s*\[[^\]]*\])?\s+test_scan_out\s*;}{$1wire$2 test_scan_out;}m;
' "$netlist" > "$work/in/netlist.v"
grep -Eq "^\s*wire(\s*\[[^]]*\])?\s+test_scan_out;" "$work/in/netlist.v" || fail "test_scan_out not found in $netlist"

# A register that an ECO built from a spare flop keeps the spare's name in
# the layout. The proof's copy gives it the synthesized register's name, so
# that the search pairs the two; the proof still decides their function.
for pair in ${CAB_RENAME:-}; do
  from=${pair%%=*}
  to=${pair#*=}
  grep -Eq "^\s*\S+\s+$from\s*\(" "$work/in/netlist.v" || fail "no instance $from in $netlist"
  FROM="$from" TO="$to" perl -pi -e 's{^(\s*\S+\s+)\Q$ENV{FROM}\E(\s*\()}{$1\\$ENV{TO} $2}' "$work/in/netlist.v"
  echo "equiv: $from is paired with $to"
done

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------
# Mode replace: every power-up of the netlist acts as one of the RTL, with no
# reset assumed. Functional mode only, so scan enable and test mode are held
# at 0; the shift path is covered by the scan simulation. test_mbist_en stays
# free, since both sides read it as plain logic, so BIST mode is proved too.
# Two clocks need the control rule off, so glitches on clocks and resets are
# not judged. The output queue reads one of three entries with a two-bit
# pointer, which is x in the RTL at the fourth value, so an x of the RTL may
# take any value.
library_list=$(printf "'%s', " $SLOW_LIB_FILES)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${library_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {test_scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------
# Only exit 0 passes: a difference, an undecided point or the budget fails.
(cd "$work" && timeout $((budget + 120)) eqcheck --config job.yaml > eqcheck.out 2>&1)
status=$?
grep -h "Verdict" "$work/eqcheck.out" | sed 's/^.*\] //'
[ $status -eq 124 ] && echo "equiv: no verdict within $((budget + 120)) s"
echo "equiv: $netlist against $rtl, ENTRIES=$entries, $((SECONDS - start)) s, exit $status"
if [ $status -ne 0 ]; then
  echo "EQUIV FAIL"
  exit 1
fi
echo "EQUIV PASS"
