import argparse
import json
import re
import sys
from pathlib import Path

KINDS = ("nofill", "fill")
KIND_TITLES = {"nofill": "no fill", "fill": "fill"}
METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
LIMITS = ("slew", "capacitance", "fanout")
UNITS = ["1ns", "1pF"]

# Sign-off slack items that count as the worst late and early checks.
LATE_ITEMS = ("setup", "output_setup", "recovery")
EARLY_ITEMS = ("hold", "output_hold", "removal")
# A failing item adds the count of failing endpoints and their total.
ITEM_TEXT = re.compile(r"(-?[\d.]+(?:e-?\d+)?) ns \(at least -?[\d.]+\), (\S+) to (\S+)"
                       r"(?:; \d+ of \d+ endpoints miss, by [\d.]+ ns in all)?")


# PARASITICS

def read_spef(path):
    """Total capacitance of every net in pF, by name."""
    names = {}
    totals = {}
    unit = None
    scale = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
    section = None
    with open(path) as text:
        for line in text:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * scale[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                words = line.split()
                totals[words[1]] = float(words[2])
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1].replace("\\", "")
                else:
                    section = None
    if unit is None or not totals:
        raise ValueError(f"{path} holds no capacitance unit or no nets")
    return {names.get(key, key): value * unit for key, value in totals.items()}


def spef_units(path):
    """The unit lines of a SPEF header, by keyword."""
    units = {}
    with open(path, errors="replace") as text:
        for line in text:
            if line.startswith(("*NAME_MAP", "*D_NET")):
                break
            words = line.split()
            if words and words[0] in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
                units[words[0][1:]] = words[1:]
    return units


def capacitance_unit(units, path):
    """The capacitance unit of a SPEF header in pF."""
    words = units.get("C_UNIT", [])
    if len(words) != 2 or words[1].upper() != "PF" or not re.fullmatch(r"\d+(?:\.\d+)?", words[0]):
        raise ValueError(f"{path} gives no capacitance unit in PF ({' '.join(words) or 'none'})")
    return float(words[0])


def write_corner(args):
    """A copy of the extraction with the capacitance unit of sign-off's SPEF of the corner."""
    try:
        extracted, signoff = spef_units(args.spef), spef_units(args.signoff_spef)
        if capacitance_unit(extracted, args.spef) != 1:
            raise ValueError(f"{args.spef} is not at nominal RC ({' '.join(extracted['C_UNIT'])})")
        scale = capacitance_unit(signoff, args.signoff_spef)
        for key in ("T_UNIT", "R_UNIT", "L_UNIT"):
            if extracted.get(key) != signoff.get(key):
                raise ValueError(f"{key} is {extracted.get(key)} in {args.spef} and {signoff.get(key)} in {args.signoff_spef}")
    except (OSError, ValueError) as error:
        print(f"fill-timing: FAIL {error}")
        return 1
    replaced = False
    with open(args.spef, errors="replace") as source, open(args.output, "w") as output:
        for line in source:
            if not replaced and line.startswith("*C_UNIT"):
                line = f"*C_UNIT {signoff['C_UNIT'][0]} PF\n"
                replaced = True
            output.write(line)
    print(f"fill-timing: {args.output} at C_UNIT {signoff['C_UNIT'][0]} PF, as {args.signoff_spef}")
    return 0


