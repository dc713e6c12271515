#!/usr/bin/env python3

import argparse
import re
import sys

import klayout.db as db

import fill

# The kit's SRAM layouts hold a few empty placeholder cells of their own.
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_"
                           r"(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--fill", action="store_true", help="add the block's own fill to the top cell")
    fill.add_arguments(parser)
    args = parser.parse_args()

    # READ THE DEF
    # Masters come from the kit's layouts by the LEF's FOREIGN names. The LEF
    # files are named here, so that vias do not depend on the DEF's folder.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.layer_map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_layout_files = args.gds
    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no design {args.top}")

    # MASTERS
    # Every cell under the top must have a layout, or the GDS would hold an
    # empty master that LVS and DRC cannot see.
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or (cell.bbox().empty() and not ALLOWED_EMPTY.match(cell.name)):
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds: {len(missing)} cells without a layout, such as {', '.join(sorted(missing)[:5])}")

    # Cells that the layout files brought along but the design does not use
    # are left out.
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in used and cell.parent_cells() == 0:
            layout.prune_cell(cell.cell_index(), -1)

    # PIN SHAPES
    # The kit's map puts pin shapes on datatype 2 with their labels on 25,
    # where its decks look for them.
    pin_shapes = 0
    labels = 0
    for info in layout.layer_infos():
        layer = layout.layer(info)
        count = top.shapes(layer).size()
        if info.datatype == 2:
            pin_shapes += count
        elif info.datatype == 25:
            labels += count
    if pin_shapes == 0 or labels == 0:
        sys.exit(f"gds: {pin_shapes} pin shapes and {labels} labels in the top cell")

    # FILL
    # Fill goes into the top cell as plain shapes, on the kit's filler
    # datatype and, between the reserved tracks, on drawn Metal5, so the
    # database and the cells stay as they were routed.
    if args.fill:
        try:
            fill.run(layout, top, args)
        except fill.FillError as error:
            sys.exit(f"gds: {error}")

    layout.write(args.output)
    print(f"gds: {len(used) - 1} cells under {args.top}")
    print(f"gds: {pin_shapes} pin shapes, {labels} pin labels")
    print(f"gds: wrote {args.output}")


if __name__ == "__main__":
    main()
