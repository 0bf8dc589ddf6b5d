#!/usr/bin/env python3
"""Copy a SPEF file without the nets listed in a file, one name per line."""

import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("nets")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.nets) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}

    left_out = 0
    in_map = False
    skipping = False
    names = {}
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = plain(fields[1])
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"spef_without: {args.source}: unparsed line {line.strip()}")
                name = names.get(fields[1], plain(fields[1]))
                skipping = name in wanted
                left_out += skipping
            if not skipping:
                target.write(line)
            elif line.startswith("*END"):
                skipping = False
    print(f"spef_without: {left_out} of {len(wanted)} nets left out of {args.target}")


if __name__ == "__main__":
    main()
