#!/usr/bin/env bash
# Four-state simulation of the RTL in Icarus: no control output unknown after reset
# Usage: scripts/xcheck.sh [RTL_DIR]   (default rtl)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" 2>/dev/null && pwd) || { echo "xcheck: FAIL no RTL folder ${1:-rtl}"; exit 1; }
work=${XCHECK_WORK:-$root/build/xcheck}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$work"
log="$work/xcheck.log"
: > "$log"

fail() {
    echo "xcheck: FAIL $*"
    exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[ -f "$cells/sky130_fd_sc_hd.v" ] || fail "kit cell models not found in $cells"
iverilog -V 2>&1 | head -1 | tee -a "$log"
start=$(date +%s)

# Kit cells in their functional form, without delays, and the SRAM models of the
# testbench
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s xcheck_tb -o "$work/xcheck.vvp" \
        "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
        "$root"/tb/models/sky130_sram_*.v "$rtl"/*.sv "$root/tests/xcheck/xcheck_tb.sv" \
        >> "$log" 2>&1; then
    grep -v 'sorry: constant selects' "$log" | grep -E 'error|sorry|assert' | head -5
    fail "Icarus cannot compile the RTL in $rtl (see $log)"
fi

timeout 600 vvp -n "$work/xcheck.vvp" >> "$log" 2>&1
status=$?
grep '^xcheck: ' "$log" | grep -v -E '^xcheck: (PASS|FAIL)'
seconds=$(( $(date +%s) - start ))

[ $status -eq 0 ] || fail "simulation exit $status after $seconds s (see $log)"
verdict=$(grep -E '^xcheck: (PASS|FAIL)' "$log" | tail -1)
case "$verdict" in
    "xcheck: PASS"*)
        echo "$verdict, $seconds s"
        exit 0
        ;;
    "xcheck: FAIL"*)
        echo "$verdict, $seconds s"
        exit 1
        ;;
    *)
        fail "no verdict from the testbench (see $log)"
        ;;
esac
