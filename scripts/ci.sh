#!/usr/bin/env bash
# Landing checks. Each step runs whatever the others did, and the last line
# counts them.
set -u
cd "$(dirname "$0")/.."

export NUM_CORES="${NUM_CORES:-8}"
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
    local name="$1"
    shift
    echo "==== $name: $*"
    local started=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "==== $name passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "==== $name FAILED in $((SECONDS - started)) s"
    fi
    tail -n 25 "$out/$name.log"
}

# Specification limits, design description, RTL bench, coverage and mutants
step function signoff run signoff/tlp.toml --only lock,design,bench,coverage,mutants -j "$NUM_CORES" --out "$out/function"

# No unknown control output after reset, in Icarus
step xcheck scripts/xcheck.sh

# FIFO pointer Gray code at every depth
step formal env FORMAL_WORK="$out/formal" tests/formal/run.sh

# Flow through global placement and its checks, then on to the legal
# placement, which the keep-out check needs
step place make --no-print-directory place NUM_CORES="$NUM_CORES"
step flow_checks make --no-print-directory check-flow NUM_CORES="$NUM_CORES"

# Constraints and taps on the placed database
step early signoff run signoff/tlp.toml --early build/orfs/results/sky130hd/tlp/base/3_place.odb -j "$NUM_CORES" --out "$out/early"

# Floorplan and scan targets
step floorplan env PLACED_ODB=build/orfs/results/sky130hd/tlp/base/3_place.odb \
    openroad -no_init -no_splash -exit -threads "$NUM_CORES" scripts/check_floorplan.tcl

if [ "$failed" -gt 0 ]; then
    echo "failed:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
