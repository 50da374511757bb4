#!/bin/sh
# Sign-off routing check on each case
# Usage: signoff_cases.sh FIRST_NUMBER CASE..., from the root of the checkout; each case
# is build/case/CASE.odb and gets its own folder, since a run empties its folder.

number=$1
shift
for case in "$@"; do
    out=/var/cache/sdm_lane/router_case/signoff_routing_$number
    echo "router_case: routing check $number on $case"
    signoff run runs/router_case/sdm_lane_case.toml -D case=$case --only routing --out $out
    echo "router_case: routing check $number on $case ended with status $?"
    number=$((number + 1))
done
