#!/usr/bin/env bash
# every step runs even after an earlier one fails; the summary line counts them
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build/svu}
out=$build/signoff-steps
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

# layout from the sources to GDS, and its picture
step layout make gds image-route image-units rc-timing BUILD="$build"

# global routing without overflow, which the layout step does not wait for
step grt-overflow make check-grt-overflow BUILD="$build"

# the sign-off command, every check; SIGNOFF OPEN, with every miss listed as pending, exits 0 as well,
# so the verdict line decides
step signoff signoff run signoff/svu.toml -D build="$build" --out build/signoff/svu ${SIGNOFF_ARGS:-}
grep -h "^SIGNOFF" "$out/signoff.log" | tail -n 1

# the project's own checks on the final layout and netlist
step floorplan make check-floorplan-final BUILD="$build"
step vt-share make check-vt-share-final BUILD="$build"
step scan-shift make scan-netlist scan-shift SCAN_PLACED_DB="$build/orfs/results/asap7/svu/base/6_final.odb" \
    SCAN_DIR=build/sim/scan_routed
step four-state-start make xstart
step clock-report make clock-report BUILD="$build"

# stand-ins for the checks behind sign-off's timing audit: the early sign-off on the final layout (sdc,
# constrained, exceptions, in both modes, with the chains stitched), and the project's own clock check
step early-final make early-final BUILD="$build"
step clocks make check-clocks BUILD="$build"
step clocks-check-fails make test-check-clocks BUILD="$build"
step cell-makeup make cell-makeup BUILD="$build"

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed"
grep -q "^SIGNOFF PASS" "$out/signoff.log" || echo "signoff: the design is not signed off"
[ "$failed" -eq 0 ] && grep -q "^SIGNOFF PASS" "$out/signoff.log"
