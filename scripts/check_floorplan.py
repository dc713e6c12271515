#!/usr/bin/env python3
import argparse
import fnmatch
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from design_data import pin_edge, read_lefs  # noqa: E402

# TARGETS
ASPECT_RATIO = 1.5
ASPECT_TOLERANCE = 0.01
BAND_UTILIZATION = 0.50
PLACED_UTILIZATION_LIMIT = 0.60
HALO_PIN_EDGE = 40.0
HALO_OTHER_EDGE = 10.0
ROWS = {"N": ["u_sv3", "u_ts0", "u_ts1"], "M": ["u_cfg", "u_ts2", "u_ts3"], "S": ["u_sv0", "u_sv1", "u_sv2"]}
ROW_FACING = {"N": "S", "M": "N", "S": "N"}
ALLOWED_ORIENTS = {"N", "FS"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
MAX_STRIPE_WIDTH = 0.58
PAD_MIN_SIGNAL_PINS = 5
PAD_SITES = 1
SCAN_CHAINS = 8
SCAN_BALANCE = 0.10
SPARE_REACH = 150.0
SPARE_SHARE = 0.02
SPARE_KINDS = {
    "nand2": r"^sg13g2_nand2_\d$", "nor2": r"^sg13g2_nor2_\d$", "inv": r"^sg13g2_inv_\d+$",
    "mux2": r"^sg13g2_mux2_\d$", "xor2": r"^sg13g2_x(n)?or2_\d$", "a21o": r"^sg13g2_(a21o|o21ai|a21oi)_\d$",
    "buf4": r"^sg13g2_buf_(4|8|16)$", "flop": r"^sg13g2_sdfrbpq?_\d$",
}
SPARE_TIE = r"^sg13g2_tielo$"
REGISTER_MASTERS = r"^sg13g2_(s?dfr|dll|dlh)"
PIN_SIDES = {
    "W": ["ing_*", "core_clk"],
    "E_A": ["dreq_*"],
    "E_B": ["res_*"],
    "S": ["apb_*", "pclk", "presetn", "core_rst_n", "scan_*", "test_mode"],
}

# DEF orientation of the south edge after placement, for the orientations used.
SOUTH_EDGE_AFTER = {"N": "S", "FS": "N", "S": "N", "FN": "S"}


class Results:
    def __init__(self):
        self.failed = 0

    def check(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failed += 1


def unescape(name):
    return name.replace("\\", "")


def read_def(path, with_nets):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "blockages": [], "special_layers": set(), "nets": {}}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) / design["units"] for value in die.groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S):
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        entry = {"master": match.group(2)}
        if place:
            entry.update(status=place.group(1), x=int(place.group(2)) / design["units"],
                         y=int(place.group(3)) / design["units"], orient=place.group(4))
        design["components"][unescape(match.group(1))] = entry
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);\s*$", section.group(1) if section else "",
                             re.S | re.M):
        body = match.group(3)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", body)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        design["pins"][unescape(match.group(1))] = {
            "layers": layers, "special": "+ SPECIAL" in body,
            "x": int(place.group(1)) / design["units"] if place else None,
            "y": int(place.group(2)) / design["units"] if place else None}
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for match in re.finditer(r"PLACEMENT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section.group(1) if section else ""):
        design["blockages"].append([int(value) / design["units"] for value in match.groups()])
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", section.group(1)))
        widths = [(layer, int(width) / design["units"]) for layer, width in
                  re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)", section.group(1))]
        design["special_widths"] = widths
    design["signal_layers"] = set()
    if with_nets:
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1), re.S | re.M):
            body = match.group(2)
            connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
            design["nets"][unescape(match.group(1))] = connections
            design["signal_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", body))
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--spare-plan", help="the spare plan that the layout must hold")
    parser.add_argument("--spares-only", action="store_true",
                        help="check the spares alone, for a routed DEF with fill")
    parser.add_argument("--used-spares", help="the spares that a metal change used, one name first on each line")
    parser.add_argument("--floorplan-only", action="store_true",
                        help="check outline, macros, halos and pins only, for a DEF without cells")
    args = parser.parse_args()
    results = Results()
    env = os.environ

    # SETTINGS
    def setting(name):
        if name not in env:
            results.check(False, f"setting {name} is not set")
            return None
        return env[name]

    def number(name):
        value = setting(name)
        return float(value) if value is not None else float("nan")

    results.check(number("ASPECT_RATIO") == ASPECT_RATIO, f"setting ASPECT_RATIO is {ASPECT_RATIO}")
    results.check(number("BAND_UTILIZATION") == BAND_UTILIZATION,
                  f"setting BAND_UTILIZATION is {BAND_UTILIZATION}")
    results.check(number("HALO_PIN_EDGE") == HALO_PIN_EDGE and number("HALO_OTHER_EDGE") == HALO_OTHER_EDGE,
                  f"settings give halos of {HALO_PIN_EDGE:.0f} um on the pin edge and {HALO_OTHER_EDGE:.0f} um "
                  "elsewhere")
    for row, names in ROWS.items():
        results.check((setting(f"ROW_{row}") or "").split() == names, f"setting ROW_{row} is {' '.join(names)}")
    rules_path = os.path.join(env.get("MFG_TCL_DIR", ""), "rules.json")
    rules = json.load(open(rules_path)) if os.path.isfile(rules_path) else {}
    results.check(rules.get("pad_min_signal_pins") == PAD_MIN_SIGNAL_PINS and rules.get("pad_sites") == PAD_SITES,
                  f"rules pad cells of {PAD_MIN_SIGNAL_PINS} signal pins or more by {PAD_SITES} site a side")
    results.check(number("SCAN_CHAINS") == SCAN_CHAINS, f"setting SCAN_CHAINS is {SCAN_CHAINS}")
    results.check(number("GRID_STRIPE_WIDTH") <= MAX_STRIPE_WIDTH,
                  f"setting GRID_STRIPE_WIDTH is at most {MAX_STRIPE_WIDTH} um")
    layers = [setting("MIN_ROUTING_LAYER"), setting("MAX_ROUTING_LAYER"),
              setting("PIN_LAYER_EAST_WEST"), setting("PIN_LAYER_SOUTH")]
    results.check(all(layer in SIGNAL_LAYERS for layer in layers) and layers[1] == SIGNAL_LAYERS[-1],
                  f"settings route signals and place pins on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]} only")

    design = read_def(args.def_file, not args.floorplan_only)
    if args.spares_only:
        check_spares(design, args.spare_plan, results, args.used_spares)
        return finish(results)
    macros_lef = read_lefs(env.get("MACRO_LEFS", "").split())
    cells_lef = read_lefs(env.get("CELL_LEF", "").split())

    # OUTLINE
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    ratio = (die_x2 - die_x1) / (die_y2 - die_y1)
    results.check(abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
                  f"outline {die_x2 - die_x1:.2f} x {die_y2 - die_y1:.2f} um, ratio {ratio:.3f}")

    # MACROS
    macros = {}
    for name, component in design["components"].items():
        if component["master"] in macros_lef:
            lef = macros_lef[component["master"]]
            width, height = lef.width, lef.height
            if component.get("orient") in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = [component["x"], component["y"], component["x"] + width, component["y"] + height]
            wrapper = name.split(".")[-2] if "." in name else name
            macros[wrapper] = dict(component, name=name, box=box, lef=lef)
    expected = {name for names in ROWS.values() for name in names}
    results.check(set(macros) == expected, f"{len(macros)} macros, one in each wrapper of the plan")
    for row, names in ROWS.items():
        for wrapper in names:
            macro = macros.get(wrapper)
            if macro is None:
                continue
            orient = macro.get("orient")
            facing = None
            if orient in SOUTH_EDGE_AFTER:
                edge = pin_edge(macro["lef"])
                flips = {"S": SOUTH_EDGE_AFTER[orient], "N": "S" if SOUTH_EDGE_AFTER[orient] == "N" else "N"}
                facing = flips.get(edge, edge)
            results.check(orient in ALLOWED_ORIENTS and facing == ROW_FACING[row],
                          f"{macro['name']} row {row} at {orient}, pins face {facing} "
                          f"(plan: {ROW_FACING[row]})")
            results.check(macro.get("status") in ("FIXED", "COVER"), f"{macro['name']} is fixed")
            x1, y1, x2, y2 = macro["box"]
            results.check(x1 >= die_x1 and y1 >= die_y1 and x2 <= die_x2 and y2 <= die_y2,
                          f"{macro['name']} lies inside the die")
    boxes = list(macros.values())
    overlaps = [(a["name"], b["name"]) for index, a in enumerate(boxes) for b in boxes[index + 1:]
                if a["box"][0] < b["box"][2] and b["box"][0] < a["box"][2]
                and a["box"][1] < b["box"][3] and b["box"][1] < a["box"][3]]
    results.check(not overlaps, f"no macros overlap {overlaps[:2] if overlaps else ''}")
    top_row = [macros[w]["box"][3] for w in ROWS["N"] if w in macros]
    bottom_row = [macros[w]["box"][1] for w in ROWS["S"] if w in macros]
    if top_row and bottom_row:
        results.check(max(top_row) >= die_y2 - 2 * HALO_OTHER_EDGE and min(bottom_row) <= die_y1 + 2 * HALO_OTHER_EDGE,
                      "row N sits on the north edge and row S on the south edge")

    # HALOS
    halos = {}
    for row, names in ROWS.items():
        for wrapper in names:
            if wrapper not in macros:
                continue
            x1, y1, x2, y2 = macros[wrapper]["box"]
            margin = {side: HALO_OTHER_EDGE for side in "NSEW"}
            margin[ROW_FACING[row]] = HALO_PIN_EDGE
            halo = [x1 - margin["W"], y1 - margin["S"], x2 + margin["E"], y2 + margin["N"]]
            halos[wrapper] = halo
            covered = any(b[0] <= halo[0] + 0.01 and b[1] <= halo[1] + 0.01 and b[2] >= halo[2] - 0.01
                          and b[3] >= halo[3] - 0.01 for b in design["blockages"])
            results.check(covered, f"{macros[wrapper]['name']} halo is blocked "
                          f"({margin[ROW_FACING[row]]:.0f} um on its pin edge)")

    # PINS
    band_a = band_b = south_channel = None
    if all(w in macros for names in ROWS.values() for w in names):
        band_a = (max(macros[w]["box"][3] for w in ROWS["M"]), min(macros[w]["box"][1] for w in ROWS["N"]))
        band_b = (max(macros[w]["box"][3] for w in ROWS["S"]), min(macros[w]["box"][1] for w in ROWS["M"]))
        south_channel = (die_x1, min(macros[w]["box"][0] for w in ROWS["S"]) - HALO_OTHER_EDGE)
    spans = {"W": ("x", die_x1, "y", band_a), "E_A": ("x", die_x2, "y", band_a),
             "E_B": ("x", die_x2, "y", band_b), "S": ("y", die_y1, "x", south_channel)}
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    placed_sides = {}
    for name, pin in signal_pins.items():
        base = re.sub(r"\[\d+\]$", "", name)
        sides = [side for side, patterns in PIN_SIDES.items()
                 if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns)]
        if len(sides) != 1 or pin["x"] is None or spans[sides[0]][3] is None:
            placed_sides[name] = False
            continue
        edge_axis, edge_value, span_axis, span = spans[sides[0]]
        at_edge = abs(pin[edge_axis] - edge_value) < 2.0
        in_span = span[0] <= pin[span_axis] <= span[1]
        on_layer = all(layer in SIGNAL_LAYERS for layer in pin["layers"])
        placed_sides[name] = at_edge and in_span and on_layer
    wrong = sorted(name for name, good in placed_sides.items() if not good)
    results.check(bool(signal_pins) and not wrong,
                  f"{len(signal_pins) - len(wrong)} of {len(signal_pins)} signal pins on their side, over "
                  f"their band or channel, on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]} "
                  f"{wrong[:4] if wrong else ''}")
    supply_pins = {name: pin for name, pin in design["pins"].items() if pin["special"]}
    results.check(bool(supply_pins) and all(set(p["layers"]) == {SUPPLY_PIN_LAYER} for p in supply_pins.values()),
                  f"supply pins on {SUPPLY_PIN_LAYER} only")

    # ROUTING LAYERS
    results.check(CHIP_LAYER not in design["special_layers"] and CHIP_LAYER not in design["signal_layers"],
                  f"nothing drawn on {CHIP_LAYER}")
    stripes = [width for layer, width in design.get("special_widths", []) if layer == "Metal5"]
    results.check(all(width <= MAX_STRIPE_WIDTH + 1e-6 for width in stripes),
                  f"{len(stripes)} Metal5 grid shapes, widest {max(stripes, default=0):.2f} um")
    bad_signal = design["signal_layers"] - set(SIGNAL_LAYERS)
    results.check(not bad_signal, f"signal wiring on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]} only "
                  f"{sorted(bad_signal) if bad_signal else ''}")

    if args.floorplan_only:
        print("note  floorplan only: band utilization, halo contents and scan chains not checked")
        return finish(results)

    # BAND UTILIZATION AND HALO CONTENTS
    split_y = sum(macros[w]["box"][1] + macros[w]["box"][3] for w in ROWS["M"]) / (2 * len(ROWS["M"]))
    regions = {"A": (split_y, die_y2), "B": (die_y1, split_y)}
    cell_area = {"A": 0.0, "B": 0.0}
    in_halo = []
    for name, component in design["components"].items():
        lef = cells_lef.get(component["master"])
        if lef is None or lef.macro_class != "CORE" or "x" not in component:
            continue
        center_x = component["x"] + lef.width / 2
        center_y = component["y"] + lef.height / 2
        cell_area["A" if center_y >= split_y else "B"] += lef.width * lef.height
        if any(h[0] < center_x < h[2] and h[1] < center_y < h[3] for h in halos.values()):
            in_halo.append(name)
    for band, (low, high) in regions.items():
        area = (die_x2 - die_x1) * (high - low)
        for halo in halos.values():
            overlap = max(0.0, min(high, halo[3]) - max(low, halo[1]))
            area -= (halo[2] - halo[0]) * overlap
        utilization = cell_area[band] / area
        results.check(utilization <= PLACED_UTILIZATION_LIMIT,
                      f"band {band} utilization {100 * utilization:.1f}% ({cell_area[band]:.0f} um2 in "
                      f"{area:.0f} um2), limit {100 * PLACED_UTILIZATION_LIMIT:.0f}% at placement")
    results.check(not in_halo, f"{len(in_halo)} standard cells inside a halo {in_halo[:3] if in_halo else ''}")

    # SCAN CHAINS
    # A chain is followed from its scan input through scan data pins,
    # lockup latches and the buffers and inverters that repair put on the
    # way. Setup repair splits a flop's output net into inverter pairs and
    # may hang the next scan input behind one, so the trace counts the
    # inversions and a link between two flops must have an even number.
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst != "PIN" and pin in ("Q", "X", "Y"):
                drivers[(inst, pin)] = net
    master = {name: c["master"] for name, c in design["components"].items()}
    scan_flops = {name for name, cell in master.items() if cell.startswith("sg13g2_sdf") and not name.startswith("spare_")}
    lockup_cell = env.get("SCAN_LOCKUP_CELL")
    pin_nets = {pin: net for net, connections in design["nets"].items()
                for inst, pin in connections if inst == "PIN"}

    def next_steps(start):
        found, stack, seen = [], [(start, False)], set()
        while stack:
            net, inverted = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in design["nets"].get(net, []):
                cell = master.get(inst, "")
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inverted))
                elif pin == "SCD" and inst in scan_flops:
                    found.append(("flop", inst, inverted))
                elif pin == "D" and cell == lockup_cell:
                    found.append(("lockup", inst, inverted))
                elif pin == "A" and cell.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                    stack.append((drivers.get((inst, "X")), inverted))
                elif pin == "A" and cell.startswith("sg13g2_inv"):
                    stack.append((drivers.get((inst, "Y")), not inverted))
        return found

    lengths = []
    chained = set()
    ends_bad = []
    for index in range(SCAN_CHAINS):
        net = pin_nets.get(f"scan_in[{index}]")
        length, last = 0, None
        for _ in range(len(scan_flops) + SCAN_CHAINS * 2):
            steps = next_steps(net)
            if len(steps) != 1 or steps[0][2]:
                break
            kind, name, _ = steps[0]
            if kind == "port":
                if name == f"scan_out[{index}]":
                    lengths.append(length)
                    if last and env.get("SCAN_SYNC_FIRST_STAGE", "stage1_q") in last:
                        ends_bad.append(last)
                break
            if kind == "flop":
                length += 1
                chained.add(name)
                last = name
            net = drivers.get((name, "Q"))
    results.check(len(lengths) == SCAN_CHAINS, f"{len(lengths)} of {SCAN_CHAINS} scan chains run from "
                  "scan_in to scan_out")
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        results.check(spread <= SCAN_BALANCE, f"chains of {min(lengths)} to {max(lengths)} flops, "
                      f"{100 * spread:.1f}% apart (limit {100 * SCAN_BALANCE:.0f}%)")
    results.check(chained == scan_flops, f"{len(chained)} of {len(scan_flops)} scan flops in a chain")
    results.check(not ends_bad, f"no chain ends on a synchronizer's first stage {ends_bad[:2] if ends_bad else ''}")
    check_spares(design, args.spare_plan, results, args.used_spares)
    return finish(results)


