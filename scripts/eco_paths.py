#!/usr/bin/env python3
"""Set the ECO's worst setup paths at ss beside the same paths after rerouting."""

import argparse
import json
import re
import sys


def stages(check):
    """Driver stages of a data path: (pin, cell, net, cell delay, wire delay, cap, slew)."""
    points = check["source_path"]
    launch = check.get("source_clock_path") or [points[0]]
    result = []
    for index, point in enumerate(points):
        if "capacitance" not in point:
            continue
        previous = points[index - 1]["arrival"] if index else launch[-1]["arrival"]
        following = points[index + 1] if index + 1 < len(points) else None
        wire = following["arrival"] - point["arrival"] if following else 0.0
        result.append({
            "pin": point["pin"],
            "cell": point["cell"].replace("sky130_fd_sc_hd__", ""),
            "net": point.get("net", point["pin"]),
            "cell_delay": (point["arrival"] - previous) * 1e9,
            "wire_delay": wire * 1e9,
            "cap": point["capacitance"] * 1e15,
            "slew": point["slew"] * 1e9,
        })
    return result


def load(name):
    with open(name) as handle:
        reports = json.load(handle)
    paths = []
    for report in reports:
        checks = report.get("checks", [])
        if not checks:
            sys.exit(f"eco_paths: {name}: a path report holds no path")
        paths.append(min(checks, key=lambda check: check["slack"]))
    return paths


def endpoint_table(name):
    """Worst setup slack by endpoint, and the bound below which the table is complete."""
    slacks = {}
    bound = None
    with open(name) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                match = re.search(r"below (\S+) ns", line)
                if match:
                    bound = float(match.group(1))
                continue
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"eco_paths: {name}:{number}: unparsed line")
            slacks[fields[0]] = float(fields[1])
    if bound is None:
        sys.exit(f"eco_paths: {name}: no bound in the header")
    return slacks, bound


def compare_endpoints(view_name, after_name, tolerance, target):
    """Every endpoint below the target after rerouting against its worst path in the view."""
    view, view_bound = endpoint_table(view_name)
    after, after_bound = endpoint_table(after_name)
    if target >= after_bound:
        sys.exit(f"eco_paths: the target {target} ns is not below the bound {after_bound} ns of {after_name}")
    print(f"\nby endpoint, every endpoint below {target:.3f} ns after rerouting")
    print(f"{'endpoint':50} {'view':>8} {'after':>7} {'loss':>7}")
    misses = 0
    worst_loss = None
    for endpoint, slack in sorted(after.items(), key=lambda item: item[1]):
        if slack >= target:
            break
        if endpoint in view:
            view_slack = view[endpoint]
            shown = f"{view_slack:+8.3f}"
        else:
            view_slack = view_bound
            shown = f">{view_bound:+7.3f}"
        loss = view_slack - slack
        worst_loss = loss if worst_loss is None else max(worst_loss, loss)
        miss = loss > tolerance
        misses += miss
        print(f"{endpoint[:50]:50} {shown} {slack:+7.3f} {loss:+7.3f}{'  over' if miss else ''}")
    if worst_loss is None:
        print(f"no endpoint below {target:.3f} ns after rerouting: 0 endpoints over")
    else:
        print(f"worst loss {worst_loss:+.3f} ns by endpoint against a tolerance of {tolerance:.3f} ns: {misses} endpoints over")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="paths of the repair's view (JSON)")
    parser.add_argument("after", help="the same start and end points after rerouting (JSON)")
    parser.add_argument("--endpoints", nargs=2, metavar=("VIEW", "AFTER"),
                        help="worst slack by endpoint in the view and after rerouting; "
                             "an endpoint below the target may lose at most the tolerance")
    parser.add_argument("--touched", help="nets that the ECO routed again, one per line")
    parser.add_argument("--tolerance", type=float, help="largest loss per path in ns; more fails")
    parser.add_argument("--target", type=float, default=None,
                        help="view target in ns; a path that still clears it after rerouting may lose more")
    parser.add_argument("--nets", type=int, default=20, help="how many nets to list")
    args = parser.parse_args()

    view = load(args.view)
    after = load(args.after)
    if len(view) != len(after) or not view:
        sys.exit(f"eco_paths: {len(view)} paths in the view and {len(after)} after rerouting")
    touched = set()
    if args.touched:
        with open(args.touched) as handle:
            touched = {line.strip() for line in handle if line.strip()}

    print(f"{'startpoint':44} {'endpoint':34} {'view':>7} {'after':>7} {'loss':>7}")
    losses = {}
    worst_loss = 0.0
    misses = 0
    for before_check, after_check in zip(view, after):
        if (before_check["startpoint"], before_check["endpoint"]) != (after_check["startpoint"], after_check["endpoint"]):
            sys.exit(f"eco_paths: paths differ: {before_check['endpoint']} and {after_check['endpoint']}")
        loss = (before_check["slack"] - after_check["slack"]) * 1e9
        worst_loss = max(worst_loss, loss)
        miss = args.tolerance is not None and loss > args.tolerance and \
            (args.target is None or after_check["slack"] * 1e9 < args.target)
        misses += miss
        print(f"{before_check['startpoint'][:44]:44} {before_check['endpoint'][:34]:34} "
              f"{before_check['slack'] * 1e9:+7.3f} {after_check['slack'] * 1e9:+7.3f} {loss:+7.3f}"
              f"{'  over' if miss else ''}")

        # Each net once per path, by its driver
        view_stages = {stage["net"]: stage for stage in stages(before_check)}
        for stage in stages(after_check):
            old = view_stages.get(stage["net"])
            if old is None:
                continue
            delta = (stage["cell_delay"] + stage["wire_delay"]) - (old["cell_delay"] + old["wire_delay"])
            entry = losses.setdefault(stage["net"], {"view": old, "after": stage, "delta": delta, "paths": 0})
            entry["paths"] += 1

    print()
    print(f"nets by delay lost after rerouting, driver stage and wire (ns, fF); * routed again by the ECO")
    print(f"{'net':40} {'driver view -> after':28} {'cap':>13} {'slew':>13} {'cell':>13} {'wire':>13} {'lost':>7} paths")
    for net, entry in sorted(losses.items(), key=lambda item: -item[1]["delta"])[:args.nets]:
        old, new = entry["view"], entry["after"]
        mark = "*" if net in touched else " "
        print(f"{mark}{net[:39]:39} {old['cell'][:13]:>13} {new['cell'][:13]:>13} "
              f"{old['cap']:6.1f} {new['cap']:6.1f} {old['slew']:6.3f} {new['slew']:6.3f} "
              f"{old['cell_delay']:6.3f} {new['cell_delay']:6.3f} {old['wire_delay']:6.3f} {new['wire_delay']:6.3f} "
              f"{entry['delta']:+7.3f} {entry['paths']:5d}")

    if args.tolerance is not None:
        print(f"\nworst loss {worst_loss:+.3f} ns against a tolerance of {args.tolerance:.3f} ns", end="")
        if args.target is not None:
            print(f" where a path ends below the view target of {args.target:.3f} ns", end="")
        print(f": {misses} paths over")
    if args.endpoints:
        if args.tolerance is None or args.target is None:
            sys.exit("eco_paths: --endpoints needs --tolerance and --target")
        misses += compare_endpoints(*args.endpoints, args.tolerance, args.target)
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    main()
