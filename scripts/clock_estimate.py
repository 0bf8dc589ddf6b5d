#!/usr/bin/env python3
"""Compares the placement estimate of clk_core's tap arrivals with their
extracted arrivals, from two files of scripts/clock_arrivals.tcl. A tap's
arrival is its latest sink. Prints extracted minus estimated for each spine
node's taps, and the spread over all taps, which the padding cannot see."""

import re
import statistics
import sys
from collections import defaultdict


def read(path):
    pins = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 3:
                raise SystemExit(f"{path}: unparsed line: {line.strip()}")
            pins[fields[0]] = (fields[1], float(fields[2]))
    if not pins:
        raise SystemExit(f"{path}: no clock pins")
    return pins


def tap_of(driver):
    return re.sub(r"_leaf(_\d+)?$", "", driver)


if len(sys.argv) != 3:
    raise SystemExit("usage: clock_estimate.py ESTIMATED EXTRACTED")
estimated = read(sys.argv[1])
extracted = read(sys.argv[2])

taps = defaultdict(list)
for pin, (driver, arrival) in extracted.items():
    if pin not in estimated or estimated[pin][0] != driver:
        continue
    if not driver.startswith("clk_core_") or "_gate" in driver:
        continue
    taps[tap_of(driver)].append((estimated[pin][1], arrival))
if not taps:
    raise SystemExit("no clk_core tap is in both files")

nodes = defaultdict(list)
for tap, pairs in taps.items():
    match = re.match(r"clk_core_(\w+?)_(tap\d+|u_.*)$", tap)
    node = match.group(1) if match and match.group(2).startswith("tap") else "sram"
    nodes[node].append(max(x for e, x in pairs) - max(e for e, x in pairs))

print("node   taps  extracted - estimated, ns")
for node in sorted(nodes):
    values = nodes[node]
    print(f"{node:6s} {len(values):4d}  {min(values):+.3f} to {max(values):+.3f}")
errors = [v for values in nodes.values() for v in values]
print(f"all    {len(errors):4d}  {min(errors):+.3f} to {max(errors):+.3f}, "
      f"range {max(errors) - min(errors):.3f}, deviation {statistics.pstdev(errors):.3f}")
