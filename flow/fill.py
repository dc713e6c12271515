#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
import time

import klayout.db as db

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
KIT_RULES = "libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
KIT_LAYERS = "libs.tech/klayout/tech/sg13g2.lyp"

# A cell with any of these layers holds devices, so Activ and GatPoly fill
# keeps off its whole outline.
DEVICE_LAYERS = ("Activ", "GatPoly", "Cont", "nSD", "pSD", "NWell", "PWell", "nBuLay",
                 "ThickGateOx", "SalBlock", "TRANS")
MACRO_METALS = ("Metal1", "Metal2", "Metal3", "Metal4")
METAL5_OBSTACLES = ("Metal5.drawing", "Metal5.pin", "Metal5.filler", "Via4.drawing", "TopVia1.drawing")
METAL5_SEGMENT = 10.0  # um, longest Metal5 strip

# Fill-to-fill space of each layer. The kit's rule table gives these values,
# which are at or over what its deck checks.
FILL_SPACE = {"Activ": "AFil_b", "GatPoly": "GFil_c", "Metal1": "MFil_b", "Metal2": "MFil_b",
              "Metal3": "MFil_b", "Metal4": "MFil_b", "TopMetal1": "TM1Fil_b"}

# FILL TILES
# Each pass places one tile, of boxes (x1, y1, x2, y2) on one or more layers,
# with a gap (x, y) between tiles, in what the earlier passes left free.
# Metal tiles run along the layer's routing direction, so that they fit the
# channels between wires. No pass alone exceeds the kit's local density limit
# of its layer (65% for Activ, 75% for the metals).
# The front-end tile crosses its Activ square with a GatPoly bar, whose ends
# stand 0.2 um beyond the square, as the kit's end cap asks (GFil.j).
FRONT_END = ("Activ", "GatPoly")
TILES = {
    "front end": [
        ({"Activ": (0.2, 0.0, 4.0, 3.8), "GatPoly": (0.0, 1.4, 4.2, 2.4)}, (0.8, 1.2)),
        ({"Activ": (0.0, 0.0, 1.5, 1.5)}, (1.0, 1.0)),
    ],
    "Metal1": [({"Metal1": (0, 0, 4.8, 2.4)}, (0.6, 0.6)), ({"Metal1": (0, 0, 4.8, 1.0)}, (0.6, 0.6)),
               ({"Metal1": (0, 0, 1.0, 1.0)}, (0.6, 0.6))],
    "Metal2": [({"Metal2": (0, 0, 2.4, 4.8)}, (0.6, 0.6)), ({"Metal2": (0, 0, 1.0, 4.8)}, (0.6, 0.6)),
               ({"Metal2": (0, 0, 1.0, 1.0)}, (0.6, 0.6))],
    "Metal3": [({"Metal3": (0, 0, 4.8, 2.4)}, (0.6, 0.6)), ({"Metal3": (0, 0, 4.8, 1.0)}, (0.6, 0.6)),
               ({"Metal3": (0, 0, 1.0, 1.0)}, (0.6, 0.6))],
    "Metal4": [({"Metal4": (0, 0, 2.4, 4.8)}, (0.6, 0.6)), ({"Metal4": (0, 0, 1.0, 4.8)}, (0.6, 0.6)),
               ({"Metal4": (0, 0, 1.0, 1.0)}, (0.6, 0.6))],
    "TopMetal1": [({"TopMetal1": (0, 0, 6.0, 6.0)}, (3.0, 3.0))],
}


class FillError(Exception):
    pass


def add_arguments(parser):
    group = parser.add_argument_group("fill")
    group.add_argument("--kit", default=KIT)
    group.add_argument("--macro", action="append", default=[],
                       help="a hard macro, whose outline Metal1 to Metal4 fill keeps off")
    group.add_argument("--mfg-rules", help="rules.json of the manufacturability rules")
    group.add_argument("--reserved-offset", type=float, help="um from the origin to a reserved Metal5 track")
    group.add_argument("--wire-spacing", type=float, default=0.0,
                       help="um from Metal2 to Metal5 of the block to its fill, if wider than the kit's")
    group.add_argument("--threads", type=int, default=1)
    group.add_argument("--fill-report", help="JSON file for the fill figures")


def kit_layers(kit):
    """(layer, datatype) of every NAME.PURPOSE in the kit's layer table."""
    with open(os.path.join(kit, KIT_LAYERS)) as handle:
        text = handle.read()
    return {name: (int(layer), int(datatype)) for name, layer, datatype in
            re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", text)}


# REGIONS

def layer_shapes(layout, top, layers, names, store):
    region = db.Region()
    for name in names:
        index = layout.find_layer(*layers[name])
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index), store)
    return region


def periodic_bands(outline, offset, period, half_height):
    bands = db.Region()
    box = outline.bbox()
    y = box.bottom - (box.bottom - offset) % period
    while y - half_height <= box.top:
        bands.insert(db.Box(box.left, y - half_height, box.right, y + half_height))
        y += period
    return bands


# TILE PLACEMENT

