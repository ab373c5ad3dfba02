#!/usr/bin/env bash
# Proves a patched copy of the RTL equal to the frozen RTL, register by register: both are read by
# synthesis and written as generic gates before any optimization, and eqcheck compares them in its
# strict mode, in which every register pairs with the register of the same name.
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: equiv_rtl.sh FROZEN_DESIGN.json PATCHED_DESIGN.json WORK_DIR" >&2
    echo "  from the project's root, with SRAM_LIB, and optionally COLUMNS, THREADS and BUDGET_S, in the environment" >&2
    exit 1
fi

fail() {
    echo "RTL EQUIVALENCE FAIL: $*"
    exit 1
}
trap 'fail "the script stopped at line $LINENO"' ERR

threads=${THREADS:-4}
budget=${BUDGET_S:-600}
kit_lib=${PDK_ROOT:?PDK_ROOT must name the PDK folder}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

[ -f "$1" ] || fail "no design file at $1"
[ -f "$2" ] || fail "no design file at $2"
[ -n "${SRAM_LIB:-}" ] && [ -f "$SRAM_LIB" ] || fail "SRAM_LIB must name the run-time SRAM Liberty"
[ -f "$kit_lib" ] || fail "no cell library at $kit_lib"
command -v gatesyn > /dev/null || fail "gatesyn is not on PATH"
command -v eqcheck > /dev/null || fail "eqcheck is not on PATH"

columns=${COLUMNS:-$(sed -n 's/^ *parameter *COLUMNS *= *\([0-9][0-9]*\).*/\1/p' rtl/kedge_pte.v | head -n 1)}
[ -n "$columns" ] || fail "COLUMNS is neither given nor found in rtl/kedge_pte.v"

# eqcheck refuses paths through symbolic links and inputs in its own folder
mkdir -p "$3"
work=$(realpath "$3")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/run.log"
mkdir -p "$work/in"
sram_lib=$(realpath "$SRAM_LIB")

# each design as generic gates, read and flattened but not yet optimized
for side in frozen patched; do
    design=$1
    [ $side = patched ] && design=$2
    files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
        || fail "the file list of $design could not be read"
    for file in $files; do
        [ -f "$file" ] || fail "$design names $file, which does not exist"
    done
    gatesyn -e "read_liberty $kit_lib $sram_lib" \
        "read_rtl -top kedge_pte -parameter COLUMNS=$columns $files" \
        "set_register_policy keep" "set_keep_registers" \
        "synthesize -effort low -dump blast=$work/in/$side.gates.v -stop_after blast" \
        > "$work/$side.log" 2>&1 || fail "the $side design could not be read (see $work/$side.log)"
    [ -s "$work/in/$side.gates.v" ] || fail "no gates were written for the $side design"
done

# the SRAM boxes, from the reference of the frozen design
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$1")
gatesyn ref --top kedge_pte -G COLUMNS="$columns" --lib "$kit_lib" --lib "$sram_lib" \
    -o "$work/in/frozen.v" $files > "$work/ref.log" 2>&1 || fail "the boxes could not be written (see $work/ref.log)"
[ -f "$work/in/frozen.v.boxes" ] || fail "no box file was written"

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/frozen.gates.v', 'in/frozen.v.boxes']
  - ['in/patched.gates.v', 'in/frozen.v.boxes']
verilog_design1_top: 'kedge_pte'
verilog_design2_top: 'kedge_pte'
liberty_files: ['$kit_lib', '$sram_lib']
mode: strict
golden_x: free
coarse_cells: true
fine_cells: both
clock: ['clk', 'hclk']
control_rule: off
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
start=$(date +%s)
status=0
timeout --kill-after=60 $((budget + 120)) eqcheck --config job.yaml > run.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -m 1 'Verdict:' run.log | sed 's/^.*\] //' || true

if [ "$status" -ne 0 ] && [ -f report.json ]; then
    python3 - <<'PYTHON' || true
import json

diagnosis = json.load(open('report.json')).get('diagnosis') or {}
failing = diagnosis.get('failing') or []
if failing:
    print('points that differ: %d, first %s' % (diagnosis.get('failing_found', len(failing)), failing[0]['candidate']))
PYTHON
fi

case $status in
0) ;;
1) fail "the patched RTL differs from the frozen RTL, after $seconds s" ;;
2) fail "no proof, after $seconds s of a budget of $budget s" ;;
3) fail "the patched design was refused (see $work/run.log)" ;;
4) fail "the job, a library or the frozen design was refused (see $work/run.log)" ;;
124 | 137) fail "eqcheck was stopped after $seconds s, past its budget" ;;
*) fail "eqcheck could not run (exit $status, see $work/run.log)" ;;
esac

# a pass must be strict, register by register, and have compared registers and outputs
python3 - <<'PYTHON' || fail "the report does not record a strict pass over registers and outputs"
import json
import sys

report = json.load(open('report.json'))
if report.get('end') != 'pass' or report['mode'].get('strictness') != 'strict':
    sys.exit(1)
stores = report['counted']['stores']
outputs = report['counted']['outputs_compared']
points = report['designs'][0]['compare_points']['collected']
if stores[0] != stores[1] or stores[0] == 0 or outputs == 0:
    sys.exit(1)
print('registers paired: %d, outputs: %d, compare points: %d' % (stores[0], outputs, points))
PYTHON

echo "RTL EQUIVALENCE PASS in $seconds s"
