#!/usr/bin/env bash
# Proves one unit of the frozen RTL equal to a copy with a patch applied, from a reset of rst_n and
# with every input free in every cycle after it. Registers are not paired by name, so a change that
# only moves values into cycles in which nothing reads them can still be proved.
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: unit_proof.sh WORK_DIR TOP PATCH [VERILOG ...]" >&2
    echo "  from the project's root, with optionally THREADS and BUDGET_S in the environment;" >&2
    echo "  the extra files are read on both sides, so TOP may be a wrapper that holds an input" >&2
    exit 1
fi

fail() {
    echo "UNIT PROOF FAIL: $*"
    exit 1
}
trap 'fail "the script stopped at line $LINENO"' ERR

top=$2
patch_file=$(realpath "$3")
threads=${THREADS:-4}
budget=${BUDGET_S:-600}
kit_lib=${PDK_ROOT:?PDK_ROOT must name the PDK folder}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

[ -f rtl/kedge_pte.v ] || fail "no RTL in rtl/, the script runs from the project's root"
[ -f "$patch_file" ] || fail "no patch at $3"
[ -f "$kit_lib" ] || fail "no cell library at $kit_lib"
command -v gatesyn > /dev/null || fail "gatesyn is not on PATH"
command -v eqcheck > /dev/null || fail "eqcheck is not on PATH"

# eqcheck refuses paths through symbolic links and inputs in its own folder
mkdir -p "$1"
work=$(realpath "$1")
shift 3
extra=()
for file in "$@"; do
    [ -f "$file" ] || fail "no file at $file"
    extra+=("$(realpath "$file")")
done
rm -rf "$work/rtl" "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/run.log" "$work/difference.vcd"
mkdir -p "$work/in"

# the mutated copy
cp -r rtl "$work/rtl"
patch -p1 --fuzz=0 --no-backup-if-mismatch -d "$work" < "$patch_file" > "$work/patch.log" 2>&1 \
    || fail "the patch does not apply to rtl/ (see $work/patch.log)"

# The mutated unit is written as a word-level reference with nothing optimized, so that the
# mutation stays whole, and the original as generic gates, read and flattened.
original=("$(realpath rtl)"/*.v "${extra[@]}")
mutated=("$work"/rtl/*.v "${extra[@]}")
for side in original mutated; do
    [ $side = original ] && files=("${original[@]}") || files=("${mutated[@]}")
    gatesyn ref --top "$top" --lib "$kit_lib" -o "$work/in/$side.v" "${files[@]}" \
        > "$work/$side.ref.log" 2>&1 || fail "the $side $top could not be read (see $work/$side.ref.log)"
    [ -s "$work/in/$side.v" ] || fail "no reference was written for the $side $top"
done
gatesyn -e "read_liberty $kit_lib" \
    "read_rtl -top $top ${original[*]}" \
    "set_register_policy keep" "set_keep_registers" \
    "synthesize -effort low -dump blast=$work/in/original.gates.v -stop_after blast" \
    > "$work/original.gates.log" 2>&1 || fail "the original $top could not be read (see $work/original.gates.log)"
[ -s "$work/in/original.gates.v" ] || fail "no gates were written for the original $top"

# a patch outside the unit would give an empty pass
if cmp -s <(grep -v '^/\* generated-by' "$work/in/original.v") <(grep -v '^/\* generated-by' "$work/in/mutated.v"); then
    fail "the patch does not change $top"
fi

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/mutated.v', 'in/mutated.v.boxes']
  - ['in/original.gates.v', 'in/mutated.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
coarse_cells: true
fine_cells: both
mode: reset
registers: free
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 1
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
YAML

cd "$work"
start=$(date +%s)
status=0
timeout --kill-after=60 $((budget + 120)) eqcheck --config job.yaml > run.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -m 1 'Verdict:' run.log | sed 's/^\(\[[^]]*\] \)*//' || true

if [ "$status" -eq 1 ]; then
    grep -m 1 'Found difference for PO' run.log | sed 's/^.*PO: \([^ ]*\).*$/first output that differs: \1, trace in difference.vcd/' || true
fi

case $status in
0) ;;
1) fail "the mutated $top differs from the original, after $seconds s" ;;
2) fail "no proof, after $seconds s of a budget of $budget s" ;;
3) fail "the gates of the original $top were refused (see $work/run.log)" ;;
4) fail "the job, a library or the mutated $top was refused (see $work/run.log)" ;;
124 | 137) fail "eqcheck was stopped after $seconds s, past its budget" ;;
*) fail "eqcheck could not run (exit $status, see $work/run.log)" ;;
esac

# a pass must start from the reset and have compared outputs
python3 - <<'PYTHON' || fail "the report does not record a pass from the reset over the outputs"
import json
import sys

report = json.load(open('report.json'))
if report.get('end') != 'pass' or report['mode'].get('strictness') != 'reset':
    sys.exit(1)
outputs = report['counted']['outputs_compared']
stores = report['counted']['stores']
if outputs == 0 or not any('reset' in text for text in report.get('assumes', [])):
    sys.exit(1)
print('outputs: %d, registers: %d and %d' % (outputs, stores[0], stores[1]))
PYTHON

echo "UNIT PROOF PASS $top in $seconds s"