def place_tiles(region, passes, grid, units):
    """Boxes on each layer of every pass inside a region, on the manufacturing grid."""
    # The fill runs in a scratch layout whose unit is the grid, so that every
    # tile lands on it. The region is shrunk by one grid step first, since
    # rounding to the coarser unit can move an edge outwards by half a step.
    scratch = db.Layout()
    holder = scratch.create_cell("FILL")
    targets = {}
    remaining = region.sized(-grid).transformed(db.ICplxTrans(1.0 / grid))

    def steps(value):
        return round(value * units / grid)

    for number, (shapes, (gap_x, gap_y)) in enumerate(passes):
        tile = scratch.create_cell(f"TILE{number}")
        box = db.Box()
        for name, corners in shapes.items():
            if name not in targets:
                targets[name] = scratch.layer(len(targets) + 1, 0)
            shape = db.Box(*(steps(value) for value in corners))
            tile.shapes(targets[name]).insert(shape)
            box += shape
        left = db.Region()
        holder.fill_region(remaining, tile.cell_index(), box,
                           db.Vector(box.width() + steps(gap_x), 0), db.Vector(0, box.height() + steps(gap_y)),
                           None, left, db.Vector(steps(gap_x), steps(gap_y)), None)
        remaining = left
    back = db.ICplxTrans(float(grid))
    return {name: db.Region(holder.begin_shapes_rec(index)).transformed(back) for name, index in targets.items()}


def drop_crowded(placed, space):
    """The tiles that keep a space to every other tile, and the number dropped."""
    # Tiles of separate parts of a region are aligned apart, and where the
    # parts meet at a corner two tiles can come closer than the space. Both
    # are dropped. The tiles lie on the grid, so a growth of just under half
    # the space finds every pair closer than it, and a few diagonal pairs a
    # little farther apart.
    tiles = db.Region()
    grown = db.Region()
    tiles.merged_semantics = False
    grown.merged_semantics = False
    half = (space - 1) // 2
    for polygon in placed.each():
        tiles.insert(polygon.bbox())
        grown.insert(polygon.bbox().enlarged(half, half))
    crowded = grown.merged().interacting(grown, 2)
    kept = tiles.not_interacting(crowded)
    return kept, tiles.count() - kept.count()


def metal5_strips(free, bands, half_height, segment, gap, shortest):
    """Full-height strips of each band where it is free, cut into segments."""
    # A band that is blocked over part of its height is dropped over the whole
    # x range of the obstacle, so every strip keeps the band's exact width.
    blocked = bands - free
    columns = blocked.sized(0, 2 * half_height, 2) & bands
    cuts = db.Region()
    box = bands.bbox()
    x = box.left + segment
    while x < box.right:
        cuts.insert(db.Box(x, box.bottom, x + gap, box.top))
        x += segment + gap
    strips = db.Region()
    for polygon in ((bands - columns) - cuts).each():
        piece = polygon.bbox()
        if piece.width() >= shortest and piece.height() == 2 * half_height:
            strips.insert(piece)
    return strips


# FILL

