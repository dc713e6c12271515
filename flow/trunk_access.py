import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "mfg"))
import check_rules  # noqa: E402

# TRUNK PINS REACHED OFF METAL4 AND METAL5
# The manufacturability rules let a trunk wire leave Metal4 and Metal5 only
# as a way into a pin of at most the pin access length. For each longer
# piece this names the cell on the trunk net whose pin lies nearest to it,
# one line per cell: net, cell, piece length in um.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clock-port", required=True)
    parser.add_argument("--pin-access", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layers, _, macros = check_rules.read_lefs(args.lef)
    design = check_rules.read_def(args.def_file)
    units = design["units"]
    trunk, _, _ = check_rules.trunk_nets(design, macros, args.clock_port)
    design = check_rules.read_def(args.def_file, want_wiring=frozenset(trunk))
    result = check_rules.trunk_check(design, layers, macros, trunk, args.pin_access)
    lines = []
    for net_name in sorted({net for net, _, _ in result["off_layer"]}):
        net = design["nets"][net_name]
        for path in net["paths"]:
            if path["layer"] in check_rules.TRUNK_LAYERS:
                continue
            points = path["points"]
            for at in range(1, len(points)):
                length = abs(points[at][0] - points[at - 1][0]) + abs(points[at][1] - points[at - 1][1])
                if length <= args.pin_access * units:
                    continue
                middle = ((points[at][0] + points[at - 1][0]) / 2, (points[at][1] + points[at - 1][1]) / 2)
                nearest = None
                for owner, pin in net["pins"]:
                    component = design["components"].get(owner)
                    if owner == "PIN" or not component:
                        continue
                    macro = macros.get(component["master"], {})
                    box = macro.get("pins", {}).get(pin, {}).get("boxes")
                    if not box:
                        continue
                    left, bottom, right, top = check_rules.placed_box(
                        box, macro["size"], component["x"], component["y"], component["orient"], units)
                    distance = (max(left - middle[0], 0, middle[0] - right)
                                + max(bottom - middle[1], 0, middle[1] - top))
                    if nearest is None or distance < nearest[0]:
                        nearest = (distance, owner)
                if nearest is None:
                    raise SystemExit(f"{net_name}: no placed pin near its piece off the trunk layers")
                lines.append(f"{net_name} {nearest[1]} {length / units:.2f}")
    Path(args.output).write_text("".join(line + "\n" for line in sorted(set(lines))))
    print(f"trunk access: {len(lines)} pieces off the trunk layers longer than {args.pin_access} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
