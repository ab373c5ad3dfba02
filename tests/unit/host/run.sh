#!/usr/bin/env bash
# Builds the host unit benches in Verilator and runs each over a few seeds and clock periods.
# RTL_DIR names the RTL (rtl/ by default), and STEPPING=c1 builds for stepping C1's register map:
#   RTL_DIR=build/stepping_c1/rtl STEPPING=c1 tests/unit/host/run.sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
stepping=${STEPPING:-}
build=${BUILD_DIR:-$root/build/host${stepping:+_$stepping}}
jobs=${JOBS:-2}
mkdir -p "$build"

rtl=${RTL_DIR:-rtl}
case "$rtl" in
    /*) ;;
    *) rtl="$root/$rtl" ;;
esac
sram="$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
flags=(--binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j "$jobs")
case "$stepping" in
    "") ;;
    c1) flags+=(+define+STEPPING_C1) ;;
    *) echo "FAIL unknown STEPPING $stepping"; exit 1 ;;
esac
[ -f "$rtl/pte_regs.v" ] || { echo "FAIL no RTL in $rtl"; exit 1; }

passed=0
failed=0

build_bench() {
    local top=$1
    shift
    if ! verilator "${flags[@]}" --top-module "$top" -I"$here" -Mdir "$build/$top" "$@" > "$build/$top.build.log" 2>&1; then
        echo "FAIL build of $top, see $build/$top.build.log"
        failed=$((failed + 1))
        return 1
    fi
}

run_bench() {
    local top=$1
    shift
    local name="$top $*"
    local log="$build/$top.$(echo "$*" | tr ' +=' '_..').log"
    timeout 120 "$build/$top/V$top" "$@" +verilator+seed+${seed:-1} > "$log" 2>&1
    if [ $? -eq 0 ] && grep -q "^PASS $top" "$log" && ! grep -q "^FAIL" "$log"; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name, see $log"
        grep "^FAIL" "$log" | head -5
        failed=$((failed + 1))
    fi
}

if build_bench host_tb "$here/host_tb.sv" "$rtl/pte_sync.v" "$rtl/pte_reset_sync.v" "$rtl/pte_ahb_slave.v" \
        "$rtl/pte_host_cdc.v" "$rtl/pte_regs.v" "$rtl/pte_sram_512x32.v" "$sram"; then
    for seed in 1 2 3 4 5 6; do
        run_bench host_tb +seed=$seed +clk_ps=12000
    done
    for seed in 7 8; do
        run_bench host_tb +seed=$seed +clk_ps=12500
    done
    run_bench host_tb +seed=9 +clk_ps=25000
    run_bench host_tb +seed=10 +clk_ps=36000
    for seed in 11 12; do
        run_bench host_tb +seed=$seed +clk_ps=12222 +hclk_ps=30758
    done
    for seed in 13 14; do
        run_bench host_tb +seed=$seed +clk_ps=12222 +hclk_ps=16000
    done
fi

if build_bench pose_out_tb "$here/pose_out_tb.sv" "$rtl/pte_pose_out.v"; then
    for seed in 1 2 3 4; do
        run_bench pose_out_tb +seed=$seed
    done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
