import argparse
import os
import sys
from collections import defaultdict

SHOWN_SINKS = 5


def read_session(path):
    notes, limits, pins, captures = {}, {}, [], defaultdict(list)
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "note" and len(fields) == 3:
                notes[fields[1]] = fields[2]
            elif fields[0] == "limit" and len(fields) == 3:
                limits[fields[1]] = float(fields[2])
            elif fields[0] == "capture" and len(fields) == 4:
                _, clock, macro, register = fields
                captures[(clock, macro)] += [] if register == "-" else [register]
            elif fields[0] == "pin" and len(fields) == 9:
                _, clock, kind, name, cell, slew, arrival, gate, depth = fields
                pins.append({"clock": clock, "kind": kind, "name": name, "cell": cell, "slew": float(slew),
                             "arrival": float(arrival) if arrival else None,
                             "gate": None if gate == "-" else gate, "depth": int(depth)})
            else:
                raise ValueError
        except ValueError:
            raise ValueError(f"{path}:{number}: unreadable line") from None
    return notes, limits, pins, captures


def read_offsets(path):
    """Design offset of each SRAM clock pin, from the pin and offset_ns columns."""
    offsets, header = {}, None
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            if "pin" not in header or "offset_ns" not in header:
                raise ValueError(f"{path}:{number}: no pin and offset_ns columns")
            continue
        try:
            if len(fields) != len(header) or fields[header.index("pin")] in offsets:
                raise ValueError
            offsets[fields[header.index("pin")]] = float(fields[header.index("offset_ns")])
        except ValueError:
            raise ValueError(f"{path}:{number}: unreadable or repeated row") from None
    if not offsets:
        raise ValueError(f"{path}: no rows")
    return offsets


def macro_pins(clock, tree, captures):
    """Names of the SRAM clock pins among the tree's sinks: those with capture rows, and every pin of an SRAM
    master."""
    named = {macro for (capture_clock, macro) in captures if capture_clock == clock}
    return {pin["name"] for pin in tree
            if pin["kind"] == "sink" and (pin["name"] in named or pin["cell"].startswith("RM_"))}


def gate_rows(mode, corner, clock, tree):
    """One row per clock gate: its sinks, their arrivals, the gate's own clock arrival and the leaf depth."""
    gate_arrival = {pin["name"].rsplit("/", 1)[0]: pin["arrival"] for pin in tree if pin["kind"] == "gate"}
    sinks = defaultdict(list)
    for pin in tree:
        if pin["kind"] == "sink":
            sinks[pin["gate"] or "-"].append(pin)
    rows = []
    for gate in sorted(sinks):
        group = sinks[gate]
        arrivals = [pin["arrival"] for pin in group]
        depths = [pin["depth"] for pin in group]
        clock_pin = gate_arrival.get(gate)
        rows.append((mode, corner, clock, gate, len(group), f"{min(arrivals):.3f}", f"{max(arrivals):.3f}",
                     f"{max(arrivals) - min(arrivals):.3f}", "-" if clock_pin is None else f"{clock_pin:.3f}",
                     min(depths), max(depths)))
    return rows


def print_sinks(title, sinks):
    print(f"       {title}")
    for pin in sinks:
        print(f"         {pin['arrival']:.3f}  {pin['name']:<48} {pin['gate'] or 'no clock gate'}")


