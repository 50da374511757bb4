#!/usr/bin/env bash
# Stage rebuild on input content

set -u -o pipefail
source_tree=$(realpath "${1:-$(dirname "$0")/../..}")
work=$(mktemp -d "${TMPDIR:-/tmp}/stage_rebuild.XXXXXX")
trap 'rm -rf "$work"' EXIT

# Keep the caller's make settings out of the copy's makes
unset MAKEFLAGS MFLAGS MAKELEVEL DESIGN FLOW_DIR FLOW_BUILD FLOW_HOME SDC_FUNC SDC_SHIFT SDC_VIEWS \
    FINISH_FROM VIEWS_PARASITICS

# Put failing stand-ins first on the path, so that a stage which make really starts
# fails at once instead of running a tool
mkdir -p "$work/bin"
for tool in yosys openroad signoff; do
    printf '#!/bin/sh\necho "stage_rebuild: %s must not run" >&2\nexit 1\n' "$tool" > "$work/bin/$tool"
    chmod +x "$work/bin/$tool"
done
export PATH="$work/bin:$PATH"

# Copy the tracked files of the work tree
echo "stage_rebuild: copying the tracked files of $source_tree"
copy=$work/repo
mkdir -p "$copy"
files=$work/files
if ! (cd "$source_tree" && git ls-files -z > "$files" && tar --null -T "$files" -cf -) | tar -xf - -C "$copy"; then
    echo "stage_rebuild: FAIL, cannot copy $source_tree"
    exit 1
fi
cd "$copy"

stage_order=(synth floorplan global_place place cts global_route route route_eco final views)
goals=(final global_place views-physical views-spef views-lib build/flow/views/sdm_lane.gds)
checks=0
failures=0

# Print a make variable of the copy
variable() {
    make -s --no-print-directory --eval "stage-rebuild-print: ; @echo \$($1)" stage-rebuild-print
}

# Write a stage's input sums as its own rule does
write_sums() {
    make -s --no-print-directory --eval "stage-rebuild-sums: ; @sha256sum \$($2_INPUTS)" stage-rebuild-sums \
        > "build/flow/$1.inputs"
}

