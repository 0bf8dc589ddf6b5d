#!/usr/bin/env python3
"""Every hold false path endpoint is a proven scan flop whose SCE comes from scan_en
through buffers and inverter pairs only."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from scan_shift import BUFFERS, INVERTERS, read_netlist  # noqa: E402

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}


def driver(net, instances, loads):
    for inst, pin in loads.get(net, []):
        if inst != "assign" and pin in OUTPUT_PINS:
            return inst, pin
    return None, None


def scan_enable_path(net, instances, loads):
    """Cells from SCE back to the port, or an error text."""
    path = []
    inverted = 0
    while net != "scan_en":
        if re.fullmatch(r"\d*'[bh][01xz]+|1'b[01]", net):
            return path, f"tied to the constant {net}"
        inst, pin = driver(net, instances, loads)
        if inst is None:
            return path, f"net {net} has no driver"
        master = instances[inst][0]
        pins = instances[inst][1]
        if BUFFERS.match(master) and pin == "X":
            net = pins.get("A", "")
        elif INVERTERS.match(master) and pin == "Y":
            net = pins.get("A", "")
            inverted ^= 1
        else:
            return path, f"driven by {master} {inst}/{pin}"
        path.append(master)
        if len(path) > 64:
            return path, "no port within 64 cells"
    if inverted:
        return path, "inverted an odd number of times"
    return path, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("pins", help="endpoints as 'instance pin' lines")
    parser.add_argument("proven", help="scan flop masters with a proof")
    args = parser.parse_args()

    instances, loads = read_netlist(args.netlist)
    proven = set(open(args.proven).read().split())
    endpoints = sorted({line.split()[0] for line in open(args.pins) if line.strip()})
    if not endpoints:
        print("shift_proof: ERROR no hold false path endpoints")
        return 1

    failures = []
    depths = []
    for inst in endpoints:
        if inst not in instances:
            failures.append(f"{inst}: not in the netlist")
            continue
        master, pins = instances[inst]
        if master not in proven:
            failures.append(f"{inst}: {master} is not a proven scan flop")
            continue
        path, error = scan_enable_path(pins.get("SCE", ""), instances, loads)
        if error:
            failures.append(f"{inst}: SCE {error}")
            continue
        depths.append(len(path))

    print(f"shift_proof: {len(endpoints)} capture flops of hold false paths, "
          f"{len(depths)} with SCE from scan_en through {min(depths, default=0)} to {max(depths, default=0)} buffers")
    for failure in failures:
        print(f"shift_proof: ERROR {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