def judge_tree(mode, corner, clock, tree, notes, macros, args, shown):
    """The limited clock's register clock pins against the skew and insertion limits; returns the limits that
    were exceeded."""
    sinks = [pin for pin in tree if pin["kind"] == "sink"]
    registers = sorted((pin for pin in sinks if pin["name"] not in macros),
                       key=lambda pin: (pin["arrival"], pin["name"]))
    arrivals = [pin["arrival"] for pin in registers]
    earliest, latest = arrivals[0], arrivals[-1]
    skew = latest - earliest
    loads = sum(1 for pin in tree if pin["kind"] == "load")
    print(f"\n{clock}, {mode} mode, {corner} corner: {notes.get('parasitics', 'parasitics unknown')}")
    key = tuple((pin["name"], round(pin["arrival"], 6)) for pin in sinks)
    if key in shown:
        print(f"       the same sinks and arrivals as in {shown[key]} mode")
    else:
        shown[key] = mode
        print(f"       {len(sinks)} sinks ({len(registers)} register clock pins, "
              f"{len(sinks) - len(registers)} SRAM clock pins), antenna diode pins aside: {loads}")
        print(f"       register clock pins: arrival min {earliest:.3f}, mean {sum(arrivals) / len(arrivals):.3f}, "
              f"max {latest:.3f} ns")
        print_sinks(f"{SHOWN_SINKS} earliest register clock pins and their clock gates", registers[:SHOWN_SINKS])
        print_sinks(f"{SHOWN_SINKS} latest register clock pins and their clock gates", registers[-SHOWN_SINKS:][::-1])
    over = []
    for label, value, limit in (("skew", skew, args.skew_limit), ("insertion", latest, args.insertion_limit)):
        verdict = "over" if value > limit else "within"
        print(f"       {label} {value:.4f} ns, limit {limit:.3f} ns: {verdict}")
        if value > limit:
            over.append(f"{mode} {corner} {clock}: {label} {value:.4f} ns over {limit:.3f} ns")
    return over


