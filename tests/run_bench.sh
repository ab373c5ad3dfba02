#!/usr/bin/env bash
# Build the top-level bench in Verilator and run every entry of the bench's
# plusargs in design.json (or the file named by DESIGN), or only the tests
# named on the command line.
#
#   tests/run_bench.sh                 all runs
#   tests/run_bench.sh workload streams
#   PERIOD_NS=12.0 tests/run_bench.sh
#   BUILD_DIR=build/mine THREADS=4 tests/run_bench.sh
#   DESIGN=eco/stepping_c1/design.json PERIOD_NS=11.0 tests/run_bench.sh
set -euo pipefail

cd "$(dirname "$0")/.."
build=${BUILD_DIR:-build/tb}
period=${PERIOD_NS:-12.5}
threads=${THREADS:-4}
design=${DESIGN:-design.json}
mkdir -p "$build"

[ -f "$design" ] || { echo "no design file $design"; exit 1; }
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
[ "${#rtl[@]}" -gt 0 ] && [ "${#runs[@]}" -gt 0 ] || { echo "no files or runs in $design"; exit 1; }

verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module kedge_pte_tb \
    -j "$threads" --Mdir "$build/obj" -o kedge_pte_tb \
    "${rtl[@]}" tb/models/*.v tb/kedge_pte_tb.sv > "$build/build.log" 2>&1 \
    || { tail -40 "$build/build.log"; echo "bench build failed"; exit 1; }

# The bench's test sequence becomes one coroutine of about 110,000 lines, the largest file by far,
# which takes ten minutes to compile at -Os and under one at -O0. Only the design's own code
# sets the run time, so that file alone is compiled without optimization.
largest=$(ls -S "$build"/obj/Vkedge_pte_tb___024root__*.cpp | grep -v Slow | head -n 1)
cat > "$build/obj/bench.mk" <<MAKE
include Vkedge_pte_tb.mk
$(basename "$largest" .cpp).o: OPT_FAST = -O0
$(basename "$largest" .cpp).o: VK_PCH_I_FAST = -include Vkedge_pte_tb__pch.h
MAKE
make -C "$build/obj" -f bench.mk -j "$threads" kedge_pte_tb >> "$build/build.log" 2>&1 \
    || { tail -40 "$build/build.log"; echo "bench build failed"; exit 1; }

failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    test=$(echo "$run" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
    if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$test"; then
        continue
    fi
    log="$build/${name//[=,]/_}.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/kedge_pte_tb" $run +period_ns="$period" > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
        result=pass
    else
        result=FAIL
        failed=1
    fi
    printf '%-28s %-5s %6.1f s  %s\n' "$name" "$result" "$seconds" "$log"
    grep -h "^FIGURE" "$log" || true
done
printf 'total %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $failed
