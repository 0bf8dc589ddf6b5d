#!/usr/bin/env bash
# Sign-off of the finished block: signoff's own checks on the final layout,
# then the project's checks that signoff does not make. Every check runs
# whatever the others did, and the last line counts them.
set -u
cd "$(dirname "$0")/.."

export NUM_CORES="${NUM_CORES:-8}"
results=build/orfs/results/sky130hd/tlp/base
final="$results/6_final.odb"
out=build/signoff-own
rm -rf "$out"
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
    tail -n 30 "$out/$name.log"
}

# Sign-off at level tlp, both modes, every corner. SIGNOFF OPEN passes this
# step, since every failing item is then on the pending list.
step signoff signoff run signoff/tlp.toml -j "$NUM_CORES" --record

# Scan chains flushed in the shift mode on the final netlist
step scan_shift scripts/scan_shift.sh "$final"

# No unknown control output after reset, in a four-state simulator
step xcheck scripts/xcheck.sh

# Scan flops ignore D while scan_en is high (the shift-mode hold false paths)
step shift_proof scripts/shift_proof.sh "$final"

# Clock insertion, skew and clock-path slew at each corner and mode
step clock_tree scripts/clock_tree_check.sh "$final"

# Down FIFO write pointer into its synchronizer, on the latency path
step latency_route scripts/latency_route.sh "$final"

# Hold buffers by cause against 8% of standard-cell area
step hold_buffers scripts/hold_buffers.sh "$final"

# The ECO's own view of its worst setup paths against their extraction
step eco_view scripts/eco_view.sh

# Standard cells, taps and SRAMs over the core
step utilization scripts/utilization.sh "$final"

if [ "$failed" -gt 0 ]; then
    echo "failed:$failures"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
