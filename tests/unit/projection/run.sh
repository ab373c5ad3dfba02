#!/usr/bin/env bash
# usage: run.sh [SEED]
# FOUR_STATE_SIM, when set, names a command that takes a file list, a top
# and a seed, runs in the vector folder and prints the bench's lines.
set -u

seed=${1:-1}
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/projection
build=${BUILD_DIR:-$root/build/proj/unit}
threads=${THREADS:-2}

mkdir -p "$build"
python3 "$here/gen_vectors.py" "$build" "$seed" || exit 1

project_files=(
    "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    "$root/rtl/pte_sram_512x32.v"
    "$root/rtl/pte_recip.v"
    "$root/rtl/pte_project.v"
    "$here/project_tb.v"
)
gather_files=(
    "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    "$root/rtl/pte_sram_512x32.v"
    "$root/rtl/pte_gather.v"
    "$here/bank_path_model.v"
    "$here/gather_tb.v"
)

passed=0
failed=0

if python3 "$here/accuracy.py" > "$build/accuracy.log" 2>&1 && grep -qx "PASS accuracy" "$build/accuracy.log"; then
    echo "ok   accuracy"
    passed=$((passed + 1))
else
    echo "FAIL accuracy (see $build/accuracy.log)"
    failed=$((failed + 1))
fi

check() {
    local name=$1 log=$2
    if grep -qx "PASS $3" "$log" && ! grep -q "FAIL" "$log"; then
        echo "ok   $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (see $log)"
        failed=$((failed + 1))
    fi
}

run_verilator() {
    local top=$1
    shift
    local dir=$build/verilator_$top
    rm -rf "$dir"
    if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
        --top-module "$top" -Mdir "$dir" "$@" > "$build/verilator_$top.build.log" 2>&1; then
        (cd "$build" && "$dir/V$top") > "$build/verilator_$top.log" 2>&1
    else
        echo "FAIL build of $top" > "$build/verilator_$top.log"
    fi
    check "verilator $top" "$build/verilator_$top.log" "$top"
}

run_four_state() {
    local top=$1
    shift
    printf '%s\n' "$@" > "$build/four_state_$top.f"
    (cd "$build" && $FOUR_STATE_SIM "four_state_$top.f" "$top" "$seed") \
        > "$build/four_state_$top.log" 2>&1
    check "four-state $top" "$build/four_state_$top.log" "$top"
}

run_verilator project_tb "${project_files[@]}"
run_verilator gather_tb "${gather_files[@]}"
if [ -n "${FOUR_STATE_SIM:-}" ]; then
    run_four_state project_tb "${project_files[@]}"
    run_four_state gather_tb "${gather_files[@]}"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
