#!/usr/bin/env python3
"""Raise the wire capacitance of data nets in a SPEF file by a fill allowance."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True, help="parasitics without fill")
    parser.add_argument("--output", required=True, help="parasitics with the allowance")
    parser.add_argument("--scale", type=float, required=True, help="factor on each data net's capacitance")
    parser.add_argument("--keep-nets", required=True, help="file of net names left as they are, one a line")
    args = parser.parse_args()
    if args.scale < 1.0:
        sys.exit(f"fill-allowance: FAIL scale {args.scale} is below 1")
    keep = {line.strip().replace("\\", "") for line in open(args.keep_nets) if line.strip()}
    if not keep:
        sys.exit(f"fill-allowance: FAIL no net names in {args.keep_nets}")
    names = {}
    section = None
    scaled = kept = 0
    scale_net = False
    found_keep = set()
    with open(args.spef) as source, open(args.output, "w") as out:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not re.match(r"^\*\d+\s", line):
                section = None
            if section == "map":
                match = re.match(r"^(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    sys.exit(f"fill-allowance: FAIL unread net line {line.strip()!r}")
                name = names.get(words[1], words[1].replace("\\", ""))
                scale_net = name not in keep
                if scale_net:
                    scaled += 1
                    line = f"*D_NET {words[1]} {float(words[2]) * args.scale:.6g}\n"
                else:
                    kept += 1
                    found_keep.add(name)
                section = "net"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END") or line.startswith("*CONN"):
                section = "net" if not line.startswith("*END") else None
            elif section == "cap" and scale_net and line.strip():
                words = line.split()
                if len(words) not in (3, 4):
                    sys.exit(f"fill-allowance: FAIL unread capacitance line {line.strip()!r}")
                words[-1] = f"{float(words[-1]) * args.scale:.6g}"
                line = " ".join(words) + "\n"
            out.write(line)
    missing = keep - found_keep
    print(f"fill-allowance: {scaled} nets scaled by {args.scale}, {kept} left as they are, "
          f"{len(missing)} listed nets not in the file")
    if scaled == 0:
        sys.exit("fill-allowance: FAIL no net scaled")


if __name__ == "__main__":
    main()
