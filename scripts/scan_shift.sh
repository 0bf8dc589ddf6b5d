#!/usr/bin/env bash
# Shift mode simulation of every scan chain of a database or netlist
# Usage: scripts/scan_shift.sh [DB_OR_NETLIST]   (default: the final database)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
input=${1:-$root/build/orfs/results/sky130hd/tlp/base/6_final.odb}
work=${SCAN_WORK:-$root/build/scan_shift}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$work"
log="$work/scan_shift.log"
: > "$log"
start=$(date +%s)

fail() {
    echo "scan_shift: FAIL $* ($(( $(date +%s) - start )) s)"
    exit 1
}

[ -f "$input" ] || fail "no database or netlist $input"
for tool in python3 iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$cells/sky130_fd_sc_hd.v" ] || fail "kit cell models not found in $cells"

# Netlist
case "$input" in
    *.odb)
        command -v openroad > /dev/null || fail "openroad not found"
        netlist="$work/tlp_shift.v"
        rm -f "$netlist"
        SCAN_DB="$input" SCAN_NETLIST="$netlist" timeout 600 \
            openroad -no_init -no_splash -exit "$root/scripts/scan_shift.tcl" >> "$log" 2>&1
        [ -s "$netlist" ] || fail "openroad wrote no netlist from $input (see $log)"
        ;;
    *)
        netlist="$input"
        ;;
esac

# Chains traced through buffers and lockup latches. A broken chain is still
# simulated, so that its output is described too.
python3 "$root/scripts/scan_shift.py" "$netlist" --plusargs "$work/chains.args" | tee -a "$log"
trace=${PIPESTATUS[0]}
[ -s "$work/chains.args" ] || fail "chain trace did not run (see $log)"

# Kit cells in their functional form with a unit clock-to-output delay, so that
# the clock tree's zero-delay buffers cannot race the data
if ! iverilog -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#1' -s scan_shift_tb -o "$work/scan_shift.vvp" \
        "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$root"/tb/models/sky130_sram_*.v \
        "$netlist" "$root/tests/scan/scan_shift_tb.sv" >> "$log" 2>&1; then
    fail "Icarus cannot compile $netlist (see $log)"
fi
timeout 1800 vvp -n "$work/scan_shift.vvp" $(cat "$work/chains.args") > "$work/simulation.log" 2>&1
status=$?
cat "$work/simulation.log" >> "$log"
grep -E '^scan_shift: (chain|ERROR)' "$work/simulation.log"
[ $status -eq 0 ] || fail "simulation exit $status (see $log)"

seconds=$(( $(date +%s) - start ))
result=$(grep '^scan_shift: RESULT' "$log" | tail -1)
case "$result" in
    "scan_shift: RESULT PASS"*)
        if [ "$trace" -ne 0 ]; then
            fail "chain trace (see $log)"
        fi
        echo "scan_shift: PASS ${result#scan_shift: RESULT PASS }, $seconds s"
        exit 0
        ;;
    "scan_shift: RESULT FAIL"*)
        fail "${result#scan_shift: RESULT FAIL }"
        ;;
    *)
        fail "no result from the simulation (see $log)"
        ;;
esac
