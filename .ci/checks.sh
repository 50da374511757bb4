#!/usr/bin/env bash
# CI checks of the lane
set -u
cd "$(dirname "$0")/.."

results=build/ci
rm -rf "$results"
mkdir -p "$results"

# Run one check into its own log and record the outcome
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name started: $*"
    if "$@" >"$results/$name.log" 2>&1; then
        echo "passed $((SECONDS - start))" >"$results/$name.status"
    else
        echo "FAILED $((SECONDS - start))" >"$results/$name.status"
    fi
    echo "=== $name $(cat "$results/$name.status") s"
}

# Print the logs of a group in order
show() {
    for name in "$@"; do
        echo "=== log of $name"
        cat "$results/$name.log"
    done
}

# Check the model, the units and the testbench of release 1.0's RTL in one group
verification() {
    step lock signoff lock
    step cases make cases-check
    step phase-sweep make phase-sweep
    step unit make unit
    step unit-faults make unit-faults
    step lef-pins-selftest python3 tests/flow/lef_pins_selftest.py views/sdm_lane.lef --work build/ci/lef_pins
    step short-edge-selftest python3 tests/flow/short_edge_selftest.py --work build/ci/short_edge
    step drc-whole-die-selftest python3 tests/flow/drc_whole_die_selftest.py --work build/ci/drc_whole_die
    step bench make bench
    step mutants make mutants
    step coverage make coverage
}

# Check the release that the SoC takes on its own copy of the project, with every
# release patch applied: its unit tests, bench, mutants and coverage, and the
# four-state run on its synthesis
release() {
    step release-src make r14-cases
    local after=(release-unit release-bench release-mutants release-coverage release-xprop)
    if ! grep -q '^passed' "$results/release-src.status"; then
        for name in "${after[@]}"; do
            echo "FAILED 0 (no release copy)" >"$results/$name.status"
            echo "the release copy was not made" >"$results/$name.log"
        done
        return
    fi
    # Run them side by side, since each writes its own folder
    step release-xprop make release-xprop &
    step release-unit make -C build/r14/src unit &
    step release-bench make release-bench &
    step release-mutants make release-mutants &
    step release-coverage make release-coverage &
    wait
}

# Synthesize release 1.0 and place it globally, then hold the placed block to its targets
# CI stops the flow at global placement with the chains stitched there. The checks after it
# read the same database and write apart, so they run side by side. Each of them is told
# not to remake the database, so that none races the others for the stage stamps.
layout() {
    step global-place make global_place
    local after=(early floorplan floorplan-selftest scan-shift scan-shift-selftest scan-capture scan-capture-selftest xprop)
    if ! grep -q '^passed' "$results/global-place.status"; then
        for name in "${after[@]}"; do
            echo "FAILED 0 (no placed database)" >"$results/$name.status"
            echo "global placement failed" >"$results/$name.log"
        done
        return
    fi
    local placed=build/flow/global_place_scan.odb
    step early make -o "$placed" early PLACED_ODB="$placed" &
    step floorplan make -o "$placed" check-floorplan PLACED_ODB="$placed" &
    step floorplan-selftest make -o "$placed" check-floorplan-selftest PLACED_ODB="$placed" &
    step scan-shift make -o "$placed" scan-shift PLACED_ODB="$placed" &
    step scan-shift-selftest make -o "$placed" scan-shift-selftest PLACED_ODB="$placed" &
    step scan-capture make scan-capture SCAN_CAPTURE_ODB="$placed" &
    step scan-capture-selftest make scan-capture-selftest SCAN_CAPTURE_ODB="$placed" &
    step xprop make -o "$placed" xprop xprop-selftest &
    wait
}

# Pin the thread count, so that placement repeats exactly
export NUM_CORES=4

verification &
release &
layout &
wait

names=(lock cases phase-sweep unit unit-faults lef-pins-selftest short-edge-selftest drc-whole-die-selftest bench mutants coverage release-src release-unit release-bench
    release-mutants release-coverage release-xprop global-place early floorplan floorplan-selftest scan-shift
    scan-shift-selftest scan-capture scan-capture-selftest xprop)
show "${names[@]}"

passed=0
failed=0
failures=()
for name in "${names[@]}"; do
    if grep -q '^passed' "$results/$name.status" 2>/dev/null; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done
for name in "${names[@]}"; do
    echo "$name: $(cat "$results/$name.status" 2>/dev/null || echo 'did not run')"
done
echo "failed checks: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
