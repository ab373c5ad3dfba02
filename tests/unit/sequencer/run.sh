#!/bin/sh
# Builds and runs the sequencer unit bench in Verilator; exits non-zero on any failure.
# RTL_DIR names the RTL (rtl/ by default), for a patched copy:
#   RTL_DIR=build/unit_mutants/mutant_110/rtl OUT=build/unit_mutants/mutant_110/seq tests/unit/sequencer/run.sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/seq}
seed=${SEED:-1}
rtl=${RTL_DIR:-rtl}
mkdir -p "$out"
cd "$root"
[ -f "$rtl/pte_solve.v" ] || { echo "BENCH FAIL no RTL in $rtl"; exit 1; }
python3 tests/unit/sequencer/gen_vectors.py "$out/vectors.hex" "$seed"
verilator --binary --timing -j 2 -GCOLUMNS=${COLUMNS:-7} -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_seq -Mdir "$out/obj" \
    tests/unit/sequencer/tb_seq.sv "$rtl/pte_lm_seq.v" "$rtl/pte_solve.v" "$rtl/pte_cordic.v" \
    "$rtl/pte_clock_gate.v" tb/models/sky130_fd_sc_hd__sdlclkp_4.v > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; exit 1; }
"$out/obj/Vtb_seq" +vectors="$out/vectors.hex" | tee "$out/run.log"
grep -q '^BENCH PASS$' "$out/run.log" && ! grep -q 'BENCH FAIL' "$out/run.log"
