#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
from bisect import bisect_left
from collections import defaultdict

from apply_rules import (CHIP_LAYERS, CHIP_WIRE_WIDTH, CLOCK_GATE_MASTERS, CLOCK_PORT, DRC_VALUES,
                         RESERVED_EVERY, TRUNK_LAYERS, TRUNK_WIDTH_FACTOR, layer_named, lef_layers,
                         lef_macros, padded_masters, signal_pins)

TOKEN = re.compile(r'"[^"]*"|\S+')
SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "NONDEFAULTRULES", "VIAS", "BLOCKAGES",
            "FILLS", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "SCANCHAINS", "STYLES",
            "PINPROPERTIES", "COMPONENTMASKSHIFT"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
KIT_LAYERS = "libs.tech/klayout/tech/sg13g2.lyp"


class CannotRun(Exception):
    pass


# DEF READING

def def_statements(path):
    """Statements of a DEF file as token lists, with the section each lies in."""
    section = None
    tokens = []
    with open(path) as handle:
        for line in handle:
            if "#" in line:
                line = re.sub(r"(^|\s)#.*", "", line)
            for token in TOKEN.findall(line):
                tokens.append(token)
                if token == ";":
                    statement = tokens[:-1]
                    tokens = []
                elif len(tokens) == 2 and tokens[0] == "END":
                    statement = tokens
                    tokens = []
                else:
                    continue
                if not statement:
                    continue
                if statement[0] == "END":
                    if statement[1] == section:
                        section = None
                    continue
                if statement[0] in SECTIONS and section is None and len(statement) == 2:
                    section = statement[0]
                    continue
                yield section, statement


def point_values(tokens, start, previous):
    """One '( x y [ext] )' group; '*' repeats the previous coordinate."""
    end = tokens.index(")", start)
    values = tokens[start + 1:end]
    x = previous[0] if values[0] == "*" else int(float(values[0]))
    y = previous[1] if values[1] == "*" else int(float(values[1]))
    return (x, y), end + 1


def wiring_paths(tokens, start):
    """Paths of regular wiring from the token after ROUTED, FIXED or COVER."""
    paths = []
    index = start
    count = len(tokens)
    while index < count and tokens[index] != "+":
        if tokens[index] == "NEW":
            index += 1
        path = {"layer": tokens[index], "taper": None, "points": [], "breaks": set()}
        index += 1
        while index < count and tokens[index] not in ("NEW", "+"):
            token = tokens[index]
            if token == "TAPER":
                path["taper"] = ""
                index += 1
            elif token == "TAPERRULE":
                path["taper"] = tokens[index + 1]
                index += 2
            elif token in ("STYLE", "MASK"):
                index += 2
            elif token == "(":
                previous = path["points"][-1] if path["points"] else (0, 0)
                point, index = point_values(tokens, index, previous)
                path["points"].append(point)
            elif token == "RECT":
                index = tokens.index(")", index) + 1
            elif token == "VIRTUAL":
                path["breaks"].add(len(path["points"]))
                index += 1
            else:
                index += 1
                if index < count and tokens[index] in ORIENTATIONS:
                    index += 1
        paths.append(path)
    return paths, index


