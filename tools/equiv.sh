#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: equiv.sh NETLIST.v|LAYOUT.odb STAGES_DIR WORK_DIR" >&2
    echo "  with SRAM_LIB, and optionally RTL_ROOT, COLUMNS, THREADS and BUDGET_S, in the environment" >&2
    exit 1
fi

fail() {
    echo "EQUIVALENCE FAIL: $*"
    exit 1
}
trap 'fail "the script stopped at line $LINENO"' ERR

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_root=$(realpath "${RTL_ROOT:-$root}")
threads=${THREADS:-4}
budget=${BUDGET_S:-900}
kit_lib=${PDK_ROOT:?PDK_ROOT must name the PDK folder}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# inputs
[ -f "$1" ] || fail "no netlist or layout at $1"
[ -f "$2/ladder.txt" ] || fail "no synthesis stages in $2"
[ -n "${SRAM_LIB:-}" ] && [ -f "$SRAM_LIB" ] || fail "SRAM_LIB must name the run-time SRAM Liberty"
[ -f "$kit_lib" ] || fail "no cell library at $kit_lib"
[ -f "$rtl_root/design.json" ] || fail "no design.json in $rtl_root"
command -v gatesyn > /dev/null || fail "gatesyn is not on PATH"
command -v eqcheck > /dev/null || fail "eqcheck is not on PATH"

sram_lib=$(realpath "$SRAM_LIB")
stages=$(realpath "$2")
columns=${COLUMNS:-$(sed -n 's/^ *parameter *COLUMNS *= *\([0-9][0-9]*\).*/\1/p' "$rtl_root/rtl/kedge_pte.v" | head -n 1)}
[ -n "$columns" ] || fail "COLUMNS is neither given nor found in rtl/kedge_pte.v"

# eqcheck refuses paths through symbolic links and inputs in its own folder, so the work
# folder is resolved and the inputs go one level below it
mkdir -p "$3"
work=$(realpath "$3")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/run.log"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# netlist of a layout database, without the tap, fill and decap cells
netlist=$(realpath "$1")
case $netlist in
*.odb)
    command -v laypnr > /dev/null || fail "laypnr is not on PATH"
    cat > "$work/write_netlist.tcl" <<TCL
read_db $netlist
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} $work/layout.v
TCL
    laypnr -exit -threads "$threads" "$work/write_netlist.tcl" > "$work/layout.log" 2>&1 \
        || fail "the netlist could not be written from $1 (see $work/layout.log)"
    netlist=$work/layout.v
    ;;
esac

# reference from the RTL
files=$(cd "$rtl_root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
(cd "$rtl_root" && gatesyn ref --top kedge_pte -G COLUMNS="$columns" \
    --lib "$kit_lib" --lib "$sram_lib" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $files) > "$work/ref.log" 2>&1 \
    || fail "the reference could not be written (see $work/ref.log)"

# reads past the end of an array leave x in the reference, which the netlist may fill with any value
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
    echo "x in the reference, taken as don't care:"
    grep -E '^(x|undriven|full_case|parallel_case) |can pass the end' "$work/in/findings.txt" | sed 's/^/  /'
fi

# candidate without its scan outputs
python3 - "$netlist" "$work/in/net.v" <<'PYTHON' || fail "the candidate could not be prepared from $netlist"
import re
import sys

text = open(sys.argv[1]).read()
module = re.search(r'module\s+kedge_pte\s*\((.*?)\);', text, re.S)
if module is None:
    sys.exit('no module kedge_pte in the candidate')
ports = [p.strip() for p in module.group(1).split(',') if p.strip() != 'scan_out']
text = text[:module.start(1)] + ', '.join(ports) + text[module.end(1):]
text, count = re.subn(r'\boutput\s+(\[7:0\]\s+)scan_out\s*;', r'wire \1scan_out;', text)
if count != 1:
    sys.exit('scan_out declaration not found once in the candidate')
open(sys.argv[2], 'w').write(text)
PYTHON

# synthesis and layout keep every register under its source name, so the search for a register
# matching is held to moved ones, which lets a wrong netlist fail within minutes, not at the budget
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'kedge_pte'
verilog_design2_top: 'kedge_pte'
liberty_files: ['$kit_lib', '$sram_lib']
mode: replace
search: moved
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
reset: {rst_n: 0, hresetn: 0}
reset_cycles: 4
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

# the outer limit catches a run that overstays its own budget
cd "$work"
start=$(date +%s)
status=0
timeout --kill-after=60 $((budget + 300)) eqcheck --config job.yaml > run.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -m 1 'Verdict:' run.log | sed 's/^.*\] //' || true

# differing points and suspect cells, for a run that did not pass
if [ "$status" -ne 0 ] && [ -f report.json ]; then
    python3 - <<'PYTHON' || true
import json

diagnosis = json.load(open('report.json')).get('diagnosis') or {}
failing = diagnosis.get('failing') or []
suspects = [entry['cell'] for entry in diagnosis.get('suspects') or [] if entry.get('proved')]
if failing:
    print('points that differ: %d, first %s' % (diagnosis.get('failing_found', len(failing)), failing[0]['candidate']))
if suspects:
    print('suspect cells: ' + ', '.join(suspects[:8]))
PYTHON
fi

case $status in
0) ;;
1) fail "the netlist differs from the RTL, after $seconds s" ;;
2) fail "no proof, after $seconds s of a budget of $budget s" ;;
3) fail "the netlist was refused (see $work/run.log)" ;;
4) fail "the job, a library or the reference was refused (see $work/run.log)" ;;
124 | 137) fail "eqcheck was stopped after $seconds s, past its budget" ;;
*) fail "eqcheck could not run (exit $status, see $work/run.log)" ;;
esac

end=$(python3 -c 'import json; print(json.load(open("report.json")).get("end", ""))' 2>/dev/null || true)
[ "$end" = pass ] || fail "eqcheck exited 0 but its report does not record a pass"

echo "EQUIVALENCE PASS in $seconds s"
