#!/usr/bin/env bash
# The last ECO round's view against its extraction after rerouting: its 20
# worst setup paths at ss beside the same start and end points, and every
# endpoint below the view's target (margin and tolerance) beside its worst
# path in the view. A path or endpoint may lose more than the tolerance only
# where it still clears the target, since the view then decided nothing on it.
set -eu
cd "$(dirname "$0")/.."

reports=build/orfs/reports/sky130hd/tlp/base
logs=build/orfs/logs/sky130hd/tlp/base
tolerance=$(sed -n "s/^export TLP_ECO_VIEW_TOLERANCE = //p" flow/eco.mk)
margin=$(sed -n "s/^export TLP_ECO_SETUP_MARGIN = //p" flow/eco.mk)

if [ -z "$tolerance" ] || [ -z "$margin" ]; then
    echo "eco_view: no TLP_ECO_VIEW_TOLERANCE or TLP_ECO_SETUP_MARGIN in flow/eco.mk"
    exit 1
fi
if [ ! -f "$reports/5_3_eco_rounds.txt" ]; then
    echo "eco_view: no $reports/5_3_eco_rounds.txt, so the ECO stage did not finish a round"
    exit 1
fi
round=$(cat "$reports/5_3_eco_rounds.txt")
log=$logs/5_3_eco.log
if [ "$round" != 1 ]; then
    log=$logs/5_3_eco_round$round.log
fi
if [ ! -f "$log" ]; then
    echo "eco_view: no ECO log $log"
    exit 1
fi
echo "eco_view: round $round of the ECO, $(cat "$reports/5_3_eco_after.verdict")"
if grep -q '^eco: nothing to repair' "$log"; then
    echo "eco_view: the ECO had nothing to repair, so its view is the extraction"
    exit 0
fi
scripts/eco_paths.py "$reports/5_3_eco_paths_view.json" "$reports/5_3_eco_paths_after_view.json" \
    --touched "$reports/5_3_eco_touched.txt" --tolerance "$tolerance" \
    --target "$(python3 -c "print($margin + $tolerance)")" \
    --endpoints "$reports/5_3_eco_endpoints_view.txt" "$reports/5_3_eco_endpoints_after.txt"
