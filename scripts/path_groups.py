#!/usr/bin/env python3
"""Sort the failing endpoints of scripts/path_groups.tcl into path groups."""

import argparse
import re
import sys

# First match wins. Each rule: name, field (start or end), pattern.
GROUPS = [
    ("APB table capture", "end", r"^u_regs\.table_capture_q"),
    ("macro read to register", "start", r"\.u_mem/"),
    ("into a macro", "end", r"\.u_mem/"),
    ("port paths", "start", r"^[^/]+$"),
    ("port paths", "end", r"^[^/]+$"),
    ("rate product S6 to S8", "end", r"^u_vclock\.s[78]_"),
    ("matcher completion S2 to S3", "end", r"^u_matcher\.s3_"),
    ("integrator update S13", "end", r"^u_servo\.s13_"),
]


def group_of(start, end):
    for name, field, pattern in GROUPS:
        if re.search(pattern, start if field == "start" else end):
            return name
    unit = end.split(".")[0]
    stage = re.match(r"^[^.]+\.([a-z]+[0-9]*)_", end)
    return f"other: {unit}" + (f" {stage.group(1)}" if stage else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="TSV of scripts/path_groups.tcl")
    args = parser.parse_args()

    notes = {}
    groups = {}
    with open(args.paths) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "note" and len(fields) == 3:
                notes[fields[1]] = fields[2]
            elif fields[0] == "path" and len(fields) == 6:
                slack, start, end, levels, buffers = float(fields[1]), fields[2], fields[3], int(fields[4]), int(fields[5])
                entry = groups.setdefault(group_of(start, end), {"ends": 0, "worst": None})
                entry["ends"] += 1
                if entry["worst"] is None or slack < entry["worst"][0]:
                    entry["worst"] = (slack, start, end, levels, buffers)
                entry["levels"] = max(entry.get("levels", 0), levels)
            else:
                sys.exit(f"path_groups: {args.paths}:{number}: unparsed line")
    for key in ("database", "period", "parasitics"):
        if key not in notes:
            sys.exit(f"path_groups: {args.paths} has no {key} note")

    print(f"{notes['database']}, {notes['parasitics']}, core_clk period {float(notes['period']):.3f} ns")
    print(f"{'group':32s} {'ends':>5s} {'worst':>7s} {'levels':>6s} {'most':>5s}  worst path")
    total = 0
    for name, entry in sorted(groups.items(), key=lambda item: item[1]["worst"][0]):
        slack, start, end, levels, buffers = entry["worst"]
        total += entry["ends"]
        print(f"{name:32s} {entry['ends']:5d} {slack:7.3f} {levels:6d} {entry['levels']:5d}  "
              f"{start} -> {end} ({buffers} buffers)")
    print(f"{total} failing endpoints")


if __name__ == "__main__":
    main()
