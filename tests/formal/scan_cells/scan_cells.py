#!/usr/bin/env python3
"""Proof that each scan flop master loads SCD whenever SCE is high, whatever D."""

import argparse
import os
import re
import subprocess
import sys

INPUTS = ["CLK", "D", "DE", "SCD", "SCE", "RESET_B", "SET_B"]
OUTPUTS = ["Q", "Q_N"]

CHECK = """\
module scan_cell_check (
{ports}
);

  wire Q;
  wire Q_N;

  {master} cell (
{connections}
  );

  reg checked = 1'b0;
  reg scd_before;
  reg sce_before;
  reg d_before;

  always @(posedge CLK) begin
    checked <= 1'b1;
    scd_before <= SCD;
    sce_before <= SCE;
    d_before <= D;
  end

  // Asynchronous reset and set are held inactive in the shift mode
  always @(*) begin
{assumptions}
    if (checked && sce_before) begin
{assertions}
    end
    cover (checked && sce_before && d_before != scd_before);
  end

endmodule
"""

SBY = """\
[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 3
cover: mode cover
cover: depth 3

[engines]
smtbmc z3

[script]
read_liberty -ignore_miss_func {liberty}
read -formal scan_cell_check.sv
prep -top scan_cell_check
flatten

[files]
scan_cell_check.sv
"""


def cell_pins(liberty_text, master):
    start = liberty_text.find(f'cell ("{master}")')
    if start < 0:
        start = liberty_text.find(f"cell ({master})")
    if start < 0:
        return None
    depth = 0
    end = start
    for end in range(liberty_text.index("{", start), len(liberty_text)):
        if liberty_text[end] == "{":
            depth += 1
        elif liberty_text[end] == "}":
            depth -= 1
            if depth == 0:
                break
    body = liberty_text[start:end]
    return set(re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body))


def prove(master, pins, liberty, work):
    unknown = pins - set(INPUTS) - set(OUTPUTS) - {"VPWR", "VGND", "VPB", "VNB"}
    if unknown or not {"CLK", "D", "SCD", "SCE", "Q"} <= pins:
        return f"unexpected pins {sorted(pins)}"
    ports = ",\n".join(f"  input wire {pin}" for pin in INPUTS)
    connections = ",\n".join(f"    .{pin}({pin})" for pin in INPUTS + OUTPUTS if pin in pins)
    assumptions = "\n".join(f"    assume ({pin});" for pin in ("RESET_B", "SET_B") if pin in pins)
    assertions = "      assert (Q == scd_before);"
    if "Q_N" in pins:
        assertions += "\n      assert (Q_N == !scd_before);"
    folder = os.path.join(work, master)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "scan_cell_check.sv"), "w") as handle:
        handle.write(CHECK.format(ports=ports, master=master, connections=connections,
                                  assumptions=assumptions or "    // no reset or set pin",
                                  assertions=assertions))
    with open(os.path.join(folder, "scan_cell_check.sby"), "w") as handle:
        handle.write(SBY.format(liberty=os.path.abspath(liberty)))
    try:
        run = subprocess.run(["sby", "-f", "scan_cell_check.sby"], cwd=folder,
                             capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        return f"sby did not finish: {error}"
    with open(os.path.join(folder, "sby.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    verdicts = {}
    for task in ("prove", "cover"):
        status = os.path.join(folder, f"scan_cell_check_{task}", "status")
        verdicts[task] = open(status).read().split()[0] if os.path.exists(status) else "ERROR"
    if verdicts["prove"] != "PASS":
        failed = re.findall(r"Assert failed in \S+: (\S+)", run.stdout)
        return f"prove {verdicts['prove']}" + (f" at {failed[0]}" if failed else "")
    if verdicts["cover"] != "PASS":
        return f"cover {verdicts['cover']} (the check is vacuous)"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--proven", help="write the proven masters here")
    parser.add_argument("--netlist", help="prove every master with an SCD pin in this netlist")
    parser.add_argument("masters", nargs="*")
    args = parser.parse_args()

    if args.netlist:
        sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
        from scan_shift import read_netlist
        instances, _ = read_netlist(args.netlist)
        args.masters += sorted({master for master, pins in instances.values() if "SCD" in pins})
    if not args.masters:
        print("shift_proof: ERROR no scan flop masters to prove")
        return 1

    with open(args.liberty) as handle:
        liberty_text = handle.read()
    proven = []
    failures = 0
    for master in args.masters:
        pins = cell_pins(liberty_text, master)
        error = "not in the Liberty file" if pins is None else prove(master, pins, args.liberty, args.work)
        if error:
            failures += 1
            print(f"shift_proof: {master}: FAILED, {error}")
        else:
            proven.append(master)
            print(f"shift_proof: {master}: next state is SCD whenever SCE is high, proven")
    if args.proven:
        with open(args.proven, "w") as handle:
            handle.write("\n".join(proven) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
