#!/usr/bin/env python3
"""Scan chains of a flat netlist, traced from scan_in[i] to scan_out[i]."""

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8

# Cells that pass a scan bit on unchanged or inverted
BUFFERS = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_\d+$")
INVERTERS = re.compile(r"sky130_fd_sc_hd__(inv|clkinv)_\d+$")
LOCKUP_LATCH = re.compile(r"sky130_fd_sc_hd__dlxtn_\d+$")

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    """Instances as {name: (master, {pin: net})} and loads as {net: [(inst, pin)]}."""
    with open(path) as handle:
        text = handle.read()
    body = text.split("endmodule")[0]
    instances = {}
    loads = defaultdict(list)
    assigns = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "input", "output", "wire", "inout")):
            continue
        if statement.startswith("assign"):
            target, source = statement[len("assign"):].split("=", 1)
            assigns[net_name(target)] = net_name(source)
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, name, ports = match.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(ports + " ")}
        instances[net_name(name)] = (master, pins)
        for pin, net in pins.items():
            loads[net].append((net_name(name), pin))
    # A port assigned from a net is one more load of that net
    for target, source in assigns.items():
        loads[source].append(("assign", target))
    return instances, loads


def is_scan_flop(master):
    return master.startswith("sky130_fd_sc_hd__s") and ("sdf" in master or "sedf" in master)


def next_elements(net, parity, instances, loads):
    """Scan inputs reached from a net through buffers and inverters."""
    found = []
    pending = [(net, parity)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        port = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if port:
            found.append(("port", int(port.group(1)), parity))
        for inst, pin in loads.get(net, []):
            if inst == "assign":
                pending.append((pin, parity))
                continue
            master, pins = instances[inst]
            if pin == "SCD" and is_scan_flop(master):
                found.append(("flop", inst, parity))
            elif pin == "D" and LOCKUP_LATCH.match(master):
                found.append(("latch", inst, parity))
            elif pin == "A" and BUFFERS.match(master) and "X" in pins:
                pending.append((pins["X"], parity))
            elif pin == "A" and INVERTERS.match(master) and "Y" in pins:
                pending.append((pins["Y"], parity ^ 1))
    return found


def trace(chain, instances, loads, used):
    """Flops, latches and inversion of one chain, or an error text."""
    flops = []
    latches = []
    heads = [(f"scan_in[{chain}]", 0)]
    while True:
        found = []
        for net, parity in heads:
            found += next_elements(net, parity, instances, loads)
        last = flops[-1] if flops else f"scan_in[{chain}]"
        if not found:
            return flops, latches, None, f"chain {chain} is cut after {last} ({len(flops)} flops): its output reaches no scan input"
        if len(found) > 1:
            names = ", ".join(str(element[1]) for element in found[:4])
            return flops, latches, None, f"chain {chain} forks after {last}: {names}"
        kind, element, parity = found[0]
        if kind == "port":
            if element != chain:
                return flops, latches, None, f"chain {chain} ends at scan_out[{element}]"
            return flops, latches, parity, None
        if element in used:
            return flops, latches, None, f"chain {chain} reaches {element} a second time (chain {used[element]})"
        used[element] = chain
        master, pins = instances[element]
        if kind == "latch":
            latches.append(element)
        else:
            flops.append(element)
        heads = []
        if pins.get("Q"):
            heads.append((pins["Q"], parity))
        if pins.get("Q_N"):
            heads.append((pins["Q_N"], parity ^ 1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="write the chain lengths for the testbench here")
    args = parser.parse_args()

    instances, loads = read_netlist(args.netlist)
    scan_flops = {name for name, (master, pins) in instances.items() if is_scan_flop(master) or "SCD" in pins}
    used = {}
    errors = []
    plusargs = []
    print(f"scan_shift: {len(instances)} instances, {len(scan_flops)} scan flops in {args.netlist}")
    print("scan_shift: chain  flops  lockup latches  inverted")
    for chain in range(CHAINS):
        flops, latches, parity, error = trace(chain, instances, loads, used)
        if error:
            errors.append(error)
            plusargs.append(f"+length{chain}=-1")
            print(f"scan_shift: {chain:5d}  {len(flops):5d}  {len(latches):14d}  broken")
            continue
        plusargs.append(f"+length{chain}={len(flops)}")
        plusargs.append(f"+latches{chain}={len(latches)}")
        plusargs.append(f"+invert{chain}={parity}")
        print(f"scan_shift: {chain:5d}  {len(flops):5d}  {len(latches):14d}  {'yes' if parity else 'no'}")

    outside = sorted(scan_flops - set(used))
    if outside:
        errors.append(f"{len(outside)} scan flops are in no chain, for example {', '.join(outside[:3])}")
    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write("\n".join(plusargs) + "\n")
    for error in errors:
        print(f"scan_shift: ERROR {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
