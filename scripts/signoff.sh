#!/usr/bin/env bash
# Both revisions from the sources to GDS, the sign-off command on each, and the project's own checks.
# The base revision's layout comes first, because the final drop takes its outline, macros and pins from
# it; after that the two lanes run side by side, with their sign-off runs taking turns. Every step runs
# even after an earlier one fails, and the summary line counts the steps of both lanes.
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build/svu}
drop=${FP8_BUILD:-build/svu_fp8}
out=${SIGNOFF_STEPS:-$build/signoff-steps}
rm -rf "$out"
mkdir -p "$out"

step() {
    local lane=$1 name=$2
    shift 2
    local log="$out/$name.log"
    local start=$SECONDS
    echo "== $lane $name: $*"
    if "$@" >"$log" 2>&1; then
        echo "pass $name ($((SECONDS - start)) s)" >>"$out/$lane.results"
    else
        echo "FAIL $name ($((SECONDS - start)) s), log $log" >>"$out/$lane.results"
    fi
}

# One sign-off run at a time: each takes about 32 GB at its peak, and the machine has 47.
one_at_a_time() {
    flock "$out/signoff.lock" "$@"
}

verdict() {
    grep -h "^SIGNOFF" "$out/$1.log" | tail -n 1
}

# the drop's patched sources and synthesis, beside the base's layout
drop_sources() {
    step drop fp8-sources make fp8-src
    step drop fp8-synthesis make synth BUILD="$drop" RTL_FILE_LIST=build/fp8/src/rtl/files.f SYNTH_THREADS=4
}

base_lane() {
    # global routing without overflow, which the layout step does not wait for
    step base grt-overflow make check-grt-overflow BUILD="$build"

    # the sign-off command, every check; SIGNOFF OPEN, with every miss listed as pending, exits 0 as
    # well, so the verdict line decides
    step base signoff one_at_a_time signoff run signoff/svu.toml -D build="$build" --out build/signoff/svu ${SIGNOFF_ARGS:-}

    # the project's own checks on the final layout and netlist
    step base floorplan make check-floorplan-final BUILD="$build"
    step base vt-share make check-vt-share-final BUILD="$build"
    step base scan-shift make scan-netlist scan-shift SCAN_PLACED_DB="$build/orfs/results/asap7/svu/base/6_final.odb" \
        SCAN_DIR=build/sim/scan_routed
    step base four-state-start make xstart
    step base clock-report make clock-report BUILD="$build"

    # stand-ins for the checks behind sign-off's timing audit: the early sign-off on the final layout
    # (sdc, constrained, exceptions, in both modes, with the chains stitched), and the project's own
    # clock check
    step base early-final make early-final BUILD="$build"
    step base clocks make check-clocks BUILD="$build"
    step base clocks-check-fails make test-check-clocks BUILD="$build"
    step base cell-makeup make cell-makeup BUILD="$build"

    # hand-off views, and the port timing through them against sign-off's
    step base handoff make handoff BUILD="$build"
    step base port-timing make compare-port-timing BUILD="$build"
}

# a flow target on the drop's folder, with the drop's sources and floorplan settings
fp8_make() {
    make "fp8-flow-$1" BUILD="$build" FP8_BUILD="$drop" "${@:2}"
}

drop_lane() {
    # Layout of the patched netlist in the base's outline, with its macros and pins where the base has
    # them. Every later flow target is made through fp8_make, which passes the drop's sources and floorplan
    # settings; made plainly on the drop's folder, a target would rebuild it from the base's RTL.
    step drop fp8-layout make layout-fp8 -o "$build/final.done" BUILD="$build" FP8_BUILD="$drop"
    step drop fp8-frozen make check-frozen-fp8 BUILD="$build" FP8_BUILD="$drop"
    step drop fp8-grt-overflow fp8_make check-grt-overflow

    step drop fp8-signoff one_at_a_time signoff run signoff/svu_fp8.toml -D build="$drop" -D base="$build" \
        --out build/signoff/svu_fp8 ${SIGNOFF_ARGS:-}

    step drop fp8-floorplan fp8_make check-floorplan-final FLOORPLAN_TARGET=
    step drop fp8-vt-share fp8_make check-vt-share-final
    step drop fp8-scan-shift make scan-netlist scan-shift SCAN_PLACED_DB="$drop/orfs/results/asap7/svu/base/6_final.odb" \
        SIM_DIR=build/sim_fp8 SCAN_DIR=build/sim_fp8/scan_routed
    step drop fp8-four-state-start make fp8-xstart
    step drop fp8-clock-report fp8_make clock-report
    step drop fp8-early-final fp8_make early-final SIGNOFF_NAME=svu_fp8
    step drop fp8-clocks fp8_make check-clocks CHECK_SPEF_DIR=build/signoff/svu_fp8/parasitics
    step drop fp8-cell-makeup fp8_make cell-makeup
    step drop fp8-conversion-paths make conversion-paths FP8_BUILD="$drop"
    step drop fp8-handoff fp8_make handoff
    step drop fp8-port-timing make compare-port-timing BUILD="$drop" SIGNOFF_TIMING=build/signoff/svu_fp8/timing/func
}

# SIGNOFF_LEVELS=svu_fp8 runs the drop alone on a base layout that is already built
levels=${SIGNOFF_LEVELS:-svu svu_fp8}
wants() {
    [[ " $levels " == *" $1 "* ]]
}
drop_sources &
sources=$!

# base layout from the sources to GDS, its pictures and its timing on sign-off's extraction
if wants svu; then
    step base layout make gds image-route image-units rc-timing BUILD="$build"
fi
wait $sources

lanes=()
if wants svu; then
    base_lane &
    lanes+=($!)
fi
if wants svu_fp8; then
    drop_lane &
    lanes+=($!)
fi
wait "${lanes[@]}"

passed=0
failed=0
for lane in base drop; do
    [ -f "$out/$lane.results" ] || continue
    while read -r result name rest; do
        echo "$result $name $rest"
        if [ "$result" = pass ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            echo "   last lines:"
            tail -n 25 "$out/$name.log" | sed 's/^/   | /'
        fi
    done <"$out/$lane.results"
done

echo
signed=1
for level in $levels; do
    name=signoff
    [ "$level" = svu_fp8 ] && name=fp8-signoff
    echo "$level: $(verdict $name 2>/dev/null)"
    grep -q "^SIGNOFF PASS" "$out/$name.log" 2>/dev/null || signed=0
done
echo "signoff: $passed passed, $failed failed"
[ $signed -eq 1 ] || echo "signoff: the design is not signed off at every level"
[ "$failed" -eq 0 ] && [ $signed -eq 1 ]
