#!/usr/bin/env bash
# runs every check of a landing and ends with a count of passed and failed steps
#
# The steps run in lanes: a lane runs its steps one after the other, and the lanes of a phase run
# side by side, each in build folders of its own. Phase 1 holds the sign-off command's function
# checks, whose mutant proofs give up after about a minute, beside mutant 108's unit proof, the
# longest single step, and the unit tests and short proofs. With fewer than 12 cores every lane
# runs alone, one after the other.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

# a sign-off run passes here when its verdict names no failure outside signoff/pending
signoff_step() {
    local threads=$1 out=$2
    shift 2
    signoff run signoff/kedge_pte.toml -j "$threads" --out "$out" "$@"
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
    step units unit-proofs-short make unit-proofs-short
    step units unit-proofs-fail-on-visible-changes make unit-proofs-test
    step units bench-fails-on-host-crossing-before-mend make bench-host-crossing-test
}

lane_function() {
    step function function signoff_step 8 build/signoff/ci_function --only lock,design,bench,mutants,coverage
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

lane_long_proof() {
    step long_proof unit-proof-mutant-108 make unit-proof-mutant_108
}

# after the flow, its checks run in two lanes side by side
lane_layout() {
    step layout layout make flow-ci
    lane_layout_signoff &
    lane_layout_proofs &
    wait
}

lane_layout_signoff() {
    step layout_signoff early signoff_step 4 build/signoff/ci_early --early build/flow/placed.def
    step layout_signoff floorplan-check-fails-on-bad-input make check-floorplan-test
    step layout_signoff scan-shift make check-scan
    step layout_signoff scan-check-fails-on-bad-input make check-scan-test
    step layout_signoff layouts-check-fails-on-bad-input make check-layouts-test
    step layout_signoff four-state make check-four-state
    step layout_signoff four-state-fails-on-bad-input make check-four-state-test
}

lane_layout_proofs() {
    step layout_proofs equivalence make equiv
    step layout_proofs equivalence-fails-on-wrong-netlist make equiv-test
    step layout_proofs stepping-c-rtl-proof make equiv-rtl-c
    step layout_proofs stepping-c-rtl-proof-fails-on-wrong-patch make equiv-rtl-c-test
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
# threads: function 8, mutant 108's proof 4, the unit tests 1 and then the short proofs and a bench 4
phase function long_proof units
# threads: stepping C1's and C2's benches 4 each, the flow 8 while placing and then 4 and 4
phase stepping_c1 stepping_c2 layout

passed=0
failed=0
failures=""
for lane in units function long_proof stepping_c1 stepping_c2 layout layout_signoff layout_proofs; do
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
