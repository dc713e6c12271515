import argparse
import json
import math
import re
from collections import defaultdict, deque

from design_data import env_float, env_words, pin_edge, read_lefs, read_liberties, read_netlist

ORIENT_FACING = {"R0": {"S": "S", "N": "N", "W": "W", "E": "E"},
                 "MX": {"S": "N", "N": "S", "W": "W", "E": "E"}}
ROW_FACING = {"N": "S", "M": "N", "S": "N"}
ROW_BAND = {"N": "A", "M": "A", "S": "B"}
FANOUT_LIMIT = 64


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def site_size(tech_lef, site):
    text = open(tech_lef).read()
    match = re.search(rf"SITE\s+{site}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    return float(match.group(1)), float(match.group(2))


def scan_equivalent(master, cells):
    """The scan flop with the pins of a plain flop plus SCD and SCE, by the kit's naming."""
    cell = cells[master]
    wanted = set(cell.pins) | {"SCD", "SCE"}
    named = master.replace("sg13g2_d", "sg13g2_sd", 1)
    if named in cells and set(cells[named].pins) == wanted:
        return named
    candidates = [other for other in cells.values() if other.is_flop and set(other.pins) == wanted]
    if not candidates:
        raise SystemExit(f"no scan flop for {master}")
    return min(candidates, key=lambda other: other.area).name


def find_macros(netlist, macro_masters):
    """Each macro, by master, under the name of the wrapper instance that holds it."""
    found = {}
    for instance in netlist.instances:
        if instance.master not in macro_masters:
            continue
        path = instance.name.split(".")
        if len(path) < 2:
            raise SystemExit(f"macro {instance.name} is not inside a wrapper")
        wrapper = path[-2]
        if wrapper in found:
            raise SystemExit(f"two macros under wrapper {wrapper}")
        found[wrapper] = {"instance": instance.name, "master": instance.master,
                          "wrapper_path": ".".join(path[:-1])}
    return found


def assign_bands(netlist, cells, macros, band_a_units):
    """Registers and wrapper cells take their band from the hierarchy in their names.
    Logic has no hierarchy after flattening, so it takes the band of the nearest
    register or macro over its nets, leaving out clock, reset and other wide nets."""
    wrapper_band = {macro["wrapper_path"]: ROW_BAND[macro["row"]] for macro in macros.values()}
    band = {}
    for instance in netlist.instances:
        path = instance.name.split(".")
        cell = cells.get(instance.master)
        named = cell is not None and (cell.is_flop or cell.is_latch or cell.is_clock_gate)
        if len(path) == 1 and not named:
            continue
        prefix = ".".join(path[:-1])
        for wrapper, wrapper_side in wrapper_band.items():
            if prefix == wrapper or prefix.startswith(wrapper + "."):
                band[instance.name] = wrapper_side
                break
        else:
            band[instance.name] = "A" if path[0] in band_a_units else "B"
    nets = defaultdict(list)
    for instance in netlist.instances:
        for net in instance.pins.values():
            if net and not net.startswith("1'b"):
                nets[net].append(instance.name)
    by_name = {instance.name: instance for instance in netlist.instances}
    queue = deque(name for name in band)
    while queue:
        name = queue.popleft()
        for net in by_name[name].pins.values():
            members = nets.get(net, [])
            if len(members) > FANOUT_LIMIT:
                continue
            for other in members:
                if other not in band:
                    band[other] = band[name]
                    queue.append(other)
    for instance in netlist.instances:
        band.setdefault(instance.name, "B")
    return band


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    top = env_words("DESIGN_TOP")[0]
    netlist = read_netlist(args.netlist, top)
    cells = read_liberties(env_words("SYNTH_LIBS"))
    lef_macros = read_lefs(env_words("MACRO_LEFS"))
    site_width, row_height = site_size(env_words("CELL_LEF")[0], env_words("PLACE_SITE")[0])
    macro_masters = set(env_words("MACRO_MASTERS"))

    utilization = env_float("BAND_UTILIZATION")
    aspect = env_float("ASPECT_RATIO")
    halo_pin = env_float("HALO_PIN_EDGE")
    halo_other = env_float("HALO_OTHER_EDGE")
    margin_x = env_float("CORE_MARGIN_X")
    margin_y = env_float("CORE_MARGIN_Y")

    # MACROS AND ORIENTATION
    macros = find_macros(netlist, macro_masters)
    rows = {"N": env_words("ROW_N"), "M": env_words("ROW_M"), "S": env_words("ROW_S")}
    placed = [name for row in rows.values() for name in row]
    missing = sorted(set(placed) - set(macros))
    extra = sorted(set(macros) - set(placed))
    if missing or extra:
        raise SystemExit(f"floorplan rows and design disagree: missing {missing}, not in a row {extra}")
    for row, names in rows.items():
        for name in names:
            macro = macros[name]
            lef = lef_macros[macro["master"]]
            edge = pin_edge(lef)
            orient = next((o for o, facing in ORIENT_FACING.items() if facing[edge] == ROW_FACING[row]), None)
            if orient is None:
                raise SystemExit(f"{name}: no allowed orientation turns its pins to face {ROW_FACING[row]}")
            macro.update(row=row, orient=orient, width=lef.width, height=lef.height, pin_edge=edge)

    # BAND AREAS OF THE SCAN NETLIST
    band = assign_bands(netlist, cells, macros, set(env_words("BAND_A_UNITS")))
    area = {"A": 0.0, "B": 0.0}
    count = {"A": 0, "B": 0}
    scan_added = 0.0
    for instance in netlist.instances:
        if instance.master in macro_masters:
            continue
        cell_area = cells[instance.master].area
        if cells[instance.master].is_flop:
            scan_area = cells[scan_equivalent(instance.master, cells)].area
            scan_added += scan_area - cell_area
            cell_area = scan_area
        area[band[instance.name]] += cell_area
        count[band[instance.name]] += 1

    # FROZEN OUTLINE
    # The outline, the macro places and the bands were fixed at RTL freeze.
    # They are derived from the band areas that fixed them, and a later
    # netlist is placed in the same floorplan at its own utilization.
    netlist_area = dict(area)
    frozen = env_words("FROZEN_BAND_AREAS")
    if frozen:
        area = {"A": float(frozen[0]), "B": float(frozen[1])}

    # ROW SIZES
    row_height_of = {row: max(macros[n]["height"] for n in names) for row, names in rows.items()}
    row_width_of = {row: sum(macros[n]["width"] for n in names) + 2 * halo_other * len(names)
                    for row, names in rows.items()}
    fixed_height = (row_height_of["N"] + row_height_of["M"] + row_height_of["S"]
                    + halo_pin + halo_pin + halo_other + halo_pin)

    # OUTLINE
    # Core height is the macro rows with their halos plus both bands, and each
    # band is its own cell area over the core width at the target utilization.
    # The die is 1.5 times as wide as it is tall, so iterate to a fixed point.
    height = fixed_height
    for _ in range(100):
        width = aspect * (height + 2 * margin_y) - 2 * margin_x
        new_height = fixed_height + (area["A"] + area["B"]) / (utilization * width)
        if abs(new_height - height) < 1e-6:
            break
        height = new_height
    band_height = {side: snap_up(area[side] / (utilization * width), row_height) for side in "AB"}

    # BAND SPLIT
    # With BAND_SPLIT at netlist the bands keep the frozen sum of their
    # heights, so the outline stays, and share it in rows as this netlist's
    # band areas ask, so that the middle row moves and neither band is
    # fuller than it must be.
    split = env_words("BAND_SPLIT")[0]
    frozen_height = dict(band_height)
    if split == "netlist":
        rows_total = round((band_height["A"] + band_height["B"]) / row_height)
        fullest = lambda rows_b: max(netlist_area["A"] / ((rows_total - rows_b) * row_height),
                                     netlist_area["B"] / (rows_b * row_height))
        rows_b = min(range(1, rows_total), key=fullest)
        band_height = {"A": (rows_total - rows_b) * row_height, "B": rows_b * row_height}
    elif split != "frozen":
        raise SystemExit(f"BAND_SPLIT must be frozen or netlist, not {split}")

    # POSITIONS, in core coordinates from the core's lower left corner
    y_band_b = snap_up(row_height_of["S"] + halo_pin, row_height)
    y_row_m_bottom = snap_up(y_band_b + band_height["B"] + halo_other, row_height)
    y_row_m_top = y_row_m_bottom + row_height_of["M"]
    y_band_a = snap_up(y_row_m_top + halo_pin, row_height)
    y_row_n_bottom = snap_up(y_band_a + band_height["A"] + halo_pin, row_height)
    core_height = snap_up(y_row_n_bottom + row_height_of["N"], row_height)
    die_height = core_height + 2 * margin_y
    core_width = snap_down(aspect * die_height - 2 * margin_x, site_width)
    die_width = core_width + 2 * margin_x

    channel = (core_width - row_width_of["M"]) / 2
    if channel < 2 * halo_pin:
        raise SystemExit(f"the middle row leaves channels of {channel:.1f} um only")

    layout = {}
    starts = {"N": snap_down((core_width - row_width_of["N"]) / 2, site_width),
              "M": snap_down((core_width - row_width_of["M"]) / 2, site_width),
              "S": snap_down(core_width - row_width_of["S"], site_width)}
    for row, names in rows.items():
        x = starts[row] + halo_other
        for name in names:
            macro = macros[name]
            if row == "S":
                y = 0.0
            elif row == "M":
                y = snap_down(y_row_m_top - macro["height"], row_height)
            else:
                y = snap_down(core_height - macro["height"], row_height)
            x = snap_up(x, site_width)
            macro.update(x=round(x + margin_x, 3), y=round(y + margin_y, 3))
            halo = {"S": halo_other, "N": halo_other, "W": halo_other, "E": halo_other}
            halo[ROW_FACING[row]] = halo_pin
            macro["halo"] = halo
            layout[name] = macro
            x += macro["width"] + 2 * halo_other

    band_rect = {
        "A": [margin_x, margin_y + y_band_a, margin_x + core_width,
              margin_y + y_band_a + band_height["A"]],
        "B": [margin_x, margin_y + y_band_b, margin_x + core_width,
              margin_y + y_band_b + band_height["B"]],
    }
    result = {
        "die": [0.0, 0.0, round(die_width, 3), round(die_height, 3)],
        "core": [margin_x, margin_y, round(margin_x + core_width, 3), round(margin_y + core_height, 3)],
        "row_height": row_height,
        "site_width": site_width,
        "macros": layout,
        "bands": {side: [round(v, 3) for v in rect] for side, rect in band_rect.items()},
        "band_cell_area": netlist_area,
        "row_split_y": round(margin_y + (y_row_m_bottom + y_row_m_top) / 2, 3),
    }

    # DERIVATION
    lines = []
    say = lines.append
    say("Floorplan derivation")
    say(f"  standard cells of the scan netlist: {count['A'] + count['B']} "
        f"({scan_added:.0f} um2 added by scan flops)")
    for side in "AB":
        say(f"  band {side}: {count[side]} cells, {netlist_area[side]:.0f} um2")
    if frozen:
        say(f"  outline from the frozen band areas: A {area['A']:.0f} um2, B {area['B']:.0f} um2")
    say(f"  macro rows (height, width with side halos): "
        + ", ".join(f"{row} {row_height_of[row]:.2f} x {row_width_of[row]:.2f}" for row in "NMS"))
    say(f"  fixed height: three rows {row_height_of['N'] + row_height_of['M'] + row_height_of['S']:.2f}"
        f" + halos {3 * halo_pin + halo_other:.0f} = {fixed_height:.2f} um")
    say(f"  H = {fixed_height:.2f} + (A + B) / ({utilization:.2f} W), "
        f"W + {2 * margin_x:.2f} = {aspect} (H + {2 * margin_y:.2f})")
    say(f"  solution before rounding: core {width:.2f} x {height:.2f} um")
    for side in "AB":
        say(f"  band {side}: {area[side]:.0f} / ({utilization:.2f} x {core_width:.2f}) "
            f"-> {frozen_height[side]:.2f} um clear of halos")
    if split == "netlist":
        say(f"  bands shared as this netlist's areas ask: A {band_height['A']:.2f} um, B {band_height['B']:.2f} um")
    say(f"  band B / band A height: {band_height['B'] / band_height['A']:.2f}")
    for side in "AB":
        say(f"  band {side} utilization of this netlist: "
            f"{netlist_area[side] / (core_width * band_height[side]):.4f}")
    say(f"  core {core_width:.2f} x {core_height:.2f} um, die {die_width:.2f} x {die_height:.2f} um, "
        f"ratio {die_width / die_height:.3f}")
    say(f"  middle row channels: {channel - halo_other:.2f} um west and east, south-west channel "
        f"{starts['S']:.2f} um")
    for name, macro in layout.items():
        say(f"  {name:<6} row {macro['row']} {macro['orient']:<3} at ({macro['x']:.2f}, {macro['y']:.2f})"
            f" pins face {ROW_FACING[macro['row']]}  {macro['instance']}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(f"{args.out_dir}/derivation.txt", "w") as handle:
        handle.write(text)
    with open(f"{args.out_dir}/floorplan.json", "w") as handle:
        json.dump(result, handle, indent=1)

    # DATA FOR THE FLOORPLAN STAGE
    with open(f"{args.out_dir}/floorplan_data.tcl", "w") as handle:
        handle.write(f"set die_area {{{' '.join(str(v) for v in result['die'])}}}\n")
        handle.write(f"set core_area {{{' '.join(str(v) for v in result['core'])}}}\n")
        handle.write("set macro_places {\n")
        for name, macro in layout.items():
            x1, y1 = macro["x"], macro["y"]
            x2, y2 = x1 + macro["width"], y1 + macro["height"]
            halo = macro["halo"]
            handle.write(f"  {{{{{macro['instance']}}} {macro['orient']} {x1} {y1} "
                         f"{round(x1 - halo['W'], 3)} {round(y1 - halo['S'], 3)} "
                         f"{round(x2 + halo['E'], 3)} {round(y2 + halo['N'], 3)}}}\n")
        handle.write("}\n")


if __name__ == "__main__":
    main()
