#!/usr/bin/env bash
# The ECO's worst setup paths at ss in its own view against the same paths
# extracted after rerouting. A path may lose more than the tolerance only
# where it still clears the view's target (margin and tolerance), since the
# view then decided nothing on it.
set -eu
cd "$(dirname "$0")/.."

reports=build/orfs/reports/sky130hd/tlp/base
log=build/orfs/logs/sky130hd/tlp/base/5_3_eco.log
tolerance=$(sed -n "s/^export TLP_ECO_VIEW_TOLERANCE = //p" flow/eco.mk)
margin=$(sed -n "s/^export TLP_ECO_SETUP_MARGIN = //p" flow/eco.mk)

if [ -z "$tolerance" ] || [ -z "$margin" ]; then
    echo "eco_view: no TLP_ECO_VIEW_TOLERANCE or TLP_ECO_SETUP_MARGIN in flow/eco.mk"
    exit 1
fi
if [ ! -f "$log" ]; then
    echo "eco_view: no ECO log $log"
    exit 1
fi
if grep -q '^eco: nothing to repair' "$log"; then
    echo "eco_view: the ECO had nothing to repair, so its view is the extraction"
    exit 0
fi
scripts/eco_paths.py "$reports/5_3_eco_paths_view.json" "$reports/5_3_eco_paths_after_view.json" \
    --touched "$reports/5_3_eco_touched.txt" --tolerance "$tolerance" \
    --target "$(python3 -c "print($margin + $tolerance)")"
