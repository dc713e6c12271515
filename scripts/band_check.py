#!/usr/bin/env python3
"""Fail where a band of the floorplan derivation is fuller than the limit."""

import argparse
import re
import sys

LINE = re.compile(r"^\s*band ([AB]) utilization of this netlist: ([0-9.]+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("derivation", help="derivation.txt of the floorplan stage")
    parser.add_argument("--limit", type=float, required=True)
    args = parser.parse_args()

    found = {}
    with open(args.derivation) as handle:
        for line in handle:
            match = LINE.match(line.rstrip("\n"))
            if match:
                found[match.group(1)] = float(match.group(2))
    if sorted(found) != ["A", "B"]:
        sys.exit(f"band check: {args.derivation} gives no utilization for band {'A' if 'A' not in found else 'B'}")
    failed = False
    for band, value in sorted(found.items()):
        verdict = "within" if value <= args.limit else "OVER"
        failed |= value > args.limit
        print(f"band check: band {band} {value:.4f} of its area, limit {args.limit:.2f}: {verdict}")
    print("BAND CHECK " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
