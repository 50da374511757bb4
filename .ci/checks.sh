#!/usr/bin/env bash
# CI checks of the lane
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

# Check the locked limits, the vectors and the units
step lock signoff lock
step cases make cases-check
step phase-sweep make phase-sweep
step unit make unit

# Run the testbench and mutants through sign-off
step bench make bench
step mutants make mutants
step coverage make coverage

# Synthesize and place, then hold the placed block to its targets
step place make place
step early make early
step floorplan make check-floorplan
step floorplan-selftest make check-floorplan-selftest
step scan-shift make scan-shift
step scan-shift-selftest make scan-shift-selftest

echo "failed checks: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