# Build a folder of empty stage outputs, each newer than its inputs
fake_build() {
    rm -rf build
    mkdir -p build/flow/views
    local base step=0
    base=$(( $(date +%s) - 3600 ))
    xargs -0 touch -d "@$base" < "$files"
    local stage outputs
    while read -r stage outputs; do
        write_sums "$stage" "$(echo "$stage" | tr a-z A-Z)"
        step=$((step + 1))
        touch -d "@$((base + step))" "build/flow/$stage.inputs"
        for output in $outputs; do
            : > "$output"
        done
        step=$((step + 1))
        touch -d "@$((base + step))" $outputs
    done <<EOF
synth build/flow/synth.v
floorplan build/flow/floorplan.odb
global_place build/flow/global_place_scan.odb
place build/flow/place.odb
cts build/flow/cts.odb
global_route build/flow/global_route.odb
route build/flow/route.odb
route_eco build/flow/route_eco.odb
final build/flow/final.odb build/flow/final.def build/flow/final.gds
views $(variable VIEWS_PHYSICAL) $(variable VIEWS_SPEF) $(variable VIEWS_GDS)
EOF
    local libraries
    libraries=$(variable VIEWS_LIB)
    for output in $libraries; do
        : > "$output"
    done
    step=$((step + 1))
    touch -d "@$((base + step))" $libraries
    cat build/flow/*.inputs > "$work/sums"
}

# List the stages whose recipe make -n prints, in flow order
redone() {
    local log=$work/dry_run.log
    make -n --no-print-directory "$@" > "$log" 2>&1
    local names
    names=$(grep -oE 'build/flow/[a-z_]+\.log' "$log" | sed -E 's#build/flow/##; s#\.log$##; s#^views_.*#views#' | sort -u)
    local stage list=""
    for stage in "${stage_order[@]}"; do
        if grep -qx "$stage" <<< "$names"; then
            list="$list $stage"
        fi
    done
    echo "${list# }"
}

# Compare the stages that a dry run redoes with the expected ones
expect() {
    local name=$1 wanted=$2
    shift 2
    local got
    got=$(redone "$@")
    checks=$((checks + 1))
    if [ "$got" = "$wanted" ]; then
        echo "stage_rebuild: $name: PASS (redone: ${got:-none})"
    else
        failures=$((failures + 1))
        echo "stage_rebuild: $name: FAIL (redone: ${got:-none}, expected: ${wanted:-none})"
        grep -E '^[a-z_ ]+: inputs changed|must not run' "$work/dry_run.log" | sed 's/^/    /'
    fi
}

# Ask make -q whether the goals are up to date
expect_current() {
    local name=$1
    shift
    checks=$((checks + 1))
    make -q --no-print-directory "$@" > "$work/question.log" 2>&1
    local status=$?
    if [ $status -eq 0 ]; then
        echo "stage_rebuild: $name: PASS (make -q exit 0)"
    else
        failures=$((failures + 1))
        echo "stage_rebuild: $name: FAIL (make -q exit $status, expected 0)"
    fi
}

# Check that no input sums were rewritten
expect_sums_kept() {
    checks=$((checks + 1))
    if cat build/flow/*.inputs | cmp -s - "$work/sums"; then
        echo "stage_rebuild: $1: PASS (input sums unchanged)"
    else
        failures=$((failures + 1))
        echo "stage_rebuild: $1: FAIL (input sums rewritten)"
    fi
}

# Append a comment line, which changes the content and nothing else
edit() {
    echo "# stage rebuild test" >> "$1"
}

# Check the untouched build
fake_build
echo "stage_rebuild: fake build with $(ls build/flow/*.inputs | wc -l) input sums"
expect_current "untouched build is up to date" "${goals[@]}"
expect "untouched build redoes nothing" "" "${goals[@]}"

# Touch inputs of every stage without changing them
touch rtl/*.v flow/lib/*.tcl flow/sdm_lane/* constraints/*
expect_current "touched inputs leave the build up to date" "${goals[@]}"
expect "touched inputs redo nothing" "" "${goals[@]}"
expect_sums_kept "touched inputs"

# Date every file now, as a fresh checkout does
xargs -0 touch < "$files"
expect_current "fresh checkout leaves the build up to date" "${goals[@]}"
expect "fresh checkout redoes nothing" "" "${goals[@]}"
expect_sums_kept "fresh checkout"

# Take databases as they stand with -o, as KEEP does in the recipes' own makes
fake_build
expect "-o on the netlist redoes nothing" "" -o build/flow/synth.v "${goals[@]}"
expect "-o on the routed database redoes nothing" "" -o build/flow/route_eco.odb "${goals[@]}"
expect "-o on the final database alone redoes nothing" "" -o build/flow/final.odb "${goals[@]}"
expect "-o on every database before finishing redoes nothing" "" \
    $(printf -- '-o build/flow/%s ' synth.v floorplan.odb place.odb cts.odb global_route.odb route.odb route_eco.odb final.odb) \
    "${goals[@]}"
expect_sums_kept "databases taken with -o"

# Change the RTL, then write the placed and final databases again as their stages would
fake_build
edit rtl/equalizer.v
expect "changed RTL redoes synthesis and placement" "synth floorplan global_place place" "${goals[@]}"
echo "placed again" > build/flow/place.odb
expect "new placed database redoes the stages after placement" \
    "synth floorplan global_place place cts global_route route route_eco final" "${goals[@]}"
echo "finished again" > build/flow/final.odb
expect "new final database redoes the views" \
    "synth floorplan global_place place cts global_route route route_eco final views" "${goals[@]}"

# Change the script of one stage
fake_build
edit flow/lib/cts.tcl
expect "changed clock tree script redoes the clock tree and after" "cts global_route route route_eco final" "${goals[@]}"

fake_build
edit flow/lib/finish.tcl
expect "changed finishing script redoes finishing" "final" "${goals[@]}"

fake_build
edit flow/lib/views.tcl
expect "changed view script redoes the views" "views" "${goals[@]}"

# Change the constraints, which every stage after synthesis reads
fake_build
edit constraints/sdm_lane.func.sdc
expect "changed constraints redo every stage after synthesis" \
    "floorplan global_place place cts global_route route route_eco final views" "${goals[@]}"

echo "stage_rebuild: $checks checks, $failures failed"
[ "$failures" -eq 0 ]
