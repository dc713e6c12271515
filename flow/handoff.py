import argparse
import ast
import csv
import json
import math
import re
import shutil
import sys
import textwrap
import tomllib
from pathlib import Path


# DEF READING
def read_def_header(path):
    """Units, die, row origins and signal pins of a DEF, read up to END PINS."""
    design = {"rows_y": [], "pins": []}
    pin = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows_y"].append(int(words[4]))
            elif words[0] == "-" and pin is None and "in_pins" in design:
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "layer": "", "box": None, "at": None}
            elif words[0] == "PINS":
                design["in_pins"] = True
            elif words[:2] == ["END", "PINS"]:
                break
            if pin is not None:
                if "DIRECTION" in words:
                    pin["direction"] = words[words.index("DIRECTION") + 1]
                if "USE" in words:
                    pin["use"] = words[words.index("USE") + 1]
                if "LAYER" in words and pin["box"] is None:
                    pin["layer"] = words[words.index("LAYER") + 1]
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    pin["box"] = numbers[:4]
                if "FIXED" in words or "PLACED" in words:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    pin["at"] = numbers[:2]
                if line.rstrip().endswith(";") and pin["at"] is not None:
                    design["pins"].append(pin)
                    pin = None
    return design


# PIN ORDER
EDGES = ("west", "north", "east", "south")