def fill_top(layout, top, args):
    start = time.time()
    with open(os.path.join(args.kit, KIT_RULES)) as handle:
        rules = json.load(handle)["drc_rules"]
    layers = kit_layers(args.kit)
    units = round(1.0 / layout.dbu)

    def size(value):
        return round(value * units)

    if args.mfg_rules is None or args.reserved_offset is None:
        raise FillError("the reserved Metal5 tracks are not given")
    with open(args.mfg_rules) as handle:
        mfg = json.load(handle)
    grid = size(rules["grid"])
    store = db.DeepShapeStore()
    store.threads = args.threads

    # OUTLINE, CELLS AND MACROS
    index = layout.find_layer(*layers["prBoundary.boundary"])
    if index is None or top.shapes(index).is_empty():
        raise FillError("the top cell has no outline")
    outline = db.Region(top.shapes(index)).merged()
    outline_area = outline.area()
    device_indices = [layout.find_layer(*layers[f"{name}.drawing"]) for name in DEVICE_LAYERS]
    device_indices = [index for index in device_indices if index is not None]
    device_cells = {}
    devices = db.Region()
    macros = db.Region()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.cell_index() not in device_cells:
            device_cells[cell.cell_index()] = any(not cell.bbox(index).empty() for index in device_indices)
        if device_cells[cell.cell_index()]:
            devices.insert(instance.bbox())
        if cell.name in args.macro:
            macros.insert(instance.bbox())
    missing = sorted(set(args.macro) - {layout.cell(index).name for index in device_cells})
    if missing:
        raise FillError(f"no instance of the macro {missing[0]}")
    devices.merge()
    macros.merge()

    figures = {"outline_um2": outline_area / units ** 2, "layers": {}}

    def record(name, drawn, placed):
        placed, dropped = drop_crowded(placed, size(rules[FILL_SPACE[name]]))
        drawn_area = drawn.area()
        fill_area = placed.area()
        figures["layers"][name] = {
            "shapes": placed.count(),
            "dropped": dropped,
            "fill_um2": round(fill_area / units ** 2, 1),
            "drawn_pct": round(100.0 * drawn_area / outline_area, 2),
            "filled_pct": round(100.0 * (drawn_area + fill_area) / outline_area, 2),
        }
        target = layout.layer(*layers[f"{name}.filler"])
        for polygon in placed.each():
            top.shapes(target).insert(polygon.bbox())

    # ACTIV AND GATPOLY
    # The tiles keep off every cell and macro outline by the largest of the
    # kit's distances from Activ and GatPoly fill to device layers.
    device_space = size(max(rules[key] for key in ("AFil_c", "AFil_c1", "AFil_d", "AFil_e", "GFil_d", "GFil_e")))
    placed = place_tiles(outline.sized(-device_space) - devices.sized(device_space), TILES["front end"],
                         grid, units)
    for name in FRONT_END:
        record(name, layer_shapes(layout, top, layers, [f"{name}.drawing"], store), placed[name])

    # METAL1 TO METAL4
    # Metal1 holds only cells and rails, and its fill keeps the kit's spacing.
    # The routing layers may keep a wider one. The kit's SRAMs own Metal1 to
    # Metal4 over their whole outline.
    wire_space = size(max(args.wire_spacing, rules["MFil_c"]))
    for name in MACRO_METALS:
        metal_space = size(rules["MFil_c"]) if name == "Metal1" else wire_space
        drawn = layer_shapes(layout, top, layers, [f"{name}.drawing", f"{name}.pin"], store)
        free = outline.sized(-metal_space) - drawn.sized(metal_space) - macros.sized(metal_space)
        placed = place_tiles(free, TILES[name], grid, units)
        record(name, layer_shapes(layout, top, layers, [f"{name}.drawing"], store), placed[name])

    # METAL5
    # No filler fits between two reserved tracks, since it needs 1 um of
    # width and 0.42 um to the chip's wire on each side. The slot midway
    # between them takes a floating strip of drawn Metal5 instead, as wide as
    # the kit's wide-metal spacing to both chip wires allows, wherever both
    # regular tracks of the slot are free. Strips are cut into segments at the
    # kit's minimum space.
    period = size(mfg["reserved_period_um"])
    chip_wire = size(mfg["chip_wire_width_um"])
    half_strip = (period - chip_wire) // 2 - size(rules["Mn_e"])
    if 2 * half_strip <= size(rules["Mn_e_w"]):
        raise FillError(f"a Metal5 strip of {2 * half_strip / units} um is not wide metal")
    strip_space = max(wire_space, size(rules["Mn_e"]))
    obstacles = layer_shapes(layout, top, layers, METAL5_OBSTACLES, store)
    free = outline.sized(-strip_space) - obstacles.sized(strip_space)
    bands = periodic_bands(outline, size(args.reserved_offset) + period // 2, period, half_strip) & outline
    shortest = -(-round(rules["Mn_d"] * units ** 2) // (2 * half_strip))
    strips = metal5_strips(free, bands, half_strip, size(METAL5_SEGMENT), size(rules["Mn_b"]), shortest)
    drawn_area = layer_shapes(layout, top, layers, ["Metal5.drawing"], store).area()
    strip_area = strips.area()
    figures["layers"]["Metal5"] = {
        "shapes": strips.count(),
        "dropped": 0,
        "fill_um2": round(strip_area / units ** 2, 1),
        "strip_width_um": 2 * half_strip / units,
        "drawn_pct": round(100.0 * drawn_area / outline_area, 2),
        "filled_pct": round(100.0 * (drawn_area + strip_area) / outline_area, 2),
    }
    target = layout.layer(*layers["Metal5.drawing"])
    for polygon in strips.each():
        top.shapes(target).insert(polygon.bbox())

    # TOPMETAL1
    top_space = size(rules["TM1Fil_c"])
    drawn = layer_shapes(layout, top, layers, ["TopMetal1.drawing", "TopMetal1.pin"], store)
    placed = place_tiles(outline.sized(-top_space) - drawn.sized(top_space), TILES["TopMetal1"], grid, units)
    record("TopMetal1", layer_shapes(layout, top, layers, ["TopMetal1.drawing"], store), placed["TopMetal1"])

    figures["seconds"] = round(time.time() - start, 1)
    return figures


def run(layout, top, args):
    figures = fill_top(layout, top, args)
    print(f"fill: {'layer':<10} {'shapes':>8} {'dropped':>8} {'fill um2':>11} {'before %':>9} {'after %':>8}")
    for name, row in figures["layers"].items():
        print(f"fill: {name:<10} {row['shapes']:>8} {row['dropped']:>8} {row['fill_um2']:>11.1f}"
              f" {row['drawn_pct']:>9.2f} {row['filled_pct']:>8.2f}")
    print(f"fill: {figures['seconds']} s")
    if args.fill_report:
        with open(args.fill_report, "w") as handle:
            json.dump(figures, handle, indent=2)


def main():
    parser = argparse.ArgumentParser(description="Add the block's own fill to a merged GDS.")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", required=True)
    add_arguments(parser)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"fill: {args.input} has no cell {args.top}")
    try:
        run(layout, top, args)
    except FillError as error:
        sys.exit(f"fill: {error}")
    layout.write(args.output)
    print(f"fill: wrote {args.output}")


if __name__ == "__main__":
    main()
