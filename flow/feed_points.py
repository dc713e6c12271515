import argparse
import difflib
import re
import sys

POINTS_PER_LINE = 5


def read_straps(path, layer):
    """Vertical straps of each supply on the layer, as x and y extent in um."""
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no SPECIALNETS section")
    pieces = {}
    net = None
    for line in section.group(1).splitlines():
        header = re.match(r"\s*- (\S+)", line)
        if header:
            net = header.group(1)
            continue
        match = re.search(rf"\b{layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", line)
        if not match or net is None:
            continue
        x1, y1 = int(match.group(2)), int(match.group(3))
        x2 = x1 if match.group(4) == "*" else int(match.group(4))
        y2 = y1 if match.group(5) == "*" else int(match.group(5))
        if x1 == x2 and y1 != y2:
            pieces.setdefault(net, {}).setdefault(x1, []).append((min(y1, y2), max(y1, y2)))

    # A strap lengthened over a landing is drawn as a second piece on the
    # same centre line, so the pieces of one line are joined.
    straps = {}
    for net, lines in pieces.items():
        for x, spans in lines.items():
            spans.sort()
            joined = [list(spans[0])]
            for low, high in spans[1:]:
                if low <= joined[-1][1]:
                    joined[-1][1] = max(joined[-1][1], high)
                else:
                    joined.append([low, high])
            for low, high in joined:
                straps.setdefault(net, []).append((x / units, low / units, high / units))
    return straps


def feed_points(straps, supplies, pitch, offset, height):
    """Crossings of each strap with the chip's straps of its own supply.

    The chip's straps are horizontal, pitch apart, from offset on, and take
    the supplies in turn."""
    points = {supply: [] for supply in supplies}
    index = 0
    y = offset
    while y < height:
        supply = supplies[index % len(supplies)]
        for x, low, high in sorted(straps.get(supply, [])):
            if low < y < high:
                points[supply].append((x, y))
        index += 1
        y = offset + index * pitch
    return points


def table(points, layer):
    lines = []
    for supply, places in points.items():
        lines.append(f"sources.{supply} = [")
        entries = [f'["{layer}", {round(x, 3)!r}, {round(y, 3)!r}]' for x, y in places]
        for first in range(0, len(entries), POINTS_PER_LINE):
            lines.append("  " + ", ".join(entries[first:first + POINTS_PER_LINE]) + ",")
        lines.append("]")
    return lines


def committed_table(path, supplies):
    """The lines of the committed table, from the first source list to the end of the last."""
    lines = open(path).read().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith(f"sources.{supplies[0]} = [")]
    if len(starts) != 1:
        sys.exit(f"{path}: expected one sources.{supplies[0]} list, found {len(starts)}")
    end = starts[0]
    for supply in supplies:
        if not lines[end].startswith(f"sources.{supply} = ["):
            sys.exit(f"{path}: sources.{supply} does not follow at line {end + 1}")
        while lines[end] != "]":
            end += 1
            if end == len(lines):
                sys.exit(f"{path}: sources.{supply} is not closed")
        end += 1
    return lines, starts[0], end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the power grid")
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"], help="in the order of the chip's straps")
    parser.add_argument("--pitch", type=float, required=True, help="distance of neighbouring chip straps, um")
    parser.add_argument("--offset", type=float, required=True, help="height of the first chip strap, um")
    parser.add_argument("--check", metavar="TOML", help="compare with the table in this file")
    parser.add_argument("--write", metavar="TOML", help="replace the table in this file")
    args = parser.parse_args()

    straps = read_straps(args.def_file, args.layer)
    for supply in args.supplies:
        if not straps.get(supply):
            sys.exit(f"{args.def_file}: no {args.layer} straps on {supply}")
    height = max(high for pieces in straps.values() for _, _, high in pieces)
    points = feed_points(straps, args.supplies, args.pitch, args.offset, height)
    for supply in args.supplies:
        if not points[supply]:
            sys.exit(f"no chip strap of {supply} crosses the {args.layer} straps")
    generated = table(points, args.layer)
    counts = ", ".join(f"{len(points[supply])} on {supply}" for supply in args.supplies)

    if args.check:
        lines, start, end = committed_table(args.check, args.supplies)
        if lines[start:end] != generated:
            sys.stdout.writelines(line + "\n" for line in difflib.unified_diff(
                lines[start:end], generated, f"{args.check} (committed)", f"{args.def_file} (generated)",
                lineterm="", n=1))
            print(f"feed points: the table in {args.check} differs from the grid in {args.def_file}")
            sys.exit(1)
        print(f"feed points: {args.check} matches the grid in {args.def_file} ({counts})")
    elif args.write:
        lines, start, end = committed_table(args.write, args.supplies)
        with open(args.write, "w") as handle:
            handle.writelines(line + "\n" for line in lines[:start] + generated + lines[end:])
        print(f"feed points: wrote {counts} into {args.write}")
    else:
        print("\n".join(generated))


if __name__ == "__main__":
    main()