def pin_edge(pin, die):
    """Edge of a signal pin and its coordinate along that edge, in DEF units."""
    x, y = pin["at"]
    box = pin["box"]
    left, bottom, right, top = x + box[0], y + box[1], x + box[2], y + box[3]
    touching = {
        "west": left <= die[0],
        "east": right >= die[2],
        "south": bottom <= die[1],
        "north": top >= die[3],
    }
    edges = [edge for edge, touches in touching.items() if touches]
    if len(edges) != 1:
        return None, None
    edge = edges[0]
    along = (bottom + top) / 2 if edge in ("west", "east") else (left + right) / 2
    return edge, along


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def write_pin_order(args):
    design = read_def_header(args.def_file)
    units = design["units"]
    signals = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    widths = {}
    for pin in signals:
        port, bit = split_bit(pin["name"])
        widths[port] = widths.get(port, 0) + 1

    rows = []
    stray = []
    for pin in signals:
        edge, along = pin_edge(pin, design["die"])
        if edge is None:
            stray.append(pin["name"])
            continue
        port, bit = split_bit(pin["name"])
        rows.append({
            "edge": edge,
            "position_um": along / units,
            "port": port,
            "bit": "" if bit is None else bit,
            "width": widths[port],
            "direction": pin["direction"].lower(),
            "layer": pin["layer"],
            "x_um": pin["at"][0] / units,
            "y_um": pin["at"][1] / units,
        })

    # West and east run south to north, north and south run west to east.
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["position_um"]))
    with open(args.output, "w", newline="") as output:
        fields = ["edge", "position_um", "port", "bit", "width", "direction", "layer", "x_um", "y_um"]
        writer = csv.DictWriter(output, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        for row in rows:
            for key in ("position_um", "x_um", "y_um"):
                row[key] = f"{row[key]:.3f}"
            writer.writerow(row)

    for edge in EDGES:
        on_edge = [row for row in rows if row["edge"] == edge]
        ports = sorted({row["port"] for row in on_edge})
        layers = sorted({row["layer"] for row in on_edge})
        print(f"pins {edge:5s} {len(on_edge):4d} on {' '.join(layers) or '-'}: {' '.join(ports)}")
    print(f"pins total {len(rows)} signal pins, {len(design['pins']) - len(signals)} supply pins")
    if stray:
        print(f"FAIL {len(stray)} signal pins on no single edge: {' '.join(stray[:10])}")
        return 1
    return 0


# INTERFACE RECORD
PIN_SHAPE_FIELDS = ["pin", "use", "layer", "left_um", "bottom_um", "right_um", "top_um"]


def lef_pin_shapes(path):
    """Layer and rectangle of every port shape of every pin of an abstract, in um."""
    text = Path(path).read_text()
    rows = []
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        use = re.search(r"\bUSE (\S+) ;", body)
        layer = None
        for line in body.split("PORT", 1)[-1].splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 6:
                    raise SystemExit(f"{path}: pin {name}: unread shape {line.strip()}")
                rows.append([name, use.group(1) if use else "SIGNAL", layer,
                             *(f"{float(value):.3f}" for value in words[1:5])])
    if not rows:
        raise SystemExit(f"{path}: no pin shapes")
    return sorted(rows, key=lambda row: (row[0], row[2], *map(float, row[3:])))


def read_record(path):
    """Rows of a committed record, below its generator line."""
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# "):
        raise SystemExit(f"{path} does not begin with its generator line")
    return list(csv.reader(lines[1:]))


def write_record(args):
    rows = list(csv.reader(Path(args.pin_order).read_text().splitlines()))
    with open(args.pin_order_record, "w", newline="") as output:
        output.write(f"# Written by make handoff-record (flow/handoff.py record) from the pin order that "
                     f"make handoff (flow/handoff.py pins) made at commit {args.commit}\n")
        csv.writer(output, lineterminator="\n").writerows(rows)
    shapes = lef_pin_shapes(args.lef)
    with open(args.pin_shapes_record, "w", newline="") as output:
        output.write(f"# Written by make handoff-record (flow/handoff.py record) from the pin shapes of the "
                     f"abstract that make handoff (flow/handoff.py abstract) made at commit {args.commit}\n")
        writer = csv.writer(output, lineterminator="\n")
        writer.writerow(PIN_SHAPE_FIELDS)
        writer.writerows(shapes)
    print(f"record: {len(rows) - 1} pin order rows in {args.pin_order_record}, "
          f"{len(shapes)} pin shapes in {args.pin_shapes_record}")
    return 0


def check_interface(args):
    failures = []

    # Pin order
    recorded = read_record(args.pin_order_record)
    built = list(csv.reader(Path(args.pin_order).read_text().splitlines()))
    if recorded[:1] != built[:1]:
        failures.append(f"pin order columns {built[:1]} against the record's {recorded[:1]}")
    differing = [(index, old, new) for index, (old, new) in enumerate(zip(recorded, built)) if old != new]
    for index, old, new in differing[:10]:
        failures.append(f"pin order row {index}: record {','.join(old)}, build {','.join(new)}")
    if len(recorded) != len(built):
        failures.append(f"pin order has {len(built) - 1} rows, the record {len(recorded) - 1}")
    if differing or len(recorded) != len(built):
        count = len(differing) + abs(len(recorded) - len(built))
        failures.append(f"pin order {args.pin_order} differs from the interface record {args.pin_order_record} "
                        f"in {count} {'row' if count == 1 else 'rows'}")

    # Pin shapes
    recorded_shapes = read_record(args.pin_shapes_record)
    if recorded_shapes[:1] != [PIN_SHAPE_FIELDS]:
        failures.append(f"pin shape columns {recorded_shapes[:1]} in {args.pin_shapes_record}")
    by_pin = {}
    for source, rows in (("record", recorded_shapes[1:]), ("abstract", lef_pin_shapes(args.lef))):
        for row in rows:
            by_pin.setdefault(row[0], {"record": [], "abstract": []})[source].append(" ".join(row[1:]))
    moved = sorted(pin for pin, shapes in by_pin.items() if sorted(shapes["record"]) != sorted(shapes["abstract"]))
    for pin in moved[:10]:
        shapes = by_pin[pin]
        only_record = sorted(set(shapes["record"]) - set(shapes["abstract"]))
        only_abstract = sorted(set(shapes["abstract"]) - set(shapes["record"]))
        failures.append(f"pin {pin}: abstract {'; '.join(only_abstract) or 'nothing else'}, "
                        f"record {'; '.join(only_record) or 'nothing else'}")
    if moved:
        failures.append(f"pin shapes of {args.lef} differ from the interface record {args.pin_shapes_record} "
                        f"on {len(moved)} {'pin' if len(moved) == 1 else 'pins'}")

    print(f"interface: {len(built) - 1} pin order rows against {len(recorded) - 1} recorded, "
          f"{sum(len(shapes['abstract']) for shapes in by_pin.values())} pin shapes against "
          f"{len(recorded_shapes) - 1} recorded")
    for failure in failures[:24]:
        print(f"FAIL {failure}")
    print("interface check " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


# ABSTRACT
def reserved_tracks(design, rules):
    """Centre lines of the reserved Metal5 tracks, in DEF units.

    The rails lie midway between reserved tracks, so the tracks sit half a
    period away from the rows' phase.
    """
    units = design["units"]
    period = round(rules["reserved_period_um"] * units)
    phases = {y % period for y in design["rows_y"]}
    if len(phases) != 1:
        raise SystemExit(f"rows on {len(phases)} phases of the reserved Metal5 tracks")
    offset = (phases.pop() + period // 2) % period
    die = design["die"]
    first = die[1] + (offset - die[1]) % period
    return list(range(first, die[3], period)), period


def lef_obstructions(text):
    """Start and end of the OBS section and its rectangles by layer."""
    start = text.index("\n  OBS\n")
    end = text.index("\n  END\n", start)
    shapes = {}
    layer = None
    for line in text[start:end].splitlines():
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            shapes.setdefault(layer, [])
            continue
        match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if match:
            shapes[layer].append([float(value) for value in match.groups()])
    return start, end, shapes


def write_abstract(args):
    text = Path(args.input).read_text()
    design = read_def_header(args.def_file)
    rules = json.loads(Path(args.rules).read_text())
    units = design["units"]
    tracks, _ = reserved_tracks(design, rules)

    # The chip's wire on a reserved track must keep the kit's wide-metal
    # spacing to the blockage, because the blockage stripes are wider than
    # the rule's width threshold.
    clearance = round((rules["chip_wire_width_um"] / 2 + rules["kit_rules"]["Mn_e"]) * units)
    die = design["die"]
    stripes = []
    bottom = die[1]
    for centre in tracks:
        if centre - clearance > bottom:
            stripes.append((bottom, centre - clearance))
        bottom = centre + clearance
    if die[3] > bottom:
        stripes.append((bottom, die[3]))

    start, end, shapes = lef_obstructions(text)
    if "Metal5" not in shapes:
        raise SystemExit("the abstract has no Metal5 blockage to cut")
    lines = []
    for layer, rects in shapes.items():
        lines.append(f"    LAYER {layer} ;")
        if layer == "Metal5":
            rects = [[die[0] / units, low / units, die[2] / units, high / units] for low, high in stripes]
        for rect in rects:
            lines.append("     RECT  " + " ".join(f"{value:g}" for value in rect) + " ;")
    body = "\n  OBS\n" + "\n".join(lines)
    Path(args.output).write_text(text[:start] + body + text[end:])
    print(f"abstract: {len(tracks)} reserved Metal5 tracks left open, "
          f"{len(stripes)} Metal5 blockage stripes, clearance {clearance / units:.2f} um each side")
    return 0


def check_abstract(args):
    text = Path(args.lef).read_text()
    design = read_def_header(args.def_file)
    rules = json.loads(Path(args.rules).read_text())
    units = design["units"]
    tracks, period = reserved_tracks(design, rules)
    half_wire = rules["chip_wire_width_um"] / 2
    failures = []

    # Layers the chip owns
    for layer in rules["chip_layers"]:
        if re.search(rf"LAYER {layer} ;", text):
            failures.append(f"shapes on {layer}")

    # Pins
    # The abstract is written from the database and the pins are read from
    # its DEF, so every pin shape must lie where the DEF puts it.
    size = re.search(r"\n  SIZE (\S+) BY (\S+) ;", text)
    die = design["die"]
    if size is None or [round(float(value) * units) for value in size.groups()] != [die[2] - die[0], die[3] - die[1]]:
        failures.append(f"abstract size {size.groups() if size else None} is not the DEF's outline")
    pins = dict(re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S))
    for pin in design["pins"]:
        if pin["name"] not in pins:
            failures.append(f"pin {pin['name']} of the DEF missing")
            continue
        ports = pins[pin["name"]].split("PORT", 1)[-1]
        layers = set(re.findall(r"LAYER (\S+) ;", ports))
        if pin["use"] in ("POWER", "GROUND"):
            if layers != {"TopMetal1"}:
                failures.append(f"supply pin {pin['name']} on {sorted(layers)}")
        elif not layers <= {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}:
            failures.append(f"signal pin {pin['name']} on {sorted(layers)}")
        rects = {tuple(round(float(value) * units) for value in rect)
                 for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", ports)}
        x, y = pin["at"]
        box = pin["box"]
        if (x + box[0], y + box[1], x + box[2], y + box[3]) not in rects:
            failures.append(f"pin {pin['name']} of the abstract is not where the DEF places it")
    if len(pins) != len(design["pins"]):
        failures.append(f"{len(pins)} pins in the abstract, {len(design['pins'])} in the DEF")

    # Reserved Metal5 tracks
    _, _, shapes = lef_obstructions(text)
    blocked = 0
    for rect in shapes.get("Metal5", []):
        low, high = round(rect[1] * units), round(rect[3] * units)
        first = math.ceil((low - round(half_wire * units) - tracks[0]) / period)
        for index in range(max(first, 0), len(tracks)):
            centre = tracks[index]
            if centre - half_wire * units >= high:
                break
            if centre + half_wire * units > low:
                blocked += 1
    if blocked:
        failures.append(f"{blocked} reserved Metal5 tracks under a blockage")

    print(f"abstract: {len(pins)} pins, {len(tracks)} reserved Metal5 tracks, "
          f"{sum(len(rects) for rects in shapes.values())} blockages on {' '.join(shapes)}")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    print("abstract check " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


# GDS
def check_gds(args):
    """Pins and outline of the GDS against the DEF and the pin order."""
    import klayout.db as db

    design = read_def_header(args.def_file)
    failures = []

    # Layers of the kit's map: pin shapes, their labels and the outline
    layers = {}
    for line in Path(args.layer_map).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
            layers.setdefault(words[1][:-4], {})["label"] = (int(words[2]), int(words[3]))
        elif len(words) == 4 and words[1] == "PIN,LEFPIN":
            layers.setdefault(words[0], {})["pin"] = (int(words[2]), int(words[3]))
        elif len(words) == 4 and words[0] == "DIEAREA":
            outline_layer = (int(words[2]), int(words[3]))

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"no cell {args.top} in {args.gds}")
    scale = round(design["units"] * layout.dbu)
    if abs(design["units"] * layout.dbu - scale) > 1e-9 or scale < 1:
        raise SystemExit(f"DEF units {design['units']} per um against a GDS unit of {layout.dbu} um")

    def shapes_on(layer, kind):
        index = layout.find_layer(*layer)
        if index is None:
            return []
        return [shape for shape in top.shapes(index).each() if getattr(shape, f"is_{kind}")()]

    # Outline
    outlines = [shape.box for shape in shapes_on(outline_layer, "box")]
    die = [value * scale for value in design["die"]]
    if [[box.left, box.bottom, box.right, box.top] for box in outlines] != [die]:
        failures.append(f"outline {outlines} against the DEF's {design['die']}")

    # Labels and pin shapes
    labels = {}
    for name, entry in layers.items():
        if "label" in entry:
            for shape in shapes_on(entry["label"], "text"):
                labels.setdefault(shape.text_string, []).append((name, shape.text_pos.x, shape.text_pos.y))
    pin_boxes = {}
    for name, entry in layers.items():
        if "pin" in entry:
            pin_boxes[name] = {(box.left, box.bottom, box.right, box.top)
                               for box in (shape.bbox() for shape in shapes_on(entry["pin"], "box"))}
    position = {}
    for pin in design["pins"]:
        x, y = pin["at"]
        box = pin["box"]
        expected = (pin["layer"], x * scale, y * scale)
        found = labels.get(pin["name"], [])
        shape = tuple(value * scale for value in (x + box[0], y + box[1], x + box[2], y + box[3]))
        if shape not in pin_boxes.get(pin["layer"], set()):
            failures.append(f"pin {pin['name']}: no pin shape on {pin['layer']} at {shape}")

        # A supply pin has many straps, and its label lies on one of them.
        if pin["use"] in ("POWER", "GROUND"):
            if len(found) != 1 or found[0][0] != pin["layer"] or not any(
                    left <= found[0][1] <= right and bottom <= found[0][2] <= upper
                    for left, bottom, right, upper in pin_boxes.get(pin["layer"], set())):
                failures.append(f"supply pin {pin['name']}: label {found or 'missing'} on no {pin['layer']} pin shape")
        elif found != [expected]:
            failures.append(f"pin {pin['name']}: label {found or 'missing'}, DEF {expected}")
        position[pin["name"]] = (x / design["units"], y / design["units"])
    extra = sorted(set(labels) - set(position))
    if extra:
        failures.append(f"{len(extra)} labels that the DEF does not have, such as {' '.join(extra[:5])}")

    # Pin order
    rows = 0
    with open(args.pin_order) as table:
        for row in csv.DictReader(table):
            rows += 1
            name = row["port"] + (f"[{row['bit']}]" if row["bit"] else "")
            at = position.get(name)
            if at is None or abs(float(row["x_um"]) - at[0]) > 5e-4 or abs(float(row["y_um"]) - at[1]) > 5e-4:
                failures.append(f"pin order row {name} at ({row['x_um']}, {row['y_um']}) against {at}")
    signals = sum(1 for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND"))
    if rows != signals:
        failures.append(f"{rows} pin order rows for {signals} signal pins")

    print(f"gds: {sum(len(found) for found in labels.values())} labels, {len(design['pins'])} DEF pins, "
          f"{rows} pin order rows, outline {outlines[0] if outlines else None}")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    print("gds check " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


# CONSTRAINTS
def read_references(path):
    """Reference register and mean arrival of each clock, from the reference session."""
    session = read_session(path)
    failures = session_failures(session, slacks=False)
    if failures:
        for failure in failures[:20]:
            print(f"FAIL {failure}")
        raise SystemExit(f"reference session {path} failed")
    if not session["reference"]:
        raise SystemExit(f"reference session {path} names no reference register")
    return session["reference"], session["mean"]


def choose_references(args):
    """One reference register of each clock for all corners, from one session a corner.

    Sign-off's SDC procedure takes, at each corner alone, the register
    nearest the mean arrival. The hand-off SDC names one register for every
    corner, so its port delays differ from the block's by that register's
    distance from each corner's pick, in its late arrival on setup and its
    early arrival on hold. The register chosen is the one whose largest
    such distance is least.
    """
    sessions = {}
    for entry in args.session:
        corner, path = entry.split("=", 1)
        session = read_session(path)
        failures = session_failures(session, slacks=False)
        if failures:
            for failure in failures[:20]:
                print(f"FAIL {failure}")
            raise SystemExit(f"reference session {path} failed")
        sessions[corner] = session
    clocks = None
    for corner, session in sessions.items():
        found = {clock for clock, at in session["pick"] if at == corner}
        if not found:
            raise SystemExit(f"reference session of {corner} picks no register")
        clocks = found if clocks is None else clocks & found
        if found != clocks:
            raise SystemExit(f"reference sessions name different clocks: {sorted(found ^ clocks)}")
    lines = []
    for clock in sorted(clocks):
        arrivals = {corner: session["arrival"].get((clock, corner), {}) for corner, session in sessions.items()}
        picks = {corner: session["pick"][(clock, corner)] for corner, session in sessions.items()}
        for corner, pin in picks.items():
            if pin not in arrivals[corner]:
                raise SystemExit(f"{clock} at {corner}: the picked register {pin} has no arrival")
        pins = set.intersection(*(set(found) for found in arrivals.values()))
        if not pins:
            raise SystemExit(f"{clock}: no register clock pin has an arrival at every corner")
        # Setup reads the reference's late arrival and hold its early one.
        def distance(pin):
            return max(abs(arrivals[corner][pin][edge] - arrivals[corner][picks[corner]][edge])
                       for corner in arrivals for edge in (0, 1))
        chosen = min(sorted(pins), key=distance)
        lines.append(f"handoff: reference {clock} {chosen}")
        for corner, session in sessions.items():
            if clock not in session["mean"] or corner not in session["mean"][clock]:
                raise SystemExit(f"{clock} at {corner}: no mean arrival")
            lines.append(f"handoff: mean {clock} {corner} {session['mean'][clock][corner]:.4f}")
        print(f"reference {clock}: {chosen}, {len(pins)} registers, largest distance from a corner's pick "
              f"{distance(chosen) * 1000:.1f} ps")
    lines.append("handoff: read sdc " + " ".join(sorted({entry for session in sessions.values()
                                                          for entry in session["read"] if entry.startswith("sdc ")})))
    lines.append("handoff: done")
    Path(args.output).write_text("\n".join(lines) + "\n")
    return 0


def tcl_number(word):
    """A number as Tcl reads it: an integer, or else a double."""
    if re.fullmatch(r"[+-]?\d+", word):
        return int(word)
    if re.fullmatch(r"[+-]?(\d+\.?\d*|\.\d+)([eE][+-]?\d+)?", word):
        return float(word)
    raise ValueError(f"'{word}' is not a number")


def number_text(value):
    """A resolved value as it goes into a command, without float noise."""
    return str(value) if isinstance(value, int) else repr(round(value, 9))


def tcl_expression(expression, scalars, given, used=None):
    """The value of an arithmetic Tcl expression over numbers and known variables.

    Only what an SDC needs for a scaled budget is taken: + - * /, double(),
    int(), parentheses, $::env(NAME) from the given variables and $NAME from
    the scalars set earlier in the file. Anything else raises ValueError.
    """
    def environment(found):
        if found.group(1) not in given:
            raise ValueError(f"{found.group(1)} is not given")
        if used is not None and found.group(1) not in used:
            used.append(found.group(1))
        return f"({given[found.group(1)]!r})"

    def scalar(found):
        if found.group(1) not in scalars:
            raise ValueError(f"${found.group(1)} is not known")
        return f"({scalars[found.group(1)]!r})"

    text = re.sub(r"\$::env\((\w+)\)", environment, expression)
    text = re.sub(r"\$\{?(\w+)\}?", scalar, text)
    operators = {ast.Add: lambda a, b: a + b, ast.Sub: lambda a, b: a - b, ast.Mult: lambda a, b: a * b,
                 ast.Div: lambda a, b: a // b if isinstance(a, int) and isinstance(b, int) else a / b}
    functions = {"double": float, "int": int}

    def value(node):
        if isinstance(node, ast.Constant) and type(node.value) in (int, float):
            return node.value
        if isinstance(node, ast.BinOp) and type(node.op) in operators:
            return operators[type(node.op)](value(node.left), value(node.right))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, (ast.USub, ast.UAdd)):
            return -value(node.operand) if isinstance(node.op, ast.USub) else value(node.operand)
        if isinstance(node, ast.Call) and isinstance(node.func, ast.Name) and node.func.id in functions \
                and len(node.args) == 1 and not node.keywords:
            return functions[node.func.id](value(node.args[0]))
        raise ValueError(f"cannot evaluate '{expression}'")

    try:
        return value(ast.parse(text.strip(), mode="eval").body)
    except SyntaxError:
        raise ValueError(f"cannot evaluate '{expression}'") from None


def resolve_variables(text, given, name):
    """The SDC text with every value taken from a given variable written out.

    given maps environment variables, such as CORE_PERIOD, to their text. A
    guard that stops the file where such a variable is missing is dropped
    together with the comment above it, which would no longer hold, and a
    note of the value takes its place. Scalars set from an expression are
    dropped, and every [expr {...}] and $NAME of a scalar in a command is
    replaced by its value. Returns the text and the variables it used.
    """
    values = {}
    for key, word in given.items():
        try:
            values[key] = tcl_number(word)
        except ValueError as error:
            raise SystemExit(f"{name}: {key}: {error}")
    scalars = {}
    used = []
    lines = []
    source = text.splitlines()
    number = 0
    while number < len(source):
        line = source[number]
        number += 1
        stripped = line.strip()
        where = f"{name} line {number}"
        if stripped.startswith("#") or not stripped:
            lines.append(line)
            continue

        guard = re.fullmatch(r"if \{!\[info exists ::env\((\w+)\)\]\} \{", stripped)
        if guard:
            body = [entry.strip() for entry in source[number:number + 2]]
            if len(body) != 2 or not body[0].startswith("error ") or body[1] != "}":
                raise SystemExit(f"{where}: unexpected guard of {guard.group(1)}")
            if guard.group(1) not in values:
                raise SystemExit(f"{where}: {guard.group(1)} is not given")
            if guard.group(1) not in used:
                used.append(guard.group(1))
            comments = []
            while lines and lines[-1].lstrip().startswith("#"):
                comments.insert(0, lines.pop())
            if comments and re.fullmatch(r"# [A-Z0-9_ ,:]+", comments[0].strip()):
                lines.append(comments[0])
            note = (f"{guard.group(1)} = {number_text(values[guard.group(1)])} in this file. Every value that the "
                    "block's SDC takes from it is written out.")
            lines += textwrap.wrap(note, 74, initial_indent="# ", subsequent_indent="# ")
            number += 2
            continue

        # A guard that stops the file on a value outside a list goes too,
        # once the given value is seen to be in the list.
        allowed = re.fullmatch(r"if \{\$::env\((\w+)\) ni \{([^{}]*)\}\} \{", stripped)
        if allowed:
            body = [entry.strip() for entry in source[number:number + 2]]
            if len(body) != 2 or not body[0].startswith("error ") or body[1] != "}":
                raise SystemExit(f"{where}: unexpected guard of {allowed.group(1)}")
            if allowed.group(1) not in given:
                raise SystemExit(f"{where}: {allowed.group(1)} is not given")
            if given[allowed.group(1)] not in allowed.group(2).split():
                raise SystemExit(f"{where}: {allowed.group(1)} = {given[allowed.group(1)]} is not one of "
                                 f"{allowed.group(2)}")
            number += 2
            continue

        try:
            setting = re.fullmatch(r"set (\w+) \[expr \{([^{}]*)\}\]", stripped)
            if setting:
                scalars[setting.group(1)] = tcl_expression(setting.group(2), scalars, values, used)
                continue
            line = re.sub(r"\[expr \{([^{}]*)\}\]",
                          lambda found: number_text(tcl_expression(found.group(1), scalars, values, used)), line)
            line = re.sub(r"\$::env\((\w+)\)",
                          lambda found: number_text(tcl_expression(found.group(0), {}, values, used)), line)
        except ValueError as error:
            raise SystemExit(f"{where}: {error}")
        line = re.sub(r"\$(\w+)", lambda found: number_text(scalars[found.group(1)])
                      if found.group(1) in scalars else found.group(0), line)
        lines.append(line)
    return "\n".join(lines) + "\n", used


def standalone_sdc(text, references, name, given):
    """The block's SDC with the sign-off SDC procedure's words written out.

    The procedure gives '-clock CLOCK -reference_pin PIN' for each clock. Those
    words and the port groups held in Tcl variables are substituted into
    every command, so that the file reads in any timer without the procedure.
    Values taken from environment variables are written out first.
    """
    text, used = resolve_variables(text, given, name)
    reference_of = {}
    objects = {}
    lines = []
    skip = 0
    for number, line in enumerate(text.splitlines(), 1):
        if skip:
            skip -= 1
            continue
        stripped = line.strip()
        if stripped.startswith("#") or not stripped:
            lines.append(line)
            continue

        # The routed block is always timed with its built tree.
        if stripped.startswith("if {[info exists ::clock_tree_built]"):
            following = text.splitlines()[number:number + 2]
            if [entry.strip() for entry in following] != ["set_propagated_clock [all_clocks]", "}"]:
                raise SystemExit(f"{name}: unexpected clock tree condition")
            lines.append("set_propagated_clock [all_clocks]")
            skip = 2
            continue

        if re.fullmatch(r"source \S*/sdc\.tcl", stripped):
            lines.append("# Port delays count from a reference register of each clock, the one")
            lines.append("# nearest the mean clock arrival at every corner of the routed block.")
            continue
        match = re.fullmatch(r"set (\w+) \[at_mean_arrival (\S+)\]", stripped)
        if match:
            clock = match.group(2)
            if clock not in references:
                raise SystemExit(f"{name}: no reference register for {clock}")
            reference_of[match.group(1)] = f"-clock {clock} -reference_pin [get_pins {{{references[clock]}}}]"
            continue
        match = re.fullmatch(r"set (\w+) (\[get_ports \{[^{}]*\}\])", stripped)
        if match:
            objects[match.group(1)] = match.group(2)
            continue

        def expand(found, table):
            if found.group(1) not in table:
                raise SystemExit(f"{name}: ${found.group(1)} is not known in: {stripped}")
            return table[found.group(1)]

        # Pin names hold '$', so the reference words go in after the check.
        words = []
        line = re.sub(r"\{\*\}\$(\w+)", lambda found: words.append(expand(found, reference_of)) or "\0", line)
        line = re.sub(r"\$(\w+)", lambda found: expand(found, objects), line)
        if re.search(r"\$|\bsource\b|at_mean_arrival|mean_clock_arrival|\binfo\b|^\s*(if|set|proc)\b", line):
            raise SystemExit(f"{name}: left as Tcl: {line.strip()}")
        for word in words:
            line = line.replace("\0", word, 1)
        lines.append(line)

    # One blank line at most where lines were taken out
    settings = "".join(f" at {key} = {given[key]}" for key in used)
    kept = [f"# Written by flow/handoff.py from {name}{settings} and the routed database", ""]
    for line in lines:
        if line.strip() or kept[-1].strip():
            kept.append(line)
    return "\n".join(kept).strip("\n") + "\n"


def write_constraints(args):
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    given = dict(entry.split("=", 1) for entry in args.var)
    written = {}
    notes = []
    for sdc, reference_log in zip(args.sdc, args.references, strict=True):
        references, means = read_references(reference_log)
        text = standalone_sdc(Path(sdc).read_text(), references, sdc, given)
        target = f"{Path(sdc).stem}{args.suffix}.sdc"
        written[Path(sdc).name] = text
        (output / target).write_text(text)
        notes.append(budget_note(resolve_variables(Path(sdc).read_text(), given, sdc)[0], target))
        for clock, pin in sorted(references.items()):
            figures = " ".join(f"{corner} {value:.3f}" for corner, value in sorted(means[clock].items()))
            print(f"constraints: {target} {clock} against {pin}, mean arrival {figures} ns")

    # The timing models count a driving cell into every arc from its port,
    # the clock port too, so their copy of the constraints has none.
    if args.model_sdc:
        model = Path(args.sdc[0]).name
        kept = [line for line in written[model].splitlines() if not line.lstrip().startswith("set_driving_cell")]
        dropped = len(written[model].splitlines()) - len(kept)
        if dropped == 0:
            raise SystemExit(f"no set_driving_cell line in {model}")
        if any("set_driving_cell" in line for line in kept):
            raise SystemExit(f"a set_driving_cell is left in {args.model_sdc}")
        Path(args.model_sdc).write_text("\n".join(kept) + "\n")
        print(f"constraints: {dropped} set_driving_cell lines left out of {args.model_sdc}")

    budgets = output / f"budgets{args.suffix}.txt"
    budgets.write_text("".join(notes))
    print(budgets.read_text(), end="")
    return 0


def budget_note(text, name):
    """Port budgets of one SDC: the delay outside the block and what is left inside."""
    periods = {clock: float(period) for clock, period in
               re.findall(r"create_clock -name (\S+) -period (\S+)", text)}
    uncertainty = {clock: float(value) for value, clock in
                   re.findall(r"set_clock_uncertainty -setup (\S+) \[get_clocks (\S+)\]", text)}
    references = dict(re.findall(r"set (\S+) \[at_mean_arrival (\S+)\]", text))
    groups = dict(re.findall(r"set (\S+) \[get_ports \{(.*?)\}\]", text))
    lines = [f"{name}: delays outside the block and budgets inside it, in ns, "
             "from the mean clock arrival at the registers"]
    delays = [line.strip() for line in text.splitlines()
              if re.match(r"\s*set_(input|output)_delay .*-max ", line)]
    for line in delays:
        found = re.fullmatch(r"(set_input_delay|set_output_delay) \{\*\}\$(\S+) -max (\S+) \$(\S+)", line)
        if found is None or found.group(2) not in references or references[found.group(2)] not in periods:
            raise SystemExit(f"{name}: no budget read from: {line}")
        command, reference, delay, target = found.groups()
        clock = references[reference]
        period = periods[clock]
        inside = period - float(delay) - uncertainty.get(clock, 0.0)
        kind = "input" if command == "set_input_delay" else "output"
        lines.append(f"  {kind:6s} {groups.get(target, target):55s} {clock:8s} period {period:5.1f} "
                     f"outside {float(delay):5.2f} inside {inside:5.2f}")
    if not delays:
        raise SystemExit(f"{name}: no port delay with -max")
    return "\n".join(lines) + "\n"


# SPEED GRADES
def check_grades(args):
    """The period of each grade against the one that its sign-off configuration sets."""
    failures = []
    for entry in args.grade:
        config, _, period = entry.rpartition("=")
        try:
            settings = tomllib.loads(Path(config).read_text())
            expected = tcl_number(period)
        except (OSError, tomllib.TOMLDecodeError, ValueError) as error:
            failures.append(f"{config}: {error}")
            continue
        setting = [(mode.get("name"), mode["vars"][args.variable]) for mode in settings.get("mode", [])
                   if args.variable in mode.get("vars", {})]
        if not setting:
            failures.append(f"{config}: no mode sets {args.variable}")
        for mode, value in setting:
            print(f"grade {config}: mode {mode} sets {args.variable} = {value}, the hand-off takes {period}")
            try:
                same = tcl_number(str(value)) == expected
            except ValueError:
                same = False
            if not same:
                failures.append(f"{config}: mode {mode} sets {args.variable} = {value}, where the hand-off takes "
                                f"{period}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("grade check " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


# CORNER PARASITICS
def write_corner_spef(args):
    """A copy of the extracted SPEF with its capacitance unit scaled, as sign-off scales it."""
    with open(args.input) as spef, open(args.output, "w") as result:
        for line in spef:
            words = line.split()
            if words[:1] in (["*NAME_MAP"], ["*D_NET"]):
                raise SystemExit(f"{args.input}: no *C_UNIT line in the header")
            if words[:1] == ["*C_UNIT"]:
                if words[1:] != ["1", "PF"]:
                    raise SystemExit(f"{args.input}: {line.strip()}, where the extraction writes *C_UNIT 1 PF")
                result.write(f"*C_UNIT {args.scale:g} PF\n")
                break
            result.write(line)
        else:
            raise SystemExit(f"{args.input}: no *C_UNIT line")
        shutil.copyfileobj(spef, result)
    print(f"spef: {args.output} at {args.scale:g} times the extracted capacitance, resistance as extracted")
    return 0


# TIMER SESSIONS
def read_session(path):
    """What a session of flow/handoff_sta.tcl printed. A line it doesn't know is kept as unparsed."""
    session = {"errors": [], "setup": [], "slack": {}, "latency": {}, "reference": {}, "mean": {},
               "pick": {}, "arrival": {}, "read": [], "done": False, "unparsed": []}
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if not line.strip():
                continue
            words = line.split()
            kind, rest = (words[1], words[2:]) if words[0] == "handoff:" and len(words) > 1 else ("", [])
            if kind == "read" and len(rest) >= 2:
                session["read"].append(" ".join(rest))
            elif kind == "sdc-error":
                session["errors"].append(" ".join(rest))
            elif words[0] == "Error:":
                session["errors"].append(line)
            elif kind == "check-setup":
                session["setup"].append(line.split("check-setup", 1)[1].strip())
            elif kind == "slack" and len(rest) == 3 and all(re.fullmatch(r"none|-?\d+\.\d+", word) for word in rest[1:]):
                session["slack"][rest[0]] = tuple(None if word == "none" else float(word) for word in rest[1:])
            elif (kind == "latency" and len(rest) == 7 and rest[1::2] == ["registers", "earliest", "latest"]
                  and re.fullmatch(r"\d+", rest[2])):
                session["latency"][rest[0]] = {"registers": int(rest[2]), "earliest": float(rest[4]),
                                               "latest": float(rest[6])}
            elif kind == "reference" and len(rest) == 2:
                session["reference"][rest[0]] = rest[1]
            elif kind == "pick" and len(rest) == 3:
                session["pick"][(rest[0], rest[1])] = rest[2]
            elif kind == "arrival" and len(rest) == 5 and all(re.fullmatch(r"-?\d+\.\d+", word) for word in rest[3:]):
                session["arrival"].setdefault((rest[0], rest[1]), {})[rest[2]] = (float(rest[3]), float(rest[4]))
            elif kind == "mean" and len(rest) == 3 and re.fullmatch(r"-?\d+\.\d+", rest[2]):
                session["mean"].setdefault(rest[0], {})[rest[1]] = float(rest[2])
            elif kind == "done" and not rest:
                session["done"] = True
            else:
                session["unparsed"].append(line)
    return session


def session_failures(session, slacks=True):
    failures = [f"read_sdc: {line}" for line in session["errors"]]
    failures += [f"unparsed: {line}" for line in session["unparsed"]]
    failures += [f"check_setup: {line}" for line in session["setup"]]
    if not any(entry.startswith("sdc ") for entry in session["read"]):
        failures.append("no SDC was read")
    if slacks and not session["slack"]:
        failures.append("no port slack was reported")
    if not session["done"]:
        failures.append("the session did not finish")
    return failures


def compare_slacks(first, second, tolerance, names):
    """Differences of the port slacks of two sessions, and what cannot be compared."""
    failures = []
    worst = {"setup": (0.0, ""), "hold": (0.0, "")}
    compared = 0
    for port in sorted(set(first) | set(second)):
        if port not in first or port not in second:
            failures.append(f"{port} is in the {names[1] if port not in first else names[0]} session only")
            continue
        for index, check in enumerate(("setup", "hold")):
            one, other = first[port][index], second[port][index]
            if one is None and other is None:
                continue
            if one is None or other is None:
                failures.append(f"{port} {check}: {names[0]} {one}, {names[1]} {other}")
                continue
            compared += 1
            difference = one - other
            if abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, port)
            if abs(difference) > tolerance:
                failures.append(f"{port} {check}: {names[0]} {one:.4f}, {names[1]} {other:.4f} ns, "
                                f"{difference * 1000:+.1f} ps")
    return failures, worst, compared


def check_sdc(args):
    session = read_session(args.log)
    failures = session_failures(session)
    timed = sum(1 for setup, hold in session["slack"].values() if setup is not None or hold is not None)
    print(f"sdc check {args.label}: {len(session['slack'])} ports, {timed} with timed paths, "
          f"{len(session['errors'])} read errors, {len(session['setup'])} check_setup lines, "
          f"{len(session['unparsed'])} unparsed lines")
    if args.against:
        block = read_session(args.against)
        failures += [f"block constraints: {failure}" for failure in session_failures(block)]
        differences, worst, compared = compare_slacks(session["slack"], block["slack"], args.tolerance,
                                                      ("hand-off", "block"))
        failures += differences
        periods = [entry.split()[1] for entry in block["read"] if entry.startswith("period ")]
        setting = f" at CORE_PERIOD = {periods[0]}" if periods else ""
        print(f"sdc check {args.label}: {compared} port slacks against the block constraints{setting}, "
              f"tolerance {args.tolerance * 1000:.0f} ps, worst setup {worst['setup'][0] * 1000:+.1f} ps "
              f"({worst['setup'][1] or '-'}), worst hold {worst['hold'][0] * 1000:+.1f} ps ({worst['hold'][1] or '-'})")
    for clock, figures in sorted(session["latency"].items()):
        print(f"sdc check {args.label}: {clock} insertion {figures['earliest']:.3f} to {figures['latest']:.3f} ns "
              f"over {figures['registers']} registers")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    print(f"sdc check {args.label} " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


# WRAPPER
def block_ports(netlist):
    """Ports of the first module of a netlist, bit by bit, with their direction."""
    text = Path(netlist).read_text()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if module is None:
        raise SystemExit(f"no module in {netlist}")
    ports = []
    for direction, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                 module.group(3), re.M):
        if high:
            step = 1 if int(low) <= int(high) else -1
            ports += [(f"{name}[{bit}]", direction) for bit in range(int(low), int(high) + step, step)]
        else:
            ports.append((name, direction))
    return module.group(1), ports


def unread_inputs(netlist, ports):
    """Input ports of the first module that no cell of the netlist reads."""
    module = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*?)\bendmodule\b", Path(netlist).read_text(), re.S)
    read = set()
    for expression in re.findall(r"\.\w+\s*\(\s*([^()]*?)\s*\)", module.group(1)):
        read.update(word.strip() for word in expression.strip("{}").split(","))
    return {port for port, direction in ports if direction == "input" and port not in read}


def port_regex(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", ".*"))


def ports_of(command):
    found = re.search(r"\[get_ports (?:\{([^{}]*)\}|([^\s\]{}]+))\]", command)
    return [port_regex(pattern) for pattern in (found.group(1) or found.group(2)).split()] if found else []


def write_wrapper(args):
    top, ports = block_ports(args.netlist)
    sdc = Path(args.sdc).read_text()
    commands = [line.strip() for line in sdc.splitlines() if line.strip() and not line.lstrip().startswith("#")]

    # PORT CLOCKS
    clock_ports = {}
    constant_ports = {}
    port_clock = {}
    for command in commands:
        words = command.split()
        if words[0] == "create_clock":
            name = words[words.index("-name") + 1]
            for pattern in ports_of(command):
                for port, _ in ports:
                    if pattern.fullmatch(port):
                        clock_ports[port] = name
        elif words[0] == "set_case_analysis":
            for pattern in ports_of(command):
                for port, _ in ports:
                    if pattern.fullmatch(port):
                        constant_ports[port] = words[1]
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = words[words.index("-clock") + 1]
            for pattern in ports_of(command):
                for port, direction in ports:
                    if pattern.fullmatch(port):
                        port_clock.setdefault(port, set()).add(clock)
    registered = []
    for port, direction in ports:
        if port in clock_ports or port in constant_ports:
            continue
        clocks = port_clock.get(port, set())
        if len(clocks) != 1:
            raise SystemExit(f"{port} has {len(clocks) or 'no'} clocks in {args.sdc}")
        flop = ("launch_" if direction == "input" else "capture_") + re.sub(r"\W", "_", port).strip("_")
        registered.append((port, direction, clocks.pop(), flop))

    # NETLIST
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    wrapper = args.top
    inputs = [port for port, _ in ports if port in clock_ports or port in constant_ports]

    def net(port):
        return port if port in inputs else "net_" + re.sub(r"\W", "_", port).strip("_")

    # The launch flops hold a constant and the capture flops drive nothing,
    # so the port paths are the only timed paths outside the block.
    lines = [f"module {wrapper} ({', '.join(inputs)});"]
    lines += [f"  input {port};" for port in inputs]
    lines += ["  wire high;"] + [f"  wire {net(port)};" for port, _ in ports if port not in inputs]
    lines.append("  sg13g2_tiehi tie_high (.L_HI(high));")
    counts = {"input": 0, "output": 0}
    for port, direction, clock, flop in registered:
        counts[direction] += 1
        if direction == "input":
            pins = f".CLK({clock}), .D(high), .RESET_B(high), .Q({net(port)})"
        else:
            pins = f".CLK({clock}), .D({net(port)}), .RESET_B(high), .Q()"
        lines.append(f"  {args.flop} {flop} ({pins});")
    buses = {}
    for port, _ in ports:
        base, bit = split_bit(port)
        buses.setdefault(base, []).append((bit, port))
    connections = []
    for base, bits in buses.items():
        if bits[0][0] is None:
            connections.append(f".{base}({net(base)})")
        else:
            ordered = [port for _, port in sorted(bits, key=lambda entry: -entry[0])]
            connections.append(f".{base}({{{', '.join(net(port) for port in ordered)}}})")
    lines.append(f"  {top} {args.instance} (" + ",\n    ".join(connections) + ");")
    lines.append("endmodule")
    (output / f"{wrapper}.v").write_text("\n".join(lines) + "\n")
    (output / f"{wrapper}.map").write_text("".join(f"{{{port}}} {direction} {flop}\n"
                                                  for port, direction, _, flop in registered))
    pins = {port: (net(port), f"{flop}:{'Q' if direction == 'input' else 'D'}", direction, args.flop)
            for port, direction, _, flop in registered}
    parasitics = []
    for entry in args.spef:
        corner, path = entry.split("=", 1)
        nets, grounded = write_wrapper_spef(path, output / f"{wrapper}_{corner}.spef", args.instance, pins, inputs,
                                            unread_inputs(args.netlist, ports))
        parasitics.append(f"wrapper: {corner} parasitics from {path}, {nets} port nets, "
                          f"{grounded} coupling capacitances of port nets grounded")

    # CONSTRAINTS
    # Clocks, modes and derates as the block has them. The model writer
    # keeps a false path from a port by leaving out its arcs, but it turns a
    # set_max_delay into a plain arc to the clock pin and leaves out every
    # exception with -to. Only the first kind is therefore given to the
    # wrapper, so that both views are timed under what the model holds.
    launch = {port: flop for port, direction, _, flop in registered if direction == "input"}
    kept = [f"# Written by flow/handoff.py from {args.sdc}"]
    dropped = []
    for command in commands:
        words = command.split()
        if words[0] in ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis",
                        "set_timing_derate"):
            kept.append(command)
        elif words[0] == "set_false_path" and command.count("[get_ports") == 1 and "-from [get_ports" in command \
                and not re.search(r"-to|-through", command):
            flops = [launch[port] for pattern in ports_of(command) for port in launch if pattern.fullmatch(port)]
            if not flops:
                raise SystemExit(f"no launch flop for: {command}")
            kept.append(re.sub(r"\[get_ports (?:\{[^{}]*\}|[^\s\]{}]+)\]", f"[get_cells {{{' '.join(flops)}}}]", command))
        elif words[0] in ("set_max_delay", "set_false_path"):
            dropped.append(command)
        elif words[0] not in ("set_driving_cell", "set_load", "set_input_delay", "set_output_delay"):
            raise SystemExit(f"no rule for the wrapper in: {command}")
    (output / f"{wrapper}.sdc").write_text("\n".join(kept) + "\n")
    print(f"wrapper: {counts['input']} launch and {counts['output']} capture flops around {top}, "
          f"{len(inputs)} ports straight through ({' '.join(inputs)})")
    print("\n".join(parasitics))
    for command in dropped:
        print(f"wrapper: left out, as the model does: {command}")
    return 0


def write_wrapper_spef(source, output, instance, pins, through, unread):
    """The block's parasitics in the wrapper's names.

    A timer reads a block's parasitics under an instance path, but it leaves
    every net that crosses the instance's boundary without them. Here each
    port net of the block becomes the wrapper's net and ends on the pin of
    its launch or capture flop, so those nets keep their wires. pins holds
    the wrapper's net, flop pin, direction and cell of each port.

    The timer grounds every coupling capacitance, but only onto a node that
    it finds on the net being read. A pin inside the instance lies on the
    block's own net there, not on the wrapper's, so the coupling at the
    block's end of each port net would be lost. Each coupling capacitance
    of a port net is therefore written as a ground capacitance on the node
    of the net itself.

    An input that no cell reads has no wire, and the extraction writes no
    net for it, so only such inputs may be missing from the file.
    """
    found = set()
    grounded = 0
    with open(source) as spef, open(output, "w") as result:
        section = ""
        current = ""
        own = set()
        port_net = False
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                result.write(line)
                continue
            if words[0].startswith("*") and not words[0][1:].isdigit():
                if words[0] not in ("*P", "*I"):
                    section = words[0]
                if words[0] == "*D_NET":
                    current, own, port_net = words[1], set(), False
                elif words[0] in ("*P", "*I"):
                    own.add(words[1])
                    port_net = port_net or words[0] == "*P"
                if words[0] == "*DESIGN":
                    line = f'*DESIGN "{instance}"\n'
                elif words[0] == "*P" and words[1] in pins:
                    net, pin, direction, cell = pins[words[1]]
                    line = f"*I {pin} {'O' if direction == 'input' else 'I'} *D {cell}\n"
                    found.add(words[1])
                elif words[0] == "*P" and words[1] not in through:
                    raise SystemExit(f"{source} line {number}: port {words[1]} is not in the wrapper")
                result.write(line)
                continue
            if section == "*NAME_MAP":
                name = words[1]
                if name in pins:
                    name = pins[name][0]
                elif name not in through:
                    name = f"{instance}/{name}"
                result.write(f"{words[0]} {name}\n")
            elif section == "*PORTS":
                if words[0] in through:
                    result.write(line)
            elif section in ("*CAP", "*RES"):
                if section == "*CAP" and port_net and len(words) == 4:
                    local = [word for word in words[1:3] if word in own or word.startswith(current + ":")]
                    if not local:
                        raise SystemExit(f"{source} line {number}: no node of net {current} in {line.strip()}")
                    words = [words[0], local[0], words[3]]
                    grounded += 1
                nodes = []
                for word in words[1:-1]:
                    if word in pins:
                        word = pins[word][1]
                    elif not word.startswith("*") and word not in through:
                        raise SystemExit(f"{source} line {number}: node {word} is not known")
                    nodes.append(word)
                result.write(" ".join([words[0], *nodes, words[-1]]) + "\n")
            else:
                result.write(line)
    missing = set(pins) - found - unread
    if missing:
        raise SystemExit(f"{len(missing)} port nets missing from {source}, such as {sorted(missing)[0]}")
    return len(found), grounded


def check_model(args):
    model = read_session(args.model)
    netlist = read_session(args.netlist)
    failures = [f"model: {failure}" for failure in session_failures(model)]
    failures += [f"netlist: {failure}" for failure in session_failures(netlist)]

    differences, worst, compared = compare_slacks(model["slack"], netlist["slack"], args.tolerance,
                                                  ("model", "netlist"))
    failures += differences

    # A model may read hold worse than the netlist by up to the tolerance,
    # but better by no more than the hold bar.
    optimistic = (0.0, "")
    for port in sorted(set(model["slack"]) & set(netlist["slack"])):
        one, other = model["slack"][port][1], netlist["slack"][port][1]
        if one is None or other is None:
            continue
        if one - other > optimistic[0]:
            optimistic = (one - other, port)
        if one - other > args.hold_bar:
            failures.append(f"{port} hold: the model reads {(one - other) * 1000:.1f} ps better than the netlist "
                            f"({one:.4f} against {other:.4f} ns), over the {args.hold_bar * 1000:.0f} ps bar")

    # Worst difference of each port group, model minus netlist
    groups = {}
    for port in sorted(set(model["slack"]) & set(netlist["slack"])):
        for index, check in enumerate(("setup", "hold")):
            one, other = model["slack"][port][index], netlist["slack"][port][index]
            if one is not None and other is not None:
                key = (split_bit(port)[0], check)
                groups[key] = max(groups.get(key, 0.0), one - other, key=abs)
    for (group, check), difference in sorted(groups.items()):
        print(f"  {group:12s} {check:5s} {difference * 1000:+8.1f} ps")
    print(f"model check {args.label}: {compared} port slacks, tolerance {args.tolerance * 1000:.0f} ps, "
          f"hold bar {args.hold_bar * 1000:.0f} ps, "
          f"worst setup {worst['setup'][0] * 1000:+.1f} ps ({worst['setup'][1] or '-'}), "
          f"worst hold {worst['hold'][0] * 1000:+.1f} ps ({worst['hold'][1] or '-'}), "
          f"most optimistic hold {optimistic[0] * 1000:+.1f} ps ({optimistic[1] or '-'})")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    print(f"model check {args.label} " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


# TIMING MODELS
def liberty_pins(path):
    """Timing groups of each pin of a Liberty cell, with the first value of each table."""
    text = Path(path).read_text()
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        body = block_at(text, match.end() - 1)
        arcs = []
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            group = block_at(body, timing.end() - 1)
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?", group)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)\"?", group)
            values = {}
            for table in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                found = re.search(rf"\b{table}\s*\([^)]*\)\s*\{{", group)
                if found:
                    numbers = re.search(r"values\s*\(\s*\"([^\"]+)\"", block_at(group, found.end() - 1))
                    if numbers:
                        values[table] = float(numbers.group(1).split(",")[0])
            arcs.append({
                "related": related.group(1).strip() if related else "",
                "type": kind.group(1).strip() if kind else "combinational",
                "values": values,
            })
        pins[name] = arcs
    return pins


def block_at(text, opening):
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise SystemExit("unbalanced braces in Liberty")


def arc_value(arcs, clock, types, tables, pick=max):
    values = [arc["values"][table] for arc in arcs if arc["related"] == clock and arc["type"] in types
              for table in tables if table in arc["values"]]
    return pick(values) if values else None


def compare_corners(args):
    corners = [entry.split("=", 1) for entry in args.lib]
    models = {name: liberty_pins(path) for name, path in corners}
    names = [name for name, _ in corners]
    ports = args.ports
    failures = []

    print("clock-to-output and setup, ns, first point of each table (least slew and load)")
    print(f"  {'port':22s} {'arc':25s} " + " ".join(f"{name:>8s}" for name in names))
    for port in ports:
        clock = args.clock_of.get(port, args.clock)
        figures = {}
        for name in names:
            arcs = models[name].get(port)
            if arcs is None:
                failures.append(f"{port} missing from the {name} model")
                continue
            figures[name] = {
                "clock-to-output": arc_value(arcs, clock, ("rising_edge",), ("cell_rise", "cell_fall")),
                "early output": arc_value(arcs, clock, ("rising_edge",), ("cell_rise", "cell_fall"), min),
                "setup": arc_value(arcs, clock, ("setup_rising",), ("rise_constraint", "fall_constraint")),
                "hold": arc_value(arcs, clock, ("hold_rising",), ("rise_constraint", "fall_constraint")),
            }
        for arc in ("clock-to-output", "early output", "setup", "hold"):
            row = [figures.get(name, {}).get(arc) for name in names]
            if all(value is None for value in row):
                continue
            print(f"  {port:22s} {arc + ' ' + clock:25s} " +
                  " ".join(f"{value:8.3f}" if value is not None else f"{'-':>8s}" for value in row))

    # Every output's clock-to-output must be faster at the fast corner.
    fast, slow = args.faster
    for port, arcs in models[slow].items():
        for clock in {arc["related"] for arc in arcs if arc["type"] == "rising_edge"}:
            slow_value = arc_value(arcs, clock, ("rising_edge",), ("cell_rise", "cell_fall"))
            fast_value = arc_value(models[fast].get(port, []), clock, ("rising_edge",), ("cell_rise", "cell_fall"))
            if fast_value is None or slow_value is None or fast_value >= slow_value:
                failures.append(f"{port} from {clock}: {fast} {fast_value} against {slow} {slow_value}")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    print("corner check " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    pins = commands.add_parser("pins")
    pins.add_argument("--def", dest="def_file", required=True)
    pins.add_argument("--output", required=True)
    pins.set_defaults(run=write_pin_order)

    record = commands.add_parser("record")
    record.add_argument("--pin-order", required=True)
    record.add_argument("--lef", required=True)
    record.add_argument("--commit", required=True, help="commit that built the views")
    record.add_argument("--pin-order-record", required=True)
    record.add_argument("--pin-shapes-record", required=True)
    record.set_defaults(run=write_record)

    interface = commands.add_parser("check-interface")
    interface.add_argument("--pin-order", required=True)
    interface.add_argument("--lef", required=True)
    interface.add_argument("--pin-order-record", required=True)
    interface.add_argument("--pin-shapes-record", required=True)
    interface.set_defaults(run=check_interface)

    abstract = commands.add_parser("abstract")
    abstract.add_argument("--input", required=True)
    abstract.add_argument("--def", dest="def_file", required=True)
    abstract.add_argument("--rules", required=True)
    abstract.add_argument("--output", required=True)
    abstract.set_defaults(run=write_abstract)

    check = commands.add_parser("check-abstract")
    check.add_argument("--lef", required=True)
    check.add_argument("--def", dest="def_file", required=True)
    check.add_argument("--rules", required=True)
    check.set_defaults(run=check_abstract)

    gds = commands.add_parser("check-gds")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--def", dest="def_file", required=True)
    gds.add_argument("--top", required=True)
    gds.add_argument("--layer-map", required=True)
    gds.add_argument("--pin-order", required=True)
    gds.set_defaults(run=check_gds)

    constraints = commands.add_parser("constraints")
    constraints.add_argument("--sdc", nargs="+", required=True)
    constraints.add_argument("--references", nargs="+", required=True, help="reference session log of each SDC")
    constraints.add_argument("--var", action="append", default=[], help="NAME=VALUE of an environment variable")
    constraints.add_argument("--suffix", default="", help="added to the name of every file written")
    constraints.add_argument("--output", required=True)
    constraints.add_argument("--model-sdc", help="copy of the first SDC for the timing models")
    constraints.set_defaults(run=write_constraints)

    grades = commands.add_parser("grades")
    grades.add_argument("--grade", action="append", required=True, help="CONFIGURATION=VALUE of each grade")
    grades.add_argument("--variable", required=True, help="the variable that each configuration sets in its modes")
    grades.set_defaults(run=check_grades)

    sdc_check = commands.add_parser("check-sdc")
    sdc_check.add_argument("--log", required=True, help="session log of the handed-off SDC")
    sdc_check.add_argument("--against", help="session log of the block's own SDC on the same netlist")
    sdc_check.add_argument("--tolerance", type=float, default=0.0, help="ns")
    sdc_check.add_argument("--label", required=True)
    sdc_check.set_defaults(run=check_sdc)

    spef = commands.add_parser("spef-corner")
    spef.add_argument("--input", required=True, help="the extracted SPEF, at nominal RC")
    spef.add_argument("--scale", type=float, required=True, help="capacitance factor of the corner")
    spef.add_argument("--output", required=True)
    spef.set_defaults(run=write_corner_spef)

    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--sdc", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--instance", required=True)
    wrapper.add_argument("--flop", required=True, help="cell with CLK, D, RESET_B and Q")
    wrapper.add_argument("--spef", action="append", required=True, help="CORNER=FILE, the block's parasitics")
    wrapper.add_argument("--output", required=True)
    wrapper.set_defaults(run=write_wrapper)

    model = commands.add_parser("check-model")
    model.add_argument("--model", required=True, help="wrapper session log with the timing model")
    model.add_argument("--netlist", required=True, help="wrapper session log with the netlist")
    model.add_argument("--tolerance", type=float, required=True, help="ns, either way")
    model.add_argument("--hold-bar", type=float, required=True, help="ns, hold slack of the model over the netlist's")
    model.add_argument("--label", required=True)
    model.set_defaults(run=check_model)

    reference = commands.add_parser("reference")
    reference.add_argument("--session", action="append", required=True, help="CORNER=LOG")
    reference.add_argument("--output", required=True)
    reference.set_defaults(run=choose_references)

    corners = commands.add_parser("corners")
    corners.add_argument("--lib", action="append", required=True, help="CORNER=FILE")
    corners.add_argument("--faster", nargs=2, required=True, metavar=("FAST", "SLOW"))
    corners.add_argument("--clock", required=True)
    corners.add_argument("--port-clock", action="append", default=[], help="PORT=CLOCK")
    corners.add_argument("--ports", nargs="+", required=True)
    corners.set_defaults(run=compare_corners)

    args = parser.parse_args()
    if args.command == "corners":
        args.clock_of = dict(entry.split("=", 1) for entry in args.port_clock)
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