def compare_capacitance(args):
    caps = {"nofill": read_spef(args.nofill), "fill": read_spef(args.fill)}
    failures = []
    only = set(caps["nofill"]) ^ set(caps["fill"])
    if only:
        failures.append(f"{len(only)} nets are in one extraction alone, such as {sorted(only)[0]}")
    common = sorted(set(caps["nofill"]) & set(caps["fill"]))
    totals = {kind: sum(caps[kind][name] for name in common) for kind in KINDS}
    if totals["fill"] <= totals["nofill"]:
        failures.append(f"the total capacitance did not rise with fill ({totals['nofill']:.3f} pF, "
                        f"{totals['fill']:.3f} pF), so the extractor did not see the fill")

    # SIGN-OFF'S EXTRACTION
    # Sign-off's nominal SPEF of the same layout without fill, for
    # calibration of the router's extraction.
    signoff = {}
    try:
        if capacitance_unit(spef_units(args.signoff_spef), args.signoff_spef) != 1:
            failures.append(f"{args.signoff_spef} is not at nominal RC")
        signoff = read_spef(args.signoff_spef)
    except (OSError, ValueError) as error:
        failures.append(str(error))
    shared = [name for name in common if name in signoff]
    ratios = sorted(caps["nofill"][name] / signoff[name] for name in shared if signoff[name] > 0.005)

    named = {}
    for name in args.net:
        if name not in caps["nofill"] or name not in caps["fill"]:
            failures.append(f"net {name} is missing from an extraction")
            continue
        named[name] = [caps["nofill"][name], caps["fill"][name], signoff.get(name)]
        if caps["fill"][name] <= caps["nofill"][name]:
            failures.append(f"the capacitance of net {name} did not rise with fill")
    rises = sorted(common, key=lambda name: caps["fill"][name] - caps["nofill"][name], reverse=True)
    fell = [name for name in common if caps["fill"][name] < caps["nofill"][name]]
    result = {
        "nofill_spef": args.nofill,
        "fill_spef": args.fill,
        "signoff_spef": args.signoff_spef,
        "nets": len(common),
        "total_pf": [totals["nofill"], totals["fill"]],
        "signoff_nets": len(shared),
        "signoff_total_pf": [sum(caps["nofill"][name] for name in shared), sum(signoff[name] for name in shared)],
        "signoff_median_ratio": ratios[len(ratios) // 2] if ratios else None,
        "named": named,
        "largest_rises": [[name, caps["nofill"][name], caps["fill"][name], signoff.get(name)]
                          for name in rises[:args.top]],
        "nets_fell": len(fell),
        "nets_fell_example": fell[:5],
    }
    with open(args.output, "w") as handle:
        json.dump(result, handle, indent=2)
    print(f"capacitance: {len(common)} nets, {totals['nofill']:.3f} pF without fill, {totals['fill']:.3f} pF with fill, "
          f"{len(fell)} nets lower with fill")
    for failure in failures:
        print(f"capacitance: FAIL {failure}")
    return 1 if failures else 0


# LOGS

def read_extraction(path, failures, label):
    """Fill boxes per layer that the extraction session found in its database."""
    counts = {}
    result = {"counts": counts, "rules": None, "cuts": {}, "done": False}
    if not Path(path).is_file():
        failures.append(f"{label}: no log {path}")
        return result
    for line in Path(path).read_text(errors="replace").splitlines():
        if not line.startswith("fill-timing:"):
            continue
        words = line.split()[1:]
        if len(words) == 3 and words[0] == "fill" and words[1] in METALS and words[2].isdigit():
            counts[words[1]] = int(words[2])
        elif len(words) == 2 and words[0] == "rules":
            result["rules"] = words[1]
        elif len(words) == 4 and words[0] == "cut" and all(re.fullmatch(r"\d+(?:\.\d+)?", word) for word in words[2:]):
            result["cuts"][words[1]] = (float(words[2]), float(words[3]))
        elif words == ["done"]:
            result["done"] = True
        else:
            failures.append(f"{label}: cannot parse '{line}' in {path}")
    missing = [name for name in METALS if name not in counts]
    if missing:
        failures.append(f"{label}: no fill count for {', '.join(missing)} in {path}")
    if result["rules"] is None:
        failures.append(f"{label}: no extraction rules named in {path}")
    if not result["done"]:
        failures.append(f"{label}: the extraction session did not finish ({path})")
    return result


def read_run(path, failures, label):
    """Sections of one timer session's log."""
    run = {"libs": [], "annotation": {}, "limits": {kind: [] for kind in LIMITS}, "over": {}, "periods": {}}
    if not Path(path).is_file():
        failures.append(f"{label}: no log {path}")
        return run
    number = r"-?\d+(?:\.\d+)?"
    for line in Path(path).read_text(errors="replace").splitlines():
        if line.startswith("Error"):
            failures.append(f"{label}: {line}")
            continue
        if not line.startswith("fill-timing:"):
            continue
        words = line.split()[1:]
        if len(words) == 3 and words[:2] == ["read", "liberty"]:
            run["libs"].append(words[2])
        elif len(words) == 3 and words[0] == "read" and words[1] in ("netlist", "parasitics", "sdc"):
            run[words[1]] = words[2]
        elif len(words) == 3 and words[0] == "annotation" and words[2].isdigit():
            run["annotation"][words[1]] = int(words[2])
        elif len(words) == 4 and words[0] in ("setup", "hold") and re.fullmatch(number, words[1]):
            run[words[0]] = {"slack": float(words[1]), "start": words[2], "end": words[3]}
        elif len(words) == 4 and words[:2] in (["slew", "clock"], ["slew", "data"]) \
                and re.fullmatch(number, words[2]) and words[3] != "none":
            run[f"slew_{words[1]}"] = {"value": float(words[2]), "pin": words[3]}
        elif len(words) == 5 and words[0] == "reference" and words[1] in ("setup", "hold") \
                and (words[2] == "none" or re.fullmatch(number, words[2])):
            if words[2] == "none":
                failures.append(f"{label}: the sign-off {words[1]} path {words[3]} to {words[4]} is not timed in {path}")
            else:
                run[f"reference_{words[1]}"] = {"slack": float(words[2]), "start": words[3], "end": words[4]}
        elif len(words) == 3 and words[0] == "units":
            run["units"] = words[1:]
        elif len(words) == 3 and words[0] == "period" and re.fullmatch(number, words[2]):
            run["periods"][words[1]] = float(words[2])
        elif len(words) == 6 and words[0] == "limit" and words[1] in LIMITS \
                and all(re.fullmatch(number, word) for word in words[3:6]):
            run["limits"][words[1]].append({"pin": words[2], "value": float(words[3]), "limit": float(words[4]),
                                            "margin": float(words[5])})
        elif len(words) == 3 and words[0] == "over" and words[1] in LIMITS and words[2].isdigit():
            run["over"][words[1]] = int(words[2])
        elif words == ["done"]:
            run["done"] = True
        else:
            failures.append(f"{label}: cannot parse '{line}' in {path}")
    for section in ("netlist", "parasitics", "sdc", "units", "setup", "hold", "reference_setup", "reference_hold",
                    "slew_clock", "slew_data", "done"):
        if section not in run:
            failures.append(f"{label}: no {section.replace('_', ' ')} section in {path}")
    if run.get("units", UNITS) != UNITS:
        failures.append(f"{label}: the timer's units are {' '.join(run['units'])}, not {' '.join(UNITS)}, in {path}")
    for kind in LIMITS:
        rows, over = run["limits"][kind], run["over"].get(kind)
        if not rows:
            failures.append(f"{label}: no {kind} limit section in {path}")
        if over is None:
            failures.append(f"{label}: no count of pins over the {kind} limit in {path}")
        elif rows and (over > 0) != (min(row["margin"] for row in rows) < 0):
            failures.append(f"{label}: {over} pins over the {kind} limit, but the worst listed margin is "
                            f"{min(row['margin'] for row in rows)} in {path}")
    if not run["libs"]:
        failures.append(f"{label}: no liberty read in {path}")
    if "unannotated" not in run["annotation"]:
        failures.append(f"{label}: no annotation section in {path}")
    return run


def read_signoff(path, modes, corners, failures):
    """Worst late and early sign-off slack items of each mode and corner."""
    try:
        items = json.loads(Path(path).read_text())["checks"]["slack"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        failures.append(f"no slack items in {path} ({error})")
        return {}
    found = {}
    for item in items:
        parts = item.get("name", "").split("/")
        if len(parts) != 3 or parts[0] not in LATE_ITEMS + EARLY_ITEMS:
            continue
        check, mode, corner = parts
        match = ITEM_TEXT.fullmatch(item.get("text", ""))
        if match is None:
            failures.append(f"sign-off item {item['name']}: cannot parse '{item.get('text')}'")
            continue
        side = "setup" if check in LATE_ITEMS else "hold"
        slack = float(match.group(1))
        previous = found.get((mode, corner, side))
        if previous is None or slack < previous["slack"]:
            found[(mode, corner, side)] = {"slack": slack, "start": match.group(2), "end": match.group(3),
                                           "item": item["name"]}
    for mode in modes:
        for corner in corners:
            for side in ("setup", "hold"):
                if (mode, corner, side) not in found:
                    failures.append(f"sign-off: no {side} item for {mode} {corner} in {path}")
    return found


def write_references(args):
    """The sign-off's worst setup and hold path of each mode and corner, for the timer sessions."""
    failures = []
    found = read_signoff(args.signoff, args.mode, args.corner, failures)
    for failure in failures:
        print(f"fill-timing: FAIL {failure}")
    if failures:
        return 1
    Path(args.output).mkdir(parents=True, exist_ok=True)
    for mode in args.mode:
        for corner in args.corner:
            lines = [f"{side} {found[(mode, corner, side)]['start']} {found[(mode, corner, side)]['end']}"
                     for side in ("setup", "hold")]
            Path(args.output, f"{mode}_{corner}.paths").write_text("\n".join(lines) + "\n")
    return 0


# TABLE

def number(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def signed(value, digits=3):
    return "-" if value is None else f"{value:+.{digits}f}"


def cut_values(text):
    """Resistance per cut in ohm, by layer, from 'LAYER OHMS ...'."""
    words = text.split()
    if len(words) % 2 or not words:
        raise ValueError(f"cannot read the cut resistances '{text}'")
    return {name: float(ohms) for name, ohms in zip(words[::2], words[1::2])}


def limit_text(kind, row):
    """Value and limit of one limit row, in the table's units."""
    if kind == "capacitance":
        return f"{1000 * row['value']:.1f} fF (limit {1000 * row['limit']:.1f} fF)"
    if kind == "slew":
        return f"{row['value']:.4f} ns (limit {row['limit']:.4f} ns)"
    return f"{row['value']:.0f} (limit {row['limit']:.0f})"


def write_table(args):
    failures = []
    runs = {}
    for entry in args.run:
        key, _, path = entry.partition("=")
        kind, mode, corner = key.split(":")
        runs[(kind, mode, corner)] = read_run(path, failures, f"{KIND_TITLES[kind]} {mode} {corner}")
        runs[(kind, mode, corner)]["log"] = path
    modes = list(dict.fromkeys(key[1] for key in runs))
    corners = list(dict.fromkeys(key[2] for key in runs))
    spefs = {tuple(key.split(":")): path for key, path in (entry.partition("=")[::2] for entry in args.spef)}

    # PERIOD
    # Every run of a mode must time the clock at the period of the estimate,
    # and the sign-off report must be of the same period, so that the
    # estimate is never put on another grade's slack.
    periods = []
    for entry in args.period:
        key, _, value = entry.partition("=")
        mode, _, clock = key.partition(":")
        periods.append((mode, clock, float(value)))
    figures = {}
    try:
        figures = json.loads(Path(args.signoff).read_text())["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        failures.append(f"no figures in {args.signoff} ({error})")
    for mode, clock, period in periods:
        for (kind, run_mode, corner), run in runs.items():
            if run_mode != mode:
                continue
            seen = run["periods"].get(clock)
            if seen is None:
                failures.append(f"{KIND_TITLES[kind]} {mode} {corner}: no period of {clock} in {run['log']}")
            elif abs(seen - period) > 1e-6:
                failures.append(f"{KIND_TITLES[kind]} {mode} {corner}: {clock} timed at a period of {seen:g} ns, "
                                f"where the estimate is at {period:g} ns ({run['log']})")
        reported = figures.get(f"period_{clock}_ns")
        if not isinstance(reported, (int, float)):
            failures.append(f"{args.signoff} gives no period of {clock}")
        elif abs(reported - period) > 1e-6:
            failures.append(f"sign-off report {args.signoff} is at a {clock} period of {reported:g} ns, "
                            f"where the estimate is at {period:g} ns")

    # CORNER RC
    # Every run must have read a SPEF with the capacitance unit of sign-off's
    # SPEF of its corner.
    scales = {}
    for entry in args.signoff_spef:
        corner, _, path = entry.partition("=")
        try:
            scales[corner] = capacitance_unit(spef_units(path), path)
        except (OSError, ValueError) as error:
            failures.append(f"sign-off parasitics of {corner}: {error}")
    for corner in corners:
        if corner not in scales:
            failures.append(f"no capacitance unit of sign-off's parasitics for {corner}")

    # SESSIONS
    for (kind, mode, corner), run in runs.items():
        label = f"{KIND_TITLES[kind]} {mode} {corner}"
        tag = "_".join(corner.split("_")[:2])
        others = [lib for lib in run["libs"] if tag not in Path(lib).name]
        if others:
            failures.append(f"{label}: a library of another corner was read ({others[0]})")
        read = run.get("parasitics")
        if read is None:
            continue
        if read != spefs.get((kind, corner)):
            failures.append(f"{label}: read {read}, not {spefs.get((kind, corner))}")
        try:
            run["scale"] = capacitance_unit(spef_units(read), read)
        except (OSError, ValueError) as error:
            failures.append(f"{label}: {error}")
            continue
        if corner in scales and run["scale"] != scales[corner]:
            failures.append(f"{label}: timed at C_UNIT {run['scale']:g} PF, where sign-off takes "
                            f"{scales[corner]:g} PF at {corner} ({read})")
    for mode in modes:
        for corner in corners:
            both = [runs.get((kind, mode, corner)) for kind in KINDS]
            if None in both:
                failures.append(f"{mode} {corner}: a run with and a run without fill are both needed")
                continue
            if both[0]["annotation"] != both[1]["annotation"]:
                failures.append(f"{mode} {corner}: drivers without parasitics differ "
                                f"({both[0]['annotation']} without fill, {both[1]['annotation']} with)")

    # FILL IN THE COPY
    shapes = json.loads(Path(args.shapes).read_text())
    extractions = {kind: read_extraction(path, failures, f"{KIND_TITLES[kind]} extraction")
                   for kind, path in (entry.partition("=")[::2] for entry in args.extract)}
    for kind in KINDS:
        if kind not in extractions:
            failures.append(f"no {KIND_TITLES[kind]} extraction log given")
    fill_counts = extractions.get("fill", {}).get("counts", {})
    if fill_counts and sum(fill_counts.values()) == 0:
        failures.append("the fill copy holds no fill")
    for name in METALS:
        expected = shapes["layers"][name]["report_shapes"]
        if name in fill_counts and fill_counts[name] != expected:
            failures.append(f"the fill copy holds {fill_counts[name]} {name} fill shapes, the fill report {expected}")
        seen = extractions.get("nofill", {}).get("counts", {}).get(name, 0)
        if seen:
            failures.append(f"the copy without fill holds {seen} {name} fill shapes")
    rules = {extractions[kind]["rules"] for kind in extractions}
    if len(rules) > 1:
        failures.append(f"the extractions used different rules: {', '.join(sorted(map(str, rules)))}")

    # VIA RESISTANCE
    cuts = cut_values(args.cut_resistance)
    for kind, extraction in extractions.items():
        used = {name: after for name, (_, after) in extraction["cuts"].items()}
        if used != cuts:
            wrong = [name for name in list(cuts) + sorted(used.keys() - cuts.keys()) if used.get(name) != cuts.get(name)]
            failures.append(f"{KIND_TITLES[kind]} extraction: cut resistance of {', '.join(wrong)} is "
                            f"{', '.join(str(used.get(name, 'not set')) for name in wrong)} ohm, sign-off takes "
                            f"{', '.join(str(cuts.get(name, 'none')) for name in wrong)}")

    # NEGATIVE SLACK
    for (kind, mode, corner), run in runs.items():
        for check in ("setup", "hold"):
            if kind == "fill" and check in run and run[check]["slack"] < 0:
                failures.append(f"{check} slack with fill is negative at {mode} {corner}: "
                                f"{run[check]['slack']:.4f} ns, {run[check]['start']} to {run[check]['end']}")

    # LIMITS WITH FILL
    for (kind, mode, corner), run in runs.items():
        if kind != "fill":
            continue
        for limit in ("slew", "capacitance"):
            over = run["over"].get(limit, 0)
            worst = [row for row in run["limits"][limit] if row["margin"] < 0][:3]
            if over:
                failures.append(f"{limit} limit broken with fill at {mode} {corner}: {over} pins over, worst "
                                + ", ".join(f"{row['pin']} {limit_text(limit, row)}" for row in worst))

    # FANOUT
    # The fill adds no load, so a change here means that the two runs did
    # not time the same netlist.
    fanout_changes = []
    for mode in modes:
        for corner in corners:
            both = [runs.get((kind, mode, corner), {}) for kind in KINDS]
            seen = [(run.get("over", {}).get("fanout"), run.get("limits", {}).get("fanout")) for run in both]
            if seen[0] != seen[1]:
                fanout_changes.append((mode, corner))
                failures.append(f"fanout changed with fill at {mode} {corner}: {seen[0][0]} pins over without fill, "
                                f"{seen[1][0]} with")

    signoff = read_signoff(args.signoff, modes, corners, failures)
    capacitance = json.loads(Path(args.capacitance).read_text())

    lines = []
    out = lines.append

    # FILL
    out("Timing with the block's metal fill at sign-off's RC corners (estimate)")
    out("")
    out(f"Fill is taken from {shapes['gds']} and drawn as grounded special wiring of the ground net")
    out("in a copy of the routed database. Activ and GatPoly fill is not extracted. Both databases are")
    out(f"extracted in the router with {extractions.get('fill', {}).get('rules')}")
    out("and sign-off's via resistances, and timed in OpenSTA, one corner a session, with the kit's")
    out("libraries of that corner and the block's SDC of the mode. Each corner reads the extraction")
    out("with the capacitance unit of sign-off's SPEF of that corner, so the wire capacitance is scaled")
    out("as sign-off scales it and the resistance is not.")
    for mode, clock, period in periods:
        out(f"In {mode} mode {clock} is timed at {period:g} ns, the period of the sign-off report {args.signoff}.")
    out("Grounded fill takes all of its coupling to ground, so the capacitance it adds to each net bounds")
    out("that of floating fill from above. Slack is not bounded in the same way, because the added")
    out("capacitance slows the clock paths as well as the data paths.")
    out("")
    out(f"{'corner':<16} {'C_UNIT (PF)':>11}  sign-off SPEF")
    for entry in args.signoff_spef:
        corner, _, path = entry.partition("=")
        out(f"{corner:<16} {number(scales.get(corner), 2):>11}  {path}")
    out("")
    database = extractions.get("nofill", {}).get("cuts", {})
    out(f"{'cut layer':<10} {'database':>9} {'extracted':>9}  (ohm a cut)")
    for name in cuts:
        before = database.get(name, (None, None))[0]
        out(f"{name:<10} {number(before, 2):>9} {cuts[name]:>9.2f}")
    out("")
    out(f"{'layer':<10} {'report':>8} {'GDS':>8} {'copy':>8} {'fill um2':>11}")
    for name in ("Activ", "GatPoly") + METALS:
        row = shapes["layers"][name]
        copy = fill_counts.get(name, "-") if row["in_database"] else "-"
        out(f"{name:<10} {row['report_shapes']:>8} {row['shapes']:>8} {copy:>8} {row['fill_um2']:>11.1f}")
    report_metal = sum(shapes["layers"][name]["report_shapes"] for name in METALS)
    out(f"{'metal':<10} {report_metal:>8} {shapes['metal_shapes']:>8} {sum(fill_counts.values()):>8} "
        f"{shapes['metal_fill_um2']:>11.1f}")
    out("")

    # CAPACITANCE
    before, after = capacitance["total_pf"]
    out(f"Capacitance of {capacitance['nets']} nets at nominal RC, before the corner's scale (pF)")
    out("")
    out("The last column is sign-off's extraction of the same net without fill, at nominal RC.")
    out("")
    out(f"{'net':<40} {'no fill':>9} {'fill':>9} {'change':>8} {'sign-off':>9}")
    out(f"{'all nets':<40} {before:>9.3f} {after:>9.3f} {100 * (after / before - 1):>+7.1f}%")
    for name, (first, second, third) in list(capacitance["named"].items()) + \
            [(row[0], row[1:]) for row in capacitance["largest_rises"]]:
        change = f"{100 * (second / first - 1):>+7.1f}%" if first > 0 else "-"
        out(f"{name:<40} {first:>9.5f} {second:>9.5f} {change:>8} {number(third, 5):>9}")
    out(f"Nets with less capacitance with fill than without: {capacitance['nets_fell']}")
    ours, theirs = capacitance["signoff_total_pf"]
    out(f"Without fill, the {capacitance['signoff_nets']} nets that sign-off extracts too hold {ours:.3f} pF here "
        f"and {theirs:.3f} pF in sign-off's extraction ({100 * (ours / theirs - 1):+.1f}%; the median net over 5 fF "
        f"{100 * (capacitance['signoff_median_ratio'] - 1):+.1f}%).")
    out("")

    # SLACK
    def pair(mode, corner, section, field="slack"):
        values = [runs.get((kind, mode, corner), {}).get(section, {}).get(field) for kind in KINDS]
        change = values[1] - values[0] if None not in values else None
        return values + [change]

    out("Worst slack without fill and with fill at the corner's RC, estimate (ns)")
    out("")
    out(f"{'mode':<6} {'corner':<16} {'check':<6} {'no fill':>8} {'fill':>8} {'change':>8}")
    for mode in modes:
        for corner in corners:
            for check in ("setup", "hold"):
                before, after, change = pair(mode, corner, check)
                out(f"{mode:<6} {corner:<16} {check:<6} {number(before):>8} {number(after):>8} {signed(change):>8}")
    out("")
    for mode in modes:
        for corner in corners:
            for check in ("setup", "hold"):
                for kind in KINDS:
                    path = runs.get((kind, mode, corner), {}).get(check)
                    if path:
                        out(f"{mode} {corner} {check} {KIND_TITLES[kind]}: {path['start']} to {path['end']}")
    out("")

    # SIGN-OFF PATHS
    out(f"Worst paths of sign-off ({args.signoff}), timed in both runs, estimate (ns)")
    out("")
    out("The estimate adds the change with fill on the path to the sign-off slack.")
    out("")
    out(f"{'mode':<6} {'corner':<16} {'check':<6} {'sign-off':>9} {'no fill':>8} {'fill':>8} {'change':>8} {'estimate':>9}")
    for mode in modes:
        for corner in corners:
            for check in ("setup", "hold"):
                item = signoff.get((mode, corner, check))
                before, after, change = pair(mode, corner, f"reference_{check}")
                if item is None:
                    continue
                estimate = item["slack"] + change if change is not None else None
                if estimate is not None and estimate < 0:
                    failures.append(f"estimated {check} slack with fill is negative at {mode} {corner}: "
                                    f"{estimate:.4f} ns on sign-off's path {item['start']} to {item['end']}")
                out(f"{mode:<6} {corner:<16} {check:<6} {item['slack']:>9.3f} {number(before):>8} {number(after):>8} "
                    f"{signed(change):>8} {number(estimate):>9}")
    out("")
    for mode in modes:
        for corner in corners:
            for check in ("setup", "hold"):
                item = signoff.get((mode, corner, check))
                if item:
                    out(f"{mode} {corner} {check} ({item['item']}): {item['start']} to {item['end']}")
    out("")

    # CALIBRATION
    out("Calibration of the worst slack without fill against sign-off (ns)")
    out("")
    out("Sign-off extracts and times with its own set-up, so a difference here is one of calibration, not of fill.")
    out("")
    out(f"{'mode':<6} {'corner':<16} {'check':<6} {'sign-off':>9} {'no fill':>8} {'diff':>8}  same worst path")
    for mode in modes:
        for corner in corners:
            for check in ("setup", "hold"):
                item = signoff.get((mode, corner, check))
                path = runs.get(("nofill", mode, corner), {}).get(check)
                if item is None or path is None:
                    continue
                same = "yes" if (item["start"], item["end"]) == (path["start"], path["end"]) else "no"
                out(f"{mode:<6} {corner:<16} {check:<6} {item['slack']:>9.3f} {path['slack']:>8.3f} "
                    f"{path['slack'] - item['slack']:>+8.3f}  {same}")
    out("")

    # SLEW
    out("Worst slew without fill and with fill, estimate (ns)")
    out("")
    out(f"{'mode':<6} {'corner':<16} {'nets':<6} {'no fill':>8} {'fill':>8} {'change':>8}  pin with fill")
    for mode in modes:
        for corner in corners:
            for net in ("clock", "data"):
                before, after, change = pair(mode, corner, f"slew_{net}", "value")
                pin = runs.get(("fill", mode, corner), {}).get(f"slew_{net}", {}).get("pin", "-")
                out(f"{mode:<6} {corner:<16} {net:<6} {number(before):>8} {number(after):>8} {signed(change):>8}  {pin}")
    out("")

    # LIMITS
    for limit, unit, scale, digits in (("slew", "ns", 1, 4), ("capacitance", "fF", 1000, 1)):
        out(f"Worst pins against the {limit} limits of Liberty and the SDC, estimate ({unit})")
        out("")
        out(f"{'mode':<6} {'corner':<16} {'run':<8} {'over':>5}  {'pin':<44} {'value':>8} {'limit':>8} {'margin':>8}")
        for mode in modes:
            for corner in corners:
                for kind in KINDS:
                    run = runs.get((kind, mode, corner), {})
                    rows = run.get("limits", {}).get(limit, [])
                    over = run.get("over", {}).get(limit, "-")
                    for index, row in enumerate(rows or [None]):
                        head = f"{mode:<6} {corner:<16} {KIND_TITLES[kind]:<8} {over:>5}" if index == 0 else " " * 38
                        if row is None:
                            out(f"{head}  -")
                            continue
                        out(f"{head}  {row['pin']:<44} {scale * row['value']:>8.{digits}f} "
                            f"{scale * row['limit']:>8.{digits}f} {scale * row['margin']:>+8.{digits}f}")
        out("")

    # FANOUT
    if fanout_changes:
        out("Fanout changed with fill")
        out("")
        for mode, corner in fanout_changes:
            for kind in KINDS:
                run = runs.get((kind, mode, corner), {})
                out(f"{mode} {corner} {KIND_TITLES[kind]}: {run.get('over', {}).get('fanout')} pins over, worst "
                    + ", ".join(f"{row['pin']} {limit_text('fanout', row)}" for row in run.get("limits", {}).get("fanout", [])))
    else:
        out("Fanout is the same with and without fill in every run.")
    out("")

    # STEPS
    if args.times:
        out("Step times (s)")
        out("")
        for path in sorted(Path(args.times).glob("*.s")):
            out(f"{path.stem:<34} {float(path.read_text().split()[0]):>6.1f}")
        out("")

    out("Runs")
    out("")
    for key in sorted(runs):
        out(f"{' '.join(key)}: {runs[key]['log']} ({runs[key].get('parasitics', 'no parasitics')})")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    for failure in failures:
        print(f"fill-timing: FAIL {failure}")

    # A failed table is kept beside the output, with its failures, and the
    # output is removed so that no earlier pass stands in for it.
    output = Path(args.output)
    failed = output.with_name(f"{output.stem}.failed{output.suffix}")
    if failures:
        output.unlink(missing_ok=True)
        failed.write_text(text + "".join(f"fill-timing: FAIL {failure}\n" for failure in failures))
        return 1
    failed.unlink(missing_ok=True)
    output.write_text(text)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    capacitance = commands.add_parser("capacitance")
    capacitance.add_argument("--nofill", required=True, help="SPEF without fill")
    capacitance.add_argument("--fill", required=True, help="SPEF with fill")
    capacitance.add_argument("--signoff-spef", required=True, help="sign-off's SPEF at nominal RC")
    capacitance.add_argument("--net", action="append", default=[], help="a net whose capacitance is listed")
    capacitance.add_argument("--top", type=int, default=5, help="number of nets with the largest rise")
    capacitance.add_argument("--output", required=True)

    table = commands.add_parser("table")
    table.add_argument("--run", action="append", required=True, help="KIND:MODE:CORNER=LOG of a timer session")
    table.add_argument("--extract", action="append", required=True, help="KIND=LOG of an extraction session")
    table.add_argument("--spef", action="append", required=True, help="KIND:CORNER=SPEF that the runs must read")
    table.add_argument("--signoff-spef", action="append", required=True, help="CORNER=SPEF of the sign-off")
    table.add_argument("--cut-resistance", required=True, help="'LAYER OHMS ...' that sign-off extracts with")
    table.add_argument("--shapes", required=True, help="summary of the fill shapes taken from the GDS")
    table.add_argument("--capacitance", required=True)
    table.add_argument("--signoff", required=True, help="report.json of the sign-off")
    table.add_argument("--period", action="append", required=True,
                       help="MODE:CLOCK=NS, the period that the runs of a mode and the sign-off must have")
    table.add_argument("--times", help="folder of step times")
    table.add_argument("--output", required=True)

    references = commands.add_parser("references")
    references.add_argument("--signoff", required=True, help="report.json of the sign-off")
    references.add_argument("--mode", action="append", required=True)
    references.add_argument("--corner", action="append", required=True)
    references.add_argument("--output", required=True, help="folder for one MODE_CORNER.paths each")

    corner = commands.add_parser("corner")
    corner.add_argument("--spef", required=True, help="SPEF of the extraction, at nominal RC")
    corner.add_argument("--signoff-spef", required=True, help="sign-off's SPEF of the corner")
    corner.add_argument("--output", required=True)

    args = parser.parse_args()
    if args.command == "corner":
        sys.exit(write_corner(args))
    if args.command == "capacitance":
        sys.exit(compare_capacitance(args))
    if args.command == "references":
        sys.exit(write_references(args))
    sys.exit(write_table(args))


if __name__ == "__main__":
    main()
