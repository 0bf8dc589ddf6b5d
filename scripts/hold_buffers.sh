#!/usr/bin/env bash
# Hold buffers by cause against their budget: hold_buffers.sh [--limit PERCENT] [DATABASE]
set -u
limit=8
if [ "${1:-}" = --limit ]; then
    limit="$2"
    shift 2
fi
odb="$(realpath -m "${1:-build/orfs/results/sky130hd/tlp/base/6_final.odb}")"
cd "$(dirname "$0")/.."
out="$(realpath -m "${CHECK_DIR:-build/checks}")"
mkdir -p "$out"
if [ ! -f "$odb" ]; then
    echo "MISS  no database $odb"
    exit 1
fi
rm -f "$out/hold_buffers.rpt"
HOLD_ODB="$odb" HOLD_LIMIT="$limit" HOLD_REPORT="$out/hold_buffers.rpt" \
    openroad -no_init -no_splash -exit -threads 1 scripts/hold_buffers.tcl 2>&1 | grep -v '^\[INFO'
status=${PIPESTATUS[0]}
if [ ! -s "$out/hold_buffers.rpt" ]; then
    echo "MISS  no report"
    status=1
fi
exit "$status"
