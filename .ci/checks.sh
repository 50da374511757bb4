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

# Check the model, the units and the testbench in one group
verification() {
    step lock signoff lock
    step cases make cases-check
    step phase-sweep make phase-sweep
    step unit make unit
    step bench make bench
    step mutants make mutants
    step coverage make coverage
}

# Synthesize and place in the other, then hold the placed block to its targets
# The checks after placement read the same database and write apart, so they run side by side.
# Each of them is told not to remake the placed database, so that none races the others
# for the stage stamps.
layout() {
    step place make place
    local after=(early floorplan floorplan-selftest scan-shift scan-shift-selftest sinks slvt own-selftest xprop)
    if ! grep -q '^passed' "$results/place.status"; then
        for name in "${after[@]}"; do
            echo "FAILED 0 (no placed database)" >"$results/$name.status"
            echo "placement failed" >"$results/$name.log"
        done
        return
    fi
    local placed=build/flow/place.odb
    step early make -o "$placed" early &
    step floorplan make -o "$placed" check-floorplan &
    step floorplan-selftest make -o "$placed" check-floorplan-selftest &
    step scan-shift make -o "$placed" scan-shift &
    step scan-shift-selftest make -o "$placed" scan-shift-selftest &
    step sinks make -o "$placed" check-sinks LAYOUT_ODB="$placed" &
    step slvt make -o "$placed" check-slvt LAYOUT_ODB="$placed" &
    step own-selftest make -o "$placed" check-utilization-selftest check-slvt-selftest check-sinks-selftest &
    step xprop make -o "$placed" xprop xprop-selftest &
    wait
}

verification &
layout &
wait

names=(lock cases phase-sweep unit bench mutants coverage place early floorplan floorplan-selftest scan-shift
    scan-shift-selftest sinks slvt own-selftest xprop)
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