def read_def(path, want_wiring=frozenset()):
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "nets": {},
              "ndr": defaultdict(dict)}
    for section, statement in def_statements(path):
        head = statement[0]
        if section is None:
            if head == "UNITS":
                design["units"] = int(statement[3])
            elif head == "DIEAREA":
                xs = [int(float(v)) for v in statement[1:] if v not in ("(", ")")][0::2]
                ys = [int(float(v)) for v in statement[1:] if v not in ("(", ")")][1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                row = {"name": statement[1], "site": statement[2], "x": int(float(statement[3])),
                       "y": int(float(statement[4])), "count": 1, "step": 0}
                if "DO" in statement:
                    row["count"] = int(statement[statement.index("DO") + 1])
                if "STEP" in statement:
                    row["step"] = int(float(statement[statement.index("STEP") + 1]))
                design["rows"].append(row)
        elif section == "COMPONENTS" and head == "-":
            component = {"master": statement[2], "placed": False}
            for status in ("PLACED", "FIXED", "COVER"):
                if status in statement:
                    at = statement.index(status)
                    component["placed"] = True
                    component["x"] = int(float(statement[at + 2]))
                    component["y"] = int(float(statement[at + 3]))
                    component["orient"] = statement[at + 5]
            design["components"][statement[1]] = component
        elif section == "NONDEFAULTRULES" and head == "-":
            for at, token in enumerate(statement):
                if token == "LAYER" and statement[at + 2] == "WIDTH":
                    design["ndr"][statement[1]][statement[at + 1]] = int(float(statement[at + 3]))
        elif section == "NETS" and head == "-":
            name = statement[1]
            net = {"pins": [], "ndr": None, "paths": [], "routed": False}
            index = 2
            while index < len(statement) and statement[index] == "(":
                net["pins"].append((statement[index + 1], statement[index + 2]))
                index = statement.index(")", index) + 1
            while index < len(statement):
                if statement[index] == "+" and index + 1 < len(statement):
                    keyword = statement[index + 1]
                    if keyword == "NONDEFAULTRULE":
                        net["ndr"] = statement[index + 2]
                        index += 3
                        continue
                    if keyword in WIRING:
                        net["routed"] = True
                        if name in want_wiring:
                            paths, index = wiring_paths(statement, index + 2)
                            net["paths"].extend(paths)
                            continue
                index += 1
            design["nets"][name] = net
    if design["die"] is None:
        raise CannotRun("the DEF has no DIEAREA")
    return design


# LEF READING

def read_lefs(paths):
    texts = []
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun(f"missing LEF {path}")
        with open(path) as handle:
            texts.append(handle.read())
    layers = lef_layers(texts[0])
    sites = {}
    for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\b", texts[0], re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    macros = {}
    for text in texts:
        macros.update(lef_macros(text))
        for name, pins in lef_pin_boxes(text).items():
            if name in macros:
                for pin, boxes in pins.items():
                    if pin in macros[name]["pins"]:
                        macros[name]["pins"][pin]["boxes"] = boxes
    return layers, sites, macros


def lef_pin_boxes(text):
    """Bounding box of each pin's shapes on every layer, in um, per master."""
    boxes = {}
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", match.group(2), re.S | re.M):
            rects = [tuple(float(value) for value in rect) for rect in
                     re.findall(r"RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)",
                                pin.group(2))]
            if rects:
                pins[pin.group(1)] = (min(r[0] for r in rects), min(r[1] for r in rects),
                                      max(r[2] for r in rects), max(r[3] for r in rects))
        boxes[match.group(1)] = pins
    return boxes


def placed_box(box, size, x, y, orient, units):
    """A box of a master, in um, placed at (x, y) database units with an orientation."""
    width, height = size
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    moved = {
        "N": lambda u, v: (u, v), "S": lambda u, v: (width - u, height - v),
        "FN": lambda u, v: (width - u, v), "FS": lambda u, v: (u, height - v),
        "W": lambda u, v: (height - v, u), "E": lambda u, v: (v, width - u),
        "FW": lambda u, v: (v, u), "FE": lambda u, v: (height - v, width - u),
    }[orient]
    points = [moved(u, v) for u, v in corners]
    return (x + round(min(p[0] for p in points) * units), y + round(min(p[1] for p in points) * units),
            x + round(max(p[0] for p in points) * units), y + round(max(p[1] for p in points) * units))


# RULE: TOPMETAL2 AND METAL5, ON THE LAYOUT'S SHAPES

def layout_regions(def_path, lef_paths, layer_names):
    import klayout.db as kdb
    import klayout.tl as ktl

    # The reader warns about every label and outline purpose that it is not
    # asked to produce.
    ktl.Logger.set_verbosity(-1)
    config = kdb.LEFDEFReaderConfiguration()
    config.lef_files = [os.path.abspath(path) for path in lef_paths]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_lef_pins = True
    config.produce_obstructions = True
    config.produce_fills = True
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_cell_outlines = False
    config.produce_regions = False
    config.produce_labels = False
    config.produce_lef_labels = False
    for suffix in ("routing_suffix", "special_routing_suffix", "via_geometry_suffix",
                   "pins_suffix", "lef_pins_suffix", "obstructions_suffix", "fills_suffix"):
        setattr(config, suffix, "")
    options = kdb.LoadLayoutOptions()
    options.lefdef_config = config
    layout = kdb.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    regions = {name: kdb.Region() for name in layer_names}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name.split(".")[0]
        if name in regions:
            regions[name].insert(top.begin_shapes_rec(index))
    for region in regions.values():
        region.merge()
    return layout.dbu, regions


def reserved_wires(die, offset, period, half_wire):
    import klayout.db as kdb

    wires = kdb.Region()
    first = die[1] - (die[1] - offset) % period
    count = 0
    y = first
    while y + half_wire <= die[3]:
        if y - half_wire >= die[1]:
            wires.insert(kdb.Box(die[0], y - half_wire, die[2], y + half_wire))
            count += 1
        y += period
    return wires, count


def metal5_checks(metal5, wires, kit, scale):
    import klayout.db as kdb

    results = {}
    on_track = metal5 & wires
    results["on_reserved_track"] = on_track.count()

    def spacing(distance, wide_width, run):
        other = metal5
        if wide_width is not None:
            half = round(wide_width * scale / 2)
            other = metal5.sized(-half).sized(half)
        pairs = wires.separation_check(other, round(distance * scale), False,
                                       kdb.Metrics.Euclidian, None,
                                       None if run is None else round(run * scale) + 1, None)
        closest = min((pair.distance() for pair in pairs.each()), default=None)
        return pairs.count(), closest

    results["M5.b"] = spacing(kit["Mn_b"], None, None)
    results["M5.e"] = spacing(kit["Mn_e"], kit["Mn_e_w"], kit["Mn_e_cr"])
    results["M5.f"] = spacing(kit["Mn_f"], kit["Mn_f_w"], kit["Mn_f_cr"])
    return results


def kit_layers(kit):
    """(layer, datatype) of every NAME.PURPOSE in the kit's layer table."""
    path = os.path.join(kit, KIT_LAYERS)
    if not os.path.isfile(path):
        raise CannotRun(f"missing kit layer table {path}")
    with open(path) as handle:
        text = handle.read()
    return {name: (int(layer), int(datatype)) for name, layer, datatype in
            re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", text)}


def gds_regions(gds_path, kit):
    """Drawn and pin Metal5, Metal5 fill and the chip's layers of a merged GDS."""
    import klayout.db as kdb

    if not os.path.isfile(gds_path):
        raise CannotRun(f"missing GDS {gds_path}")
    layers = kit_layers(kit)
    layout = kdb.Layout()
    layout.read(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"the GDS has {len(tops)} top cells")
    groups = {
        "metal5": ["Metal5.drawing", "Metal5.pin"],
        "fill": ["Metal5.filler"],
        "chip": [name for name in layers if name.split(".")[0] in CHIP_LAYERS],
    }
    regions = {}
    for group, names in groups.items():
        region = kdb.Region()
        for name in names:
            index = layout.find_layer(*layers[name])
            if index is not None:
                region += kdb.Region(tops[0].begin_shapes_rec(index))
        regions[group] = region.merged()
    return layout.dbu, regions


# RULE: PADDING

def footprint(component, macro, units):
    width = round(macro["size"][0] * units)
    height = round(macro["size"][1] * units)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def padding_check(design, macros, site_width):
    padded = set(padded_masters(macros))
    units = design["units"]
    rows = defaultdict(list)
    blocks = []
    cells = []
    widest = 0
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if macro is None:
            raise CannotRun(f"no LEF for master {component['master']} of {name}")
        if not component["placed"] or not signal_pins(macro):
            continue
        box = footprint(component, macro, units)
        if macro["class"] == "CORE":
            rows[box[1]].append((box[0], box[2], name))
            widest = max(widest, box[2] - box[0])
        else:
            blocks.append((box, name))
        if component["master"] in padded:
            cells.append((name, box))
    for row in rows.values():
        row.sort()
    starts = {y: [entry[0] for entry in row] for y, row in rows.items()}

    # Cells in a row do not overlap, so only those starting within one cell
    # width of the site can reach it.
    def occupant(box, left, right):
        row = rows[box[1]]
        first = bisect_left(starts[box[1]], left - widest)
        last = bisect_left(starts[box[1]], right)
        for start, end, name in row[first:last]:
            if end > left and (start, end) != (box[0], box[2]):
                return name
        for block, name in blocks:
            if block[0] < right and block[2] > left and block[1] < box[3] and block[3] > box[1]:
                return name
        return None

    violations = []
    for name, box in cells:
        left = occupant(box, box[0] - site_width, box[0])
        right = occupant(box, box[2], box[2] + site_width)
        if left or right:
            violations.append((name, left or right))
    return len(cells), violations


# RULE: CLOCK TRUNK

def trunk_nets(design, macros, clock_port):
    pin_net = {}
    start = None
    for net_name, net in design["nets"].items():
        for owner, pin in net["pins"]:
            if owner == "PIN":
                if pin == clock_port:
                    start = net_name
            else:
                pin_net[(owner, pin)] = net_name
    if start is None:
        raise CannotRun(f"no net on the {clock_port} port")
    trunk = []
    gate_inputs = 0
    registers = []
    pending = [start]
    while pending:
        net_name = pending.pop(0)
        if net_name in trunk:
            continue
        trunk.append(net_name)
        for owner, pin in design["nets"][net_name]["pins"]:
            if owner == "PIN":
                continue
            master = design["components"][owner]["master"]
            info = macros[master]["pins"].get(pin, {})
            if info.get("direction") != "INPUT":
                continue
            if master in CLOCK_GATE_MASTERS:
                gate_inputs += 1
                continue
            inputs = [p for p in signal_pins(macros[master])
                      if macros[master]["pins"][p]["direction"] == "INPUT"]
            outputs = [p for p in signal_pins(macros[master])
                       if macros[master]["pins"][p]["direction"] == "OUTPUT"]
            if len(inputs) == 1 and len(outputs) == 1 and (owner, outputs[0]) in pin_net:
                pending.append(pin_net[(owner, outputs[0])])
            else:
                registers.append(owner)
    return trunk, gate_inputs, registers


def net_pin_boxes(design, macros, net):
    """Layout boxes of the cell pins on a net, in database units."""
    units = design["units"]
    boxes = []
    for owner, pin in net["pins"]:
        component = design["components"].get(owner)
        if owner == "PIN" or not component or not component["placed"]:
            continue
        macro = macros.get(component["master"], {})
        box = macro.get("pins", {}).get(pin, {}).get("boxes")
        if box:
            boxes.append(placed_box(box, macro["size"], component["x"], component["y"],
                                    component["orient"], units))
    return boxes


def over_pin(start, end, boxes, reach):
    """Whether a wire piece lies over one pin's box, grown by reach on each side."""
    for x1, y1, x2, y2 in boxes:
        if all(x1 - reach <= x <= x2 + reach and y1 - reach <= y <= y2 + reach for x, y in (start, end)):
            return True
    return False


def trunk_check(design, layers, macros, trunk, access_length):
    units = design["units"]
    default_width = {layer["name"]: round(layer["width"] * units)
                     for layer in layers if layer["type"] == "ROUTING" and layer["width"]}
    required = {name: TRUNK_WIDTH_FACTOR * default_width[name] for name in TRUNK_LAYERS}
    track = {name: round(layer_named(layers, name)["pitch"] * units) for name in TRUNK_LAYERS}
    result = {"not_routed": [], "narrow": [], "off_layer": [], "longest_off_layer": 0, "over_pin": 0}
    for net_name in trunk:
        net = design["nets"][net_name]
        if not net["routed"]:
            result["not_routed"].append(net_name)
            continue
        pin_boxes = net_pin_boxes(design, macros, net)
        for path in net["paths"]:
            layer = path["layer"]
            if path["taper"] == "":
                width = default_width.get(layer, 0)
            else:
                rule = path["taper"] or net["ndr"]
                width = design["ndr"].get(rule, {}).get(layer, default_width.get(layer, 0))
            points = path["points"]
            for at in range(1, len(points)):
                if at in path["breaks"]:
                    continue
                length = abs(points[at][0] - points[at - 1][0]) + abs(points[at][1] - points[at - 1][1])
                if length == 0:
                    continue
                if layer in TRUNK_LAYERS:
                    if width >= required[layer]:
                        continue
                    # The router narrows a wire of a non-default rule where it
                    # enters a pin, over the whole length of the pin's own
                    # shape when the wire runs along it, and has no setting
                    # that keeps the width there. A taper is allowed as far as
                    # a way into a pin may run off the trunk's layers, or where
                    # it lies over a pin of its own net, on the pin's track or
                    # the next one, and nowhere else.
                    tapered = path["taper"] is not None
                    if tapered and length <= access_length * units:
                        continue
                    if tapered and over_pin(points[at - 1], points[at], pin_boxes, track[layer]):
                        result["over_pin"] += 1
                        continue
                    result["narrow"].append((net_name, layer, width / units, length / units,
                                             points[at - 1]))
                else:
                    result["longest_off_layer"] = max(result["longest_off_layer"], length / units)
                    if length > access_length * units:
                        result["off_layer"].append((net_name, layer, length / units))
    return result


# MAIN

def main():
    parser = argparse.ArgumentParser(
        description="Check the manufacturability rules on a placed or routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2"))
    parser.add_argument("--reserved-offset", type=float,
                        help="um from the die origin to a reserved Metal5 track; default from the rows")
    parser.add_argument("--clock-port", default=CLOCK_PORT)
    parser.add_argument("--pin-access", type=float, default=1.0,
                        help="longest trunk wire off Metal4 and Metal5 taken as a way into a pin, um")
    parser.add_argument("--gds", help="the merged and filled GDS of the same layout, checked too")
    parser.add_argument("--report", help="JSON file for the figures")
    args = parser.parse_args()

    try:
        figures, failures = run_checks(args)
    except CannotRun as error:
        print(f"check_rules: cannot run: {error}")
        print("MFG FAIL")
        return 2
    if args.report:
        with open(args.report, "w") as handle:
            json.dump({"figures": figures, "failures": failures}, handle, indent=2)
    print("MFG FAIL" if failures else "MFG PASS")
    return 1 if failures else 0


def run_checks(args):
    if not os.path.isfile(args.def_file):
        raise CannotRun(f"missing DEF {args.def_file}")
    with open(os.path.join(args.kit, DRC_VALUES)) as handle:
        kit = json.load(handle)["drc_rules"]
    layers, sites, macros = read_lefs(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    figures = {}
    failures = []

    def report(rule, figure, text, ok, detail=""):
        figures[rule] = figure
        if not ok:
            failures.append(rule)
        print(f"{'pass' if ok else 'FAIL'}  {rule:<18} {str(figure):>7}  {text}{detail}")

    # TOPMETAL2
    metal5 = layer_named(layers, "Metal5")
    dbu, regions = layout_regions(args.def_file, args.lef, ("Metal5",) + CHIP_LAYERS)
    scale = 1.0 / dbu
    chip_shapes = sum(regions[name].count() for name in CHIP_LAYERS)
    report("chip_layers", chip_shapes, "shapes on TopVia2 and TopMetal2, none allowed", chip_shapes == 0)

    # PADDING
    if not design["rows"]:
        raise CannotRun("the DEF has no rows")
    site_width = design["rows"][0]["step"] or round(sites[design["rows"][0]["site"]][0] * units)
    padded_count, padding_violations = padding_check(design, macros, site_width)
    detail = ""
    if padding_violations:
        name, neighbour = padding_violations[0]
        detail = f" (first: {name} beside {neighbour})"
    report("padding", len(padding_violations),
           f"of {padded_count} cells with five or more signal pins lack a free site on a side",
           not padding_violations, detail)

    # RAIL PHASE AND RESERVED TRACKS
    period = round(RESERVED_EVERY * metal5["pitch"] * units)
    rail_phase = design["rows"][0]["y"] % period
    offset = (rail_phase + period // 2) % period
    if args.reserved_offset is not None:
        offset = round(args.reserved_offset * units) % period
    off_phase = [row["name"] for row in design["rows"]
                 if (row["y"] + period // 2) % period != offset]
    report("rail_phase", len(off_phase),
           f"of {len(design['rows'])} rows have rails off the midpoint between reserved tracks",
           not off_phase)

    def to_layout(value):
        return round(value / units * scale)

    die = tuple(to_layout(value) for value in design["die"])
    wires, track_count = reserved_wires(die, to_layout(offset), to_layout(period),
                                        round(CHIP_WIRE_WIDTH * scale / 2))
    figures["reserved_tracks"] = track_count
    print(f"      {track_count} reserved Metal5 tracks, {CHIP_WIRE_WIDTH} um wide, from"
          f" {offset / units} um every {period / units} um")
    results = metal5_checks(regions["Metal5"], wires, kit, scale)
    report("reserved_track", results["on_reserved_track"], "Metal5 shapes on reserved tracks",
           results["on_reserved_track"] == 0)
    for rule, label in (("M5.b", f"under {kit['Mn_b']} um to a reserved wire"),
                        ("M5.e", f"under {kit['Mn_e']} um to a reserved wire, beside width >"
                                 f" {kit['Mn_e_w']} um over a run > {kit['Mn_e_cr']} um"),
                        ("M5.f", f"under {kit['Mn_f']} um to a reserved wire, beside width >"
                                 f" {kit['Mn_f_w']} um over a run > {kit['Mn_f_cr']} um")):
        count, closest = results[rule]
        detail = f" (closest {closest / scale:.3f} um)" if closest is not None else ""
        report(rule, count, label, count == 0, detail)

    # MERGED GDS
    # Fill lives in the GDS alone, so the reserved tracks and the chip's
    # layers are checked again there. Filler is held to the kit's fill
    # spacing from the chip's wire, and drawn Metal5 fill, like every drawn
    # shape, to the plain and wide-metal spacings.
    if args.gds:
        gds_dbu, gds = gds_regions(args.gds, args.kit)
        if abs(gds_dbu - dbu) > 1e-9:
            raise CannotRun(f"the GDS unit {gds_dbu} differs from the DEF's {dbu}")
        chip_shapes = gds["chip"].count()
        report("gds_chip_layers", chip_shapes, "GDS shapes on TopVia2 and TopMetal2, none allowed",
               chip_shapes == 0)
        on_track = (gds["metal5"] + gds["fill"]).merged() & wires
        report("gds_reserved_track", on_track.count(), "GDS Metal5 and Metal5 fill shapes on reserved tracks",
               on_track.is_empty())
        results = metal5_checks(gds["metal5"], wires, kit, scale)
        for rule, label in (("M5.b", f"GDS Metal5 under {kit['Mn_b']} um to a reserved wire"),
                            ("M5.e", f"GDS Metal5 under {kit['Mn_e']} um to a reserved wire, wide"),
                            ("M5.f", f"GDS Metal5 under {kit['Mn_f']} um to a reserved wire, very wide")):
            count, closest = results[rule]
            detail = f" (closest {closest / scale:.3f} um)" if closest is not None else ""
            report(f"gds_{rule}", count, label, count == 0, detail)
        pairs = wires.separation_check(gds["fill"], round(kit["MFil_c"] * scale))
        closest = min((pair.distance() for pair in pairs.each()), default=None)
        detail = f" (closest {closest / scale:.3f} um)" if closest is not None else ""
        report("gds_M5Fil.c", pairs.count(), f"Metal5 fill under {kit['MFil_c']} um to a reserved wire",
               pairs.count() == 0, f" ({gds['fill'].count()} fill shapes){detail}")

    # CLOCK TRUNK
    trunk, gate_inputs, registers = trunk_nets(design, macros, args.clock_port)
    design = read_def(args.def_file, want_wiring=frozenset(trunk))
    result = trunk_check(design, layers, macros, trunk, args.pin_access)
    print(f"      clock trunk: {len(trunk)} nets from {args.clock_port} to {gate_inputs}"
          f" clock-gate inputs")
    if registers:
        print(f"      note: {len(registers)} other loads hang on the trunk, such as {registers[0]}")
    report("trunk_gates", gate_inputs, "clock-gate inputs reached by the trunk", gate_inputs > 0)
    detail = f" (not routed: {result['not_routed'][0]})" if result["not_routed"] else ""
    report("trunk_routed", len(result["not_routed"]), "trunk nets not routed",
           not result["not_routed"], detail)
    widths = ", ".join(f"{layer} {TRUNK_WIDTH_FACTOR * layer_named(layers, layer)['width']:.2f} um"
                       for layer in TRUNK_LAYERS)
    detail = ""
    if result["narrow"]:
        net_name, layer, width, length, (x, y) = result["narrow"][0]
        detail = (f" (first: {net_name}, {length:.2f} um at {width:.2f} um on {layer}"
                  f" from {x / units:.3f} {y / units:.3f})")
    report("trunk_width", len(result["narrow"]), f"trunk wires narrower than {widths}",
           not result["narrow"], detail)
    if result["over_pin"]:
        print(f"      note: {result['over_pin']} tapered trunk wires lie over the pins that they enter")
    report("trunk_layers", len(result["off_layer"]),
           f"trunk wires off {' and '.join(TRUNK_LAYERS)} longer than {args.pin_access} um",
           not result["off_layer"], f" (longest {result['longest_off_layer']:.2f} um)")
    return figures, failures


if __name__ == "__main__":
    sys.exit(main())
