#!/usr/bin/env bash
# runs every check of a landing and ends with a count of passed and failed steps
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/      /'
    fi
}

# a sign-off run passes here when its verdict names no failure outside signoff/pending
signoff_step() {
    local out=$1
    shift
    signoff run signoff/kedge_pte.toml -j 8 --out "$out" "$@"
    local status=$?
    tail -n 1 "$out/report.json" > /dev/null 2>&1 || { echo "no report in $out"; return 1; }
    return $status
}

step unit-transform python3 tests/unit/transform/run.py
step unit-projection bash tests/unit/projection/run.sh
step unit-jacobian python3 tests/unit/jacobian/run_tests.py
step unit-sequencer bash tests/unit/sequencer/run.sh
step unit-host bash tests/unit/host/run.sh
step function signoff_step build/signoff/ci_function --only lock,design,bench,mutants,coverage
step stepping-b-configuration signoff validate signoff/kedge_pte_b.toml
step stepping-c-configuration signoff validate signoff/kedge_pte_c.toml
step stepping-c1-configuration signoff validate signoff/kedge_pte_c1.toml
step stepping-c1-patches make rtl-c1
step stepping-c1-bench make bench-c1
step stepping-c1-bench-fails-on-late-step make bench-c1-test
step stepping-c1-unit-host env RTL_DIR=build/stepping_c1/rtl STEPPING=c1 bash tests/unit/host/run.sh
step stepping-c2-configuration signoff validate signoff/kedge_pte_c2.toml
step stepping-c2-patches make rtl-c2
step stepping-c2-bench make bench-c2
step stepping-c2-bench-fails-on-broken-held make bench-c2-test
step spares-check-fails-on-bad-input make check-spares-test
step unit-sequencer-fails-on-mutant-110 make unit-sequencer-mutant-110
step unit-proofs make unit-proofs
step unit-proofs-fail-on-visible-changes make unit-proofs-test
step layout make flow-ci
step floorplan-check-fails-on-bad-input make check-floorplan-test
step early signoff_step build/signoff/ci_early --early build/flow/placed.def
step equivalence make equiv
step equivalence-fails-on-wrong-netlist make equiv-test
step stepping-c-rtl-proof make equiv-rtl-c
step stepping-c-rtl-proof-fails-on-wrong-patch make equiv-rtl-c-test
step scan-shift make check-scan
step scan-check-fails-on-bad-input make check-scan-test
step layouts-check-fails-on-bad-input make check-layouts-test
step four-state make check-four-state
step four-state-fails-on-bad-input make check-four-state-test

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
