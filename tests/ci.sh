#!/usr/bin/env bash
# runs every check of a landing and ends with a count of passed and failed steps
#
# The steps run in lanes: a lane runs its steps one after the other, and the lanes of a phase run
# side by side, each in build folders of its own. Phase 1 holds the sign-off command's function
# checks, whose mutant proofs give up after about a minute, beside lanes of few threads, so that
# together they stay within the cores. With fewer than 12 cores every lane runs alone, one after
# the other.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

# a sign-off run passes here when its verdict names no failure outside signoff/pending
signoff_step() {
    local out=$1
    shift
    signoff run signoff/kedge_pte.toml -j 8 --out "$out" "$@"
    local status=$?
    tail -n 1 "$out/report.json" > /dev/null 2>&1 || { echo "no report in $out"; return 1; }
    return $status
}

# step LANE NAME COMMAND...: runs a step and writes its line to the lane's result file
step() {
    local lane=$1 name=$2
    shift 2
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        echo "PASS  $name  ($((SECONDS - start)) s)" >> "build/ci/$lane.result"
    else
        {
            echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
            tail -n 15 "$log" | sed 's/^/      /'
        } >> "build/ci/$lane.result"
    fi
}

lane_units() {
    step units unit-transform python3 tests/unit/transform/run.py
    step units unit-projection bash tests/unit/projection/run.sh
    step units unit-jacobian python3 tests/unit/jacobian/run_tests.py
    step units unit-sequencer bash tests/unit/sequencer/run.sh
    step units unit-host bash tests/unit/host/run.sh
    step units unit-sequencer-fails-on-mutant-110 make unit-sequencer-mutant-110
    step units spares-check-fails-on-bad-input make check-spares-test
    step units frozen-list-check-fails-on-bad-input make check-frozen-test
}

lane_function() {
    step function function signoff_step build/signoff/ci_function --only lock,design,bench,mutants,coverage
}

lane_stepping_c1() {
    step stepping_c1 stepping-b-configuration signoff validate signoff/kedge_pte_b.toml
    step stepping_c1 stepping-c-configuration signoff validate signoff/kedge_pte_c.toml
    step stepping_c1 stepping-c1-configuration signoff validate signoff/kedge_pte_c1.toml
    step stepping_c1 stepping-c1-patches make rtl-c1
    step stepping_c1 stepping-c1-bench make bench-c1
    step stepping_c1 stepping-c1-bench-fails-on-late-step make bench-c1-test
    step stepping_c1 stepping-c1-unit-host env RTL_DIR=build/stepping_c1/rtl STEPPING=c1 bash tests/unit/host/run.sh
}

lane_stepping_c2() {
    step stepping_c2 stepping-c2-configuration signoff validate signoff/kedge_pte_c2.toml
    step stepping_c2 stepping-c2-patches make rtl-c2
    step stepping_c2 stepping-c2-bench make bench-c2
    step stepping_c2 stepping-c2-bench-fails-on-broken-held make bench-c2-test
}

lane_proofs() {
    step proofs unit-proofs make unit-proofs
    step proofs unit-proofs-fail-on-visible-changes make unit-proofs-test
}

lane_layout() {
    step layout layout make flow-ci
    step layout floorplan-check-fails-on-bad-input make check-floorplan-test
    step layout early signoff_step build/signoff/ci_early --early build/flow/placed.def
    step layout equivalence make equiv
    step layout equivalence-fails-on-wrong-netlist make equiv-test
    step layout stepping-c-rtl-proof make equiv-rtl-c
    step layout stepping-c-rtl-proof-fails-on-wrong-patch make equiv-rtl-c-test
    step layout scan-shift make check-scan
    step layout scan-check-fails-on-bad-input make check-scan-test
    step layout layouts-check-fails-on-bad-input make check-layouts-test
    step layout four-state make check-four-state
    step layout four-state-fails-on-bad-input make check-four-state-test
}

# phase LANE...: runs the lanes side by side where the cores allow, else one after the other
cores=$(nproc)
phase() {
    local lane
    if [ "$cores" -ge 12 ]; then
        for lane in "$@"; do
            "lane_$lane" &
        done
        wait
    else
        for lane in "$@"; do
            "lane_$lane"
        done
    fi
}

start=$SECONDS
# threads: function 8, stepping C1's bench 4, units 1
phase function stepping_c1 units
# threads: stepping C2's bench 4, proofs 4, the flow 8 while placing and then 4 or fewer
phase stepping_c2 proofs layout

passed=0
failed=0
failures=""
for lane in units function stepping_c1 stepping_c2 proofs layout; do
    if [ ! -s "build/ci/$lane.result" ]; then
        failed=$((failed + 1))
        failures="$failures lane-$lane"
        echo "FAIL  lane $lane wrote no result"
        continue
    fi
    cat "build/ci/$lane.result"
    passed=$((passed + $(grep -c '^PASS ' "build/ci/$lane.result")))
    count=$(grep -c '^FAIL ' "build/ci/$lane.result")
    if [ "$count" -gt 0 ]; then
        failed=$((failed + count))
        failures="$failures $(grep '^FAIL ' "build/ci/$lane.result" | awk '{print $2}' | tr '\n' ' ')"
    fi
done

# every step must have reported, or a lane stopped short
steps=$(grep -c '^    step ' "$0")
if [ $((passed + failed)) -ne "$steps" ]; then
    echo "FAIL  $((passed + failed)) of $steps steps reported"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed${failures:+ (failed:$failures)}, $((SECONDS - start)) s on $cores cores"
[ "$failed" -eq 0 ]
