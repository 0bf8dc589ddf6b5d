#!/usr/bin/env bash
# Short excerpt of the last make signoff, for runs/: scripts/signoff_excerpt.sh RUN COMMIT [LATER_LOG] > FILE
# LATER_LOG is the output of a later signoff run on the same layout, after
# the pending rows were brought up to date.
set -u
cd "$(dirname "$0")/.."
own=build/signoff-own

# Paths inside the build folder are given from the project root
build_path=$(readlink -f build)
{
echo "# Excerpt of make signoff for run $1 (scripts/signoff.sh on the layout built from $2)."
echo "# Written by scripts/signoff_excerpt.sh from build/signoff-own; sign-off's notes and passed items left out."
echo
# A clone has no source of the locked limits, so lock is not applicable
# there; the release run compares them
grep -v -E '^        note|^            |^N/A   lock ' "$own/signoff.log" | cut -c1-400
echo
for check in scan_shift xcheck shift_proof; do
    tail -n 1 "$own/$check.log"
done
echo
grep -E 'ss  clk_|MISS|within|failed' "$own/clock_tree.log" | cut -c1-170
echo
cat "$own/latency_route.log"
echo
tail -n 9 "$own/hold_buffers.log"
echo
head -n 22 "$own/eco_view.log"
tail -n 1 "$own/eco_view.log"
echo
head -n 17 "$own/utilization.log"
tail -n 1 "$own/utilization.log"
if [ $# -ge 3 ]; then
    echo
    echo "# Later signoff run on the same layout, pending rows brought up to date"
    grep -v -E '^        note|^            ' "$3" | cut -c1-400
fi
} | sed "s#$build_path/#build/#g"