def judge_offsets(mode, corner, clock, tree, notes, captures, macros, design, args, shown):
    """Each SRAM clock pin's offset before its capture registers against its design value. Returns the
    offsets out of their window and the faults that leave a pin unjudged."""
    arrival = {pin["name"]: pin["arrival"] for pin in tree if pin["kind"] == "sink"}
    late = float(notes["late_derate"])
    rows, outside, faults = [], [], []
    for pin in sorted(macros):
        registers, source = captures.get((clock, pin), []), ""
        if not registers:
            # A port that drives no register (a write-only port) is judged
            # against the registers of its macro's other ports.
            macro = pin.rsplit("/", 1)[0]
            others = [other for other in sorted(macros)
                      if other != pin and other.rsplit("/", 1)[0] == macro and captures.get((clock, other))]
            registers = sorted({register for other in others for register in captures[(clock, other)]})
            source = f" (those of {', '.join(others)})" if others else ""
        if not registers:
            faults.append(f"{mode} {corner} {clock}: {pin} has no capture register")
            continue
        unknown = [register for register in registers if register not in arrival]
        if unknown:
            faults.append(f"{mode} {corner} {clock}: capture register pin {unknown[0]} of {pin} is no sink of the tree")
            continue
        if pin not in design:
            faults.append(f"{mode} {corner} {clock}: {pin} has no row in {args.offsets}")
            continue
        times = [arrival[register] for register in registers]
        mean = sum(times) / len(times)
        offset = (mean - arrival[pin]) / late
        low, high = design[pin], design[pin] + args.offset_over_limit
        verdict = "under" if offset < low else "over" if offset > high else "within"
        rows.append(f"         {pin:<20} {len(registers):>3} registers{source}, late {min(times):.3f} / {mean:.3f} / "
                    f"{max(times):.3f} ns, pin {arrival[pin]:.3f} ns; offset {offset:.3f} ns, "
                    f"design {low:.2f} to {high:.2f} ns: {verdict}")
        if verdict != "within":
            outside.append(f"{mode} {corner} {clock}: {pin} offset {offset:.3f} ns {verdict} its design "
                           f"{low:.2f} to {high:.2f} ns")
    faults += [f"{mode} {corner} {clock}: row {pin} of {args.offsets} matches no SRAM clock pin"
               for pin in sorted(set(design) - macros)]
    key = tuple(rows)
    if key in shown:
        print(f"       SRAM clock offsets as in {shown[key]} mode")
    else:
        shown[key] = mode
        print(f"       SRAM clock offsets at nominal delay (late arrivals over the late derate {late:g}); "
              f"capture registers earliest / mean / latest:")
        print("\n".join(rows))
    return outside, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sessions", nargs="+", help="MODE_CORNER.tsv written by clock_report.tcl")
    parser.add_argument("--violations", help="every pin over its limit")
    parser.add_argument("--gates", help="table of the clock gates, written here")
    parser.add_argument("--limited-clock", help="clock whose skew and insertion are judged")
    parser.add_argument("--limited-corner", default="slow", help="corner at which they are judged")
    parser.add_argument("--skew-limit", type=float, help="ns, over every sink of the limited clock")
    parser.add_argument("--insertion-limit", type=float, help="ns, the latest sink of the limited clock")
    parser.add_argument("--offsets", help="design offsets of the SRAM clock pins (pin and offset_ns columns)")
    parser.add_argument("--offset-over-limit", type=float, default=0.10,
                        help="ns, how far an offset may exceed its design value")
    parser.add_argument("--judge-before-routing", action="store_true",
                        help="apply the limits to a placed or clock tree database too")
    args = parser.parse_args()
    tree_limits = [args.limited_clock, args.skew_limit, args.insertion_limit]
    if any(value is not None for value in tree_limits) and None in tree_limits:
        parser.error("--limited-clock, --skew-limit and --insertion-limit go together")

    problems = []
    over = []
    beyond_tree = []
    gates = []
    sessions = []
    stages = set()
    limited = False
    print(f"{'mode':<6} {'corner':<6} {'clock':<9} {'registers':>9} {'insertion min/mean/max ns':>26} "
          f"{'skew ns':>8} {'worst slew ns':>14}  {'limit ns':>8} {'over':>5}  worst slew pin")
    for path in args.sessions:
        words = os.path.splitext(os.path.basename(path))[0].split("_")
        if len(words) < 2:
            problems.append(f"{path}: the name gives no mode and corner")
            continue
        mode, corner = words[-2:]
        try:
            notes, limits, pins, captures = read_session(path)
        except (OSError, ValueError) as error:
            problems.append(str(error))
            continue
        stages.add(notes.get("stage", "unknown"))
        limited |= bool(limits)
        clocks = sorted({pin["clock"] for pin in pins})
        if not clocks:
            problems.append(f"{path}: no clock pins")
        for clock in clocks:
            tree = [pin for pin in pins if pin["clock"] == clock]
            macros = macro_pins(clock, tree, captures)
            sinks = [pin["arrival"] for pin in tree if pin["kind"] == "sink"]
            if not sinks or None in sinks:
                problems.append(f"{mode} {corner} {clock}: no sinks, or a sink without a clock arrival")
                continue
            strays = sorted(macro for (capture_clock, macro) in captures
                            if capture_clock == clock and macro not in {pin["name"] for pin in tree})
            if strays:
                problems.append(f"{mode} {corner} {clock}: capture rows of {strays[0]}, which is no sink")
            sessions.append((mode, corner, clock, tree, notes, captures, macros))
            gates += gate_rows(mode, corner, clock, tree)
            worst = max(tree, key=lambda pin: pin["slew"])
            limit = limits.get(clock)
            beyond = [pin for pin in tree if limit is not None and pin["slew"] > limit]
            over += [(mode, corner, clock, pin["name"], pin["slew"], limit) for pin in beyond]
            registers = [pin["arrival"] for pin in tree if pin["kind"] == "sink" and pin["name"] not in macros]
            insertion, skew = "-", "-"
            if registers:
                insertion = f"{min(registers):.3f} / {sum(registers) / len(registers):.3f} / {max(registers):.3f}"
                skew = f"{max(registers) - min(registers):.3f}"
            print(f"{mode:<6} {corner:<6} {clock:<9} {len(registers):>9} {insertion:>26} "
                  f"{skew:>8} {worst['slew']:>14.3f}  "
                  f"{'-' if limit is None else f'{limit:.3f}':>8} {len(beyond) if limit is not None else '-':>5}"
                  f"  {worst['name']}")
            others = [pin["name"] for pin in tree if pin["kind"] == "other"]
            if others:
                print(f"       {clock} also reaches {len(others)} pins that are not clock pins, such as {others[0]}")
        print(f"       {mode} {corner}: {notes.get('parasitics', 'parasitics unknown')}")

    # TREE LIMITS AND SRAM CLOCK OFFSETS
    design = None
    if args.offsets:
        if not args.limited_clock:
            parser.error("--offsets needs --limited-clock")
        try:
            design = read_offsets(args.offsets)
        except (OSError, ValueError) as error:
            problems.append(str(error))
    if args.limited_clock:
        shown, shown_offsets = {}, {}
        judged = [session for session in sessions
                  if session[1] == args.limited_corner and session[2] == args.limited_clock]
        if not judged:
            problems.append(f"no session of {args.limited_clock} at the {args.limited_corner} corner")
        for mode, corner, clock, tree, notes, captures, macros in judged:
            if all(pin["name"] in macros for pin in tree if pin["kind"] == "sink"):
                problems.append(f"{mode} {corner} {clock}: no register clock pins")
                continue
            beyond_tree += judge_tree(mode, corner, clock, tree, notes, macros, args, shown)
            if design is None:
                continue
            try:
                float(notes["late_derate"])
            except (KeyError, ValueError):
                problems.append(f"{mode} {corner} {clock}: the session notes no late derate")
                continue
            outside, faults = judge_offsets(mode, corner, clock, tree, notes, captures, macros, design, args,
                                            shown_offsets)
            beyond_tree += outside
            problems += faults
        if args.offsets is None:
            print("\nclock report: SRAM clock offsets not judged (no table of design offsets given)")

    # SIGN-OFF'S OWN FIGURES
    # Clock-pin slew at the typical corner is judged by sign-off, so it is
    # printed here for information only.
    shown = {}
    for mode in dict.fromkeys(session[0] for session in sessions):
        pins = [pin for session in sessions if session[:2] == (mode, "typ")
                for pin in session[3] if pin["kind"] == "sink"]
        if not pins:
            continue
        macro_names = set().union(*(session[6] for session in sessions if session[:2] == (mode, "typ")))
        registers = [pin for pin in pins if pin["name"] not in macro_names]
        macros = [pin for pin in pins if pin["name"] in macro_names]
        parts = [f"{max(group, key=lambda pin: pin['slew'])['slew'] * 1000:.0f} ps on {label} "
                 f"({max(group, key=lambda pin: pin['slew'])['name']})"
                 for label, group in (("register clock pins", registers), ("SRAM clock pins", macros)) if group]
        text = " and ".join(parts)
        if text in shown:
            print(f"\ntyp corner, {mode} mode: clock-pin slew as in {shown[text]} mode")
            continue
        shown[text] = mode
        print(f"\ntyp corner, {mode} mode: clock-pin slew up to {text}, for information (sign-off judges it)")

    if args.violations:
        with open(args.violations, "w") as handle:
            for row in over:
                handle.write("%s\t%s\t%s\t%s\t%.3f\t%.3f\n" % row)
    if args.gates:
        with open(args.gates, "w") as handle:
            handle.write("mode\tcorner\tclock\tclock_gate\tsinks\tearliest_ns\tlatest_ns\tspread_ns"
                         "\tgate_clock_pin_ns\tleaf_depth_min\tleaf_depth_max\n")
            for row in gates:
                handle.write("\t".join(str(value) for value in row) + "\n")
        print(f"\nclock report: {len(gates)} clock gate rows in {args.gates}")

    if problems:
        for problem in problems:
            print(f"clock report: {problem}")
        print("CLOCK REPORT FAIL")
        return 1
    if not limited:
        print("clock report: the constraints set no transition limit on clock paths")
    if stages != {"route"}:
        print(f"clock report: {' and '.join(sorted(stages))} database, not routed, so the figures are estimates")
        if not args.judge_before_routing:
            print("CLOCK REPORT ESTIMATE")
            return 0
    failed = False
    if over:
        print(f"clock report: {len(over)} clock pins over their transition limit")
        failed = True
    for line in beyond_tree:
        print(f"clock report: {line}")
        failed = True
    if failed:
        print("CLOCK REPORT FAIL")
        return 1
    print("CLOCK REPORT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
