#!/usr/bin/env python3

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Drawn bottom up: the outline, cell outlines, macros, then the top two
# signal layers by name, see-through, so that the cells show under them.
DIE = ("DIE", "#ffffff", "#263238")
CELLS = ("OUTLINE", "#81c784", "#81c784")
MACROS = ("MACRO", "#b0bec5", "#263238")
MARKS = ("MARK", "#d50000", "#d50000")
MARK_SIZE = 40.0
LAYERS = [
    ("Metal4", "#ffcc80", 0),
    ("Metal5", "#4527a0", 0),
]


def colour(text):
    return int(text[1:], 16)


def add_layer(view, layout, name, fill, frame, dither, transparent=False):
    infos = [info for info in layout.layer_infos() if info.name == name]
    if not infos:
        return
    properties = lay.LayerPropertiesNode()
    properties.source = f"{infos[0].layer}/{infos[0].datatype}@1" if infos[0].layer >= 0 else name
    properties.fill_color = colour(fill)
    properties.frame_color = colour(frame)
    properties.dither_pattern = dither
    properties.transparent = transparent
    view.insert_layer(view.end_layers(), properties)


def main():
    parser = argparse.ArgumentParser(description="Draw a small picture of a placed or routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--skip-cells", action="append", default=[],
                        help="prefix of masters, such as fill cells, whose outlines are left out")
    parser.add_argument("--mark", help="pattern of instance names with a group, such as spare_(c[0-9]+)_, "
                        "each group drawn as one square")
    args = parser.parse_args()
    args.skip_cells = tuple(args.skip_cells)

    # LAYOUT
    # Cells are drawn from their LEF outlines, and the supply grid, pins and
    # vias are left out, so that macros, bands and routes stay readable.
    # Metal2 and Metal3 are left out too: at this scale they hide the bands.
    options = db.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = CELLS[0]
    for switch in ("produce_special_routing", "produce_pins", "produce_lef_pins", "produce_obstructions",
                   "produce_labels", "produce_lef_labels", "produce_via_geometry", "produce_blockages"):
        setattr(config, switch, False)
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    box = top.dbbox()
    if box.empty():
        sys.exit(f"picture: {args.def_file} holds no shapes")

    # Fill and tap cells cover every free site of the rows; their outlines
    # are dropped, so that the logic cells show where the bands are.
    outlines = [layout.layer(info) for info in layout.layer_infos() if info.name == CELLS[0]]
    if not outlines:
        sys.exit(f"picture: {args.def_file} gave no cell outlines")
    for cell in layout.each_cell():
        if cell.name.startswith(args.skip_cells):
            cell.shapes(outlines[0]).clear()
    top.shapes(outlines[0]).clear()
    top.shapes(layout.layer(db.LayerInfo(DIE[0]))).insert(box)

    # Macros are the instances far larger than a cell row.
    macro_layer = layout.layer(db.LayerInfo(MACROS[0]))
    for instance in top.each_inst():
        bbox = instance.dbbox()
        if min(bbox.width(), bbox.height()) > 0.05 * min(box.width(), box.height()):
            top.shapes(macro_layer).insert(bbox)

    # MARKS
    # Each group of marked instances, such as a spare cluster, is drawn as a
    # square at its mean place, so that it shows at the picture's scale.
    if args.mark:
        text = open(args.def_file).read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        groups = {}
        for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 text, re.M):
            found = re.match(args.mark, match.group(1))
            if found:
                groups.setdefault(found.group(1), []).append((int(match.group(2)) / units, int(match.group(3)) / units))
        if not groups:
            sys.exit(f"picture: no instance of {args.def_file} matches {args.mark}")
        mark_layer = layout.layer(db.LayerInfo(MARKS[0]))
        for places in groups.values():
            x = sum(p[0] for p in places) / len(places)
            y = sum(p[1] for p in places) / len(places)
            top.shapes(mark_layer).insert(db.DBox(x - MARK_SIZE / 2, y - MARK_SIZE / 2, x + MARK_SIZE / 2, y + MARK_SIZE / 2))
        print(f"picture: {len(groups)} groups marked")

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    view.clear_layers()
    add_layer(view, layout, *DIE, 1)
    add_layer(view, layout, *CELLS, 0)
    add_layer(view, layout, *MACROS, 0)
    for name, layer_colour, dither in LAYERS:
        add_layer(view, layout, name, layer_colour, layer_colour, dither, True)
    add_layer(view, layout, *MARKS, 0)
    view.max_hier()
    view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))

    height = round(args.width * box.height() / box.width())
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    view.save_image(args.output, args.width, height)
    print(f"picture: {args.output}, {args.width} x {height} pixels, {box.width():.0f} x {box.height():.0f} um")


if __name__ == "__main__":
    main()