def check_spares(design, plan_path, results, used_path=None):
    """The spares as the plan places them, tied and apart from the design."""
    used = set()
    if used_path:
        used = {line.split()[0] for line in open(used_path) if line.strip()}
    if not plan_path or not os.path.isfile(plan_path):
        results.check(False, f"spare plan {plan_path} can be read")
        return
    plan = json.load(open(plan_path))
    components = design["components"]
    sizes = {name: (cell.width, cell.height) for name, cell in read_lefs(os.environ.get("CELL_LEF", "").split()).items()}
    results.check(plan["reach_um"] == SPARE_REACH and {k["kind"] for k in plan["kinds"]} == set(SPARE_KINDS)
                  and all(re.search(SPARE_KINDS[k["kind"]], k["master"]) for k in plan["kinds"]),
                  f"plan reaches {SPARE_REACH:.0f} um with a cluster of {', '.join(SPARE_KINDS)}")

    def centre(name):
        cell = components[name]
        width, height = sizes[cell["master"]]
        if cell.get("orient") in ("W", "E", "FW", "FE"):
            width, height = height, width
        return cell["x"] + width / 2, cell["y"] + height / 2

    spares = {name: cell for name, cell in components.items() if name.startswith("spare_")}
    tie_nets = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst in spares and re.search(SPARE_TIE, spares[inst]["master"]):
                tie_nets[net] = inst
    missing, far, loose, unfixed, driving, cluster_cells = [], [], [], [], [], {}
    planned = set()
    for cluster in plan["clusters"]:
        prefix = f"spare_{cluster['name']}_"
        cells = {name for name in spares if name.startswith(prefix)}
        cluster_cells[cluster["name"]] = cells
        for kind in plan["kinds"]:
            name = prefix + kind["kind"]
            planned.add(name)
            if name not in spares or spares[name]["master"] != kind["master"]:
                missing.append(name)
        planned.update(name for name in cells if re.search(SPARE_TIE, spares[name]["master"]))
        for name in cells:
            if "x" not in spares[name]:
                unfixed.append(name)
                continue
            if spares[name].get("status") != "FIXED":
                unfixed.append(name)
            if math.dist(centre(name), (cluster["x"], cluster["y"])) > plan["allowance_um"]:
                far.append(name)
    extra = sorted(set(spares) - planned)
    for net, connections in design["nets"].items():
        tie = tie_nets.get(net)
        for inst, pin in connections:
            if inst not in spares or inst == tie or inst in used:
                continue
            cluster = inst.split("_")[1]
            if pin == "CLK":
                continue
            if pin in ("X", "Y", "Q", "Q_N"):
                driving.append(f"{inst}/{pin}")
            elif tie is None or not tie.startswith(f"spare_{cluster}_"):
                loose.append(f"{inst}/{pin}")
    results.check(not missing and not extra, f"{len(plan['clusters'])} clusters with every kind of the plan, "
                  f"{len(spares)} spares {missing[:2]} {extra[:2]}")
    results.check(not unfixed, f"every spare is placed and fixed {unfixed[:3]}")
    results.check(not far, f"every spare within {plan['allowance_um']:g} um of its cluster's centre {far[:3]}")
    results.check(not loose, f"every spare input on a tie cell of its own cluster {loose[:3]}")
    results.check(not driving, f"no spare output drives a net {driving[:3]}"
                  + (f" but the {len(used)} that the change used" if used else ""))
    placed = [name for name, cell in components.items()
              if "x" in cell and cell["master"].startswith("sg13g2_") and not cell["master"].startswith("sg13g2_fill")
              and not cell["master"].startswith("sg13g2_decap")]
    share = len(spares) / len(placed) if placed else 1.0
    results.check(share <= SPARE_SHARE, f"{len(spares)} spares are {100 * share:.2f}% of {len(placed)} placed "
                  f"cells (limit {100 * SPARE_SHARE:.0f}%)")

    # REGISTER REACH
    # A register is in reach of a cluster when every cell of the cluster is.
    points = {cluster: [centre(name) for name in cells if "x" in spares[name]]
              for cluster, cells in cluster_cells.items()}
    worst, worst_name = 0.0, None
    for name, cell in components.items():
        if name.startswith("spare_") or "x" not in cell or not re.search(REGISTER_MASTERS, cell["master"]):
            continue
        where = centre(name)
        nearest = min((max(math.dist(where, point) for point in cluster_points)
                       for cluster_points in points.values() if cluster_points), default=float("inf"))
        if nearest > worst:
            worst, worst_name = nearest, name
    results.check(worst <= SPARE_REACH, f"every register within {SPARE_REACH:.0f} um of a whole cluster, "
                  f"worst {worst:.1f} um at {worst_name}")


def finish(results):
    print(f"{'FAILED' if results.failed else 'PASSED'}: {results.failed} checks failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
