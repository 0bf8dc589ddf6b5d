#!/usr/bin/env bash
# Shift mode hold false paths: the scan flop masters load SCD whenever SCE is
# high (proof on the kit's Liberty functions), and every capture flop of a hold
# false path in the crossing constraints is such a flop with SCE from scan_en
# Usage: scripts/shift_proof.sh [DB_OR_NETLIST]   (default: the final database)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-$root/build/orfs/results/sky130hd/tlp/base/6_final.odb}
work=${SHIFT_WORK:-$root/build/shift_proof}
pdk=${PDK_ROOT:-/opt/pdk}
liberty=${SHIFT_LIBERTY:-$pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd
mkdir -p "$work"
log="$work/shift_proof.log"
: > "$log"
start=$(date +%s)

fail() {
    echo "shift_proof: FAIL $* ($(( $(date +%s) - start )) s)"
    exit 1
}

[ -f "$design" ] || fail "no database or netlist $design"
[ -f "$liberty" ] || fail "no Liberty file $liberty"
for tool in openroad python3 sby yosys; do
    command -v $tool > /dev/null || fail "$tool not found"
done
design=$(cd "$(dirname "$design")" && pwd)/$(basename "$design")

# Hold false path endpoints, resolved by the timer on the design itself
export SHIFT_DESIGN="$design"
export SHIFT_SDC="$root/constraints/crossings.sdc"
export SHIFT_PINS="$work/endpoints.txt"
export SHIFT_LEFS="$platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef $(ls "$pdk"/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*kbyte_1rw1r_32x*_8.lef | tr '\n' ' ')"
rm -f "$SHIFT_PINS"
(cd "$root" && timeout 600 openroad -no_init -no_splash -exit tests/formal/scan_cells/false_path_pins.tcl) >> "$log" 2>&1
[ -s "$SHIFT_PINS" ] || fail "no hold false path endpoints from $design (see $log)"
if grep -E 'STA-0363|STA-0364|STA-0365|not found' "$log"; then
    fail "a crossing constraint matches nothing"
fi

# Netlist of the design
case "$design" in
    *.odb)
        netlist="$work/tlp.v"
        rm -f "$netlist"
        SCAN_DB="$design" SCAN_NETLIST="$netlist" timeout 600 \
            openroad -no_init -no_splash -exit "$root/scripts/scan_shift.tcl" >> "$log" 2>&1
        [ -s "$netlist" ] || fail "openroad wrote no netlist from $design (see $log)"
        ;;
    *)
        netlist="$design"
        ;;
esac

# (a) every scan flop master of the netlist
python3 "$root/tests/formal/scan_cells/scan_cells.py" --liberty "$liberty" --work "$work/cells" \
    --proven "$work/proven.txt" --netlist "$netlist" | tee -a "$log"
cells=${PIPESTATUS[0]}

# (b) every capture flop of a hold false path
python3 "$root/tests/formal/scan_cells/false_path_flops.py" "$netlist" "$SHIFT_PINS" "$work/proven.txt" | tee -a "$log"
flops=${PIPESTATUS[0]}

seconds=$(( $(date +%s) - start ))
masters=$(grep -c . "$work/proven.txt")
endpoints=$(wc -l < "$SHIFT_PINS")
[ "$cells" -eq 0 ] || fail "scan flop masters not proven"
[ "$flops" -eq 0 ] || fail "hold false path endpoints not on proven scan flops with SCE from scan_en"
echo "shift_proof: PASS $masters scan flop masters proven, $endpoints hold false path endpoints on scan flops with SCE from scan_en, $seconds s"
