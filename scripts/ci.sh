#!/usr/bin/env bash
# Two lanes run side by side, the base revision's and the final drop's; in each, every step runs even
# after an earlier one fails, and the summary line counts the steps of both.
set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

step() {
    local lane=$1 name=$2
    shift 2
    local log="$out/$name.log"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "pass $name ($((SECONDS - start)) s)" >>"$out/$lane.results"
    else
        echo "FAIL $name ($((SECONDS - start)) s), log $log" >>"$out/$lane.results"
    fi
}

base_lane() {
    # function: lock, design, testbench, coverage, mutants
    step base function signoff run signoff/svu.toml --only lock,design,bench,coverage,mutants --out build/signoff/svu.ci

    # four-state start, and the same check failing on a divider without its forced gap
    step base four-state-start make xstart
    step base four-state-start-fails make test-xstart

    # flow through global placement, with its own checks
    step base flow make ci-flow
    step base flow-check-fails make test-ci-flow

    # equivalence of the placed netlist with the RTL, and the lockup bypass refusing a latch on a data input
    step base equivalence make equiv
    step base lockup-bypass-fails make test-bypass-lockups

    # constraints and taps on the placed design
    step base early make early

    # scan shift through every chain of the placed netlist, and the same check failing on swapped links
    step base scan-shift make scan-netlist scan-shift
    step base scan-shift-fails make test-scan-shift

    # floorplan and scan targets
    step base floorplan make check-floorplan
    step base floorplan-check-fails make test-check-floorplan
    step base frozen-check-fails make test-check-frozen
    step base vt-share make check-vt-share
    step base vt-share-check-fails make test-check-vt-share
}

drop_lane() {
    # the patched copy, its function checks, every run in the four-state simulator, and a wrong model failing
    step drop fp8-sources make fp8-src
    step drop fp8-function signoff run signoff/svu_fp8.toml --only lock,design,bench,coverage,mutants --out build/signoff/svu_fp8.ci
    step drop fp8-bench make sim-bench-fp8
    step drop fp8-bench-fails make test-sim-bench-fp8
    step drop fp8-four-state-start make fp8-xstart

    # proofs that three surviving mutants change nothing at the pins, each with a case that must fail
    step drop fp8-mutant-proofs make prove-mutants-fp8

    # constraints of the drop on its synthesized netlist
    step drop fp8-synthesis make synth BUILD=build/svu_fp8 RTL_FILE_LIST=build/fp8/src/rtl/files.f SYNTH_THREADS=4
    step drop fp8-early signoff run signoff/svu_fp8.toml --early build/svu_fp8/synth/svu_top.v --out build/signoff/svu_fp8.early
}

base_lane &
base=$!
drop_lane &
drop=$!
wait $base $drop

passed=0
failed=0
for lane in base drop; do
    while read -r verdict name rest; do
        echo "$verdict $name $rest"
        if [ "$verdict" = pass ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            echo "   last lines:"
            tail -n 25 "$out/$name.log" | sed 's/^/   | /'
        fi
    done <"$out/$lane.results"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
