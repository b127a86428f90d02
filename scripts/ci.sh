#!/usr/bin/env bash
# each step runs even after an earlier one fails; the summary line counts them
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    fi
}

# function: lock, design description, testbench, coverage (from RTL freeze on), mutants
step function signoff run signoff/svu.toml --only lock,design,bench,coverage,mutants --out build/signoff/svu.ci

# four-state start, and the same check failing on a divider without its forced gap
step four-state-start make xstart
step four-state-start-fails make test-xstart

# flow through global placement, with its own checks
step flow make ci-flow
step flow-check-fails make test-ci-flow

# equivalence of the placed netlist with the RTL, and the lockup bypass refusing a latch on a data input
step equivalence make equiv
step lockup-bypass-fails make test-bypass-lockups

# constraints and taps on the placed design
step early make early

# scan shift through every chain of the placed netlist, and the same check failing on swapped links
step scan-shift make scan-netlist scan-shift
step scan-shift-fails make test-scan-shift

# floorplan and scan targets
step floorplan make check-floorplan
step floorplan-check-fails make test-check-floorplan
step vt-share make check-vt-share
step vt-share-check-fails make test-check-vt-share

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
