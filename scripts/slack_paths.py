#!/usr/bin/env python3
"""Print the worst path of each slack item in a sign-off report as an RST table."""

import argparse
import json
import re
import sys

# An item's text: "<slack> ns (at least <bound>), <start> to <end>".
ITEM = re.compile(r"^(?P<slack>-?[0-9.]+(?:e-?[0-9]+)?) ns \(at least [^)]*\), (?P<start>\S+) to (?P<end>\S+)$")
KINDS = ("setup", "hold", "output_setup", "output_hold", "recovery", "removal")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--kinds", default="setup,hold", help="item kinds, with commas between them")
    args = parser.parse_args()

    kinds = args.kinds.split(",")
    unknown = [kind for kind in kinds if kind not in KINDS]
    if unknown:
        sys.exit(f"slack_paths: unknown kind {unknown[0]}")
    with open(args.report) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("slack")
    if not check or not check.get("items"):
        sys.exit(f"slack_paths: {args.report} has no slack items")

    rows = []
    for item in check["items"]:
        kind, mode, corner = item["name"].split("/")
        if kind not in kinds:
            continue
        match = ITEM.match(item["text"])
        if not match:
            sys.exit(f"slack_paths: unparsed item {item['name']}: {item['text']}")
        rows.append((mode, corner, kind, f"{float(match['slack']):+.3f}", match["start"], match["end"],
                     item["status"]))
    if not rows:
        sys.exit("slack_paths: no item of the kinds asked for")

    header = ("Mode", "Corner", "Check", "Slack (ns)", "Start", "End", "Status")
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
