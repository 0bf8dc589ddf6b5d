#!/usr/bin/env bash
# Down FIFO write pointer route on the final layout: latency_route.sh [DATABASE]
set -u
odb="$(realpath -m "${1:-build/orfs/results/sky130hd/tlp/base/6_final.odb}")"
cd "$(dirname "$0")/.."
out="$(realpath -m "${CHECK_DIR:-build/checks}")"
mkdir -p "$out"
if [ ! -f "$odb" ]; then
    echo "MISS  no database $odb"
    exit 1
fi
report="$out/latency_route.rpt"
rm -f "$report"
ROUTE_ODB="$odb" ROUTE_REPORT="$report" \
    openroad -no_init -no_splash -exit -threads 1 scripts/latency_route.tcl > "$out/latency_route.log" 2>&1
status=$?
if [ ! -f "$report" ] || ! grep -q "^down write pointer route at ss: " "$report"; then
    echo "MISS  no report, see $out/latency_route.log"
    tail -n 5 "$out/latency_route.log"
    exit 1
fi
cat "$report"
exit $status
