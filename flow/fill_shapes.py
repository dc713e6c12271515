#!/usr/bin/env python3

import argparse
import json
import sys

import klayout.db as db

import fill

FILLER_METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "TopMetal1")
FRONT_END = ("Activ", "GatPoly")


class ShapeError(Exception):
    pass


def top_cell(layout, name, path):
    cell = layout.cell(name)
    if cell is None:
        raise ShapeError(f"{path} has no cell {name}")
    return cell


def top_boxes(layout, cell, layer, label):
    """The boxes of one layer in the top cell alone, in um."""
    index = layout.find_layer(*layer)
    if index is None:
        return []
    boxes = []
    for shape in cell.shapes(index).each():
        if not shape.is_box() and not (shape.is_polygon() and shape.polygon.is_box()):
            raise ShapeError(f"{label} holds a shape that is not a box at {shape.bbox().to_s()}")
        boxes.append(shape.bbox().to_dtype(layout.dbu))
    return boxes


def read_def(args):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.layer_map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def metal5_strips(layout, cell, routed_layout, routed_cell, layer, width):
    """Top-cell Metal5 of the GDS that the DEF did not stream, as boxes in um."""
    # The DEF is streamed again with the reader that made the GDS, so every
    # routed wire, stripe and pin of the top cell has an exact twin in it.
    # What touches none of them is the block's own strip fill.
    streamed = layout.find_layer(*layer)
    routed_index = routed_layout.find_layer(*layer)
    if streamed is None or routed_index is None:
        raise ShapeError("no drawn Metal5 in the GDS or the DEF")
    routed = db.Region(routed_cell.shapes(routed_index))
    routed.transform(db.ICplxTrans(routed_layout.dbu / layout.dbu))
    if not (routed - db.Region(cell.shapes(streamed))).is_empty():
        raise ShapeError("the DEF streams Metal5 that the GDS does not hold")
    drawn = db.Region(cell.shapes(streamed))
    drawn.merged_semantics = False
    strips = drawn.not_interacting(routed)
    routed_count = routed_cell.shapes(routed_index).size()
    if drawn.count() - strips.count() != routed_count:
        raise ShapeError(f"{drawn.count() - strips.count()} routed Metal5 shapes in the GDS, {routed_count} in the DEF")
    boxes = []
    for polygon in strips.each():
        if not polygon.is_box():
            raise ShapeError(f"a Metal5 fill shape is not a box at {polygon.bbox().to_s()}")
        box = polygon.bbox().to_dtype(layout.dbu)
        if abs(box.height() - width) > layout.dbu / 2:
            raise ShapeError(f"a Metal5 strip {box.height():.3f} um high at {box.to_s()}")
        boxes.append(box)
    return boxes, drawn.count()


def area(boxes):
    return sum(box.width() * box.height() for box in boxes)


def main():
    parser = argparse.ArgumentParser(description="Take the block's own fill out of the merged GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--fill-report", required=True, help="fill.json of the GDS step")
    parser.add_argument("--kit", default=fill.KIT)
    parser.add_argument("--output", required=True, help="boxes, one a line: LAYER X1 Y1 X2 Y2 in um")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    with open(args.fill_report) as handle:
        expected = json.load(handle)["layers"]
    layers = fill.kit_layers(args.kit)

    try:
        layout = db.Layout()
        layout.read(args.gds)
        cell = top_cell(layout, args.top, args.gds)

        # FILLER DATATYPE
        shapes = {}
        for name in FRONT_END + FILLER_METALS:
            shapes[name] = top_boxes(layout, cell, layers[f"{name}.filler"], f"{name} filler")

        # METAL5 STRIPS
        routed_layout = read_def(args)
        routed_cell = top_cell(routed_layout, args.top, args.def_file)
        width = expected.get("Metal5", {}).get("strip_width_um")
        if width is None:
            raise ShapeError(f"{args.fill_report} gives no Metal5 strip width")
        shapes["Metal5"], metal5_drawn = metal5_strips(layout, cell, routed_layout, routed_cell,
                                                       layers["Metal5.drawing"], width)
    except ShapeError as error:
        sys.exit(f"fill shapes: FAIL {error}")

    # AGAINST THE FILL REPORT
    summary = {"gds": args.gds, "def": args.def_file, "metal5_top_shapes": metal5_drawn, "layers": {}}
    failures = []
    for name, boxes in shapes.items():
        row = expected.get(name)
        if row is None:
            failures.append(f"{name} is missing from {args.fill_report}")
            continue
        fill_area = area(boxes)
        summary["layers"][name] = {"shapes": len(boxes), "fill_um2": round(fill_area, 1),
                                   "report_shapes": row["shapes"], "report_fill_um2": row["fill_um2"],
                                   "in_database": name not in FRONT_END}
        if len(boxes) != row["shapes"]:
            failures.append(f"{name}: {len(boxes)} shapes in the GDS, {row['shapes']} in the fill report")
        if abs(fill_area - row["fill_um2"]) > 0.1:
            failures.append(f"{name}: {fill_area:.1f} um2 in the GDS, {row['fill_um2']} in the fill report")
    metal_shapes = sum(len(shapes[name]) for name in shapes if name not in FRONT_END)
    if metal_shapes == 0:
        failures.append("the GDS holds no metal fill")
    summary["metal_shapes"] = metal_shapes
    summary["metal_fill_um2"] = round(sum(area(shapes[name]) for name in shapes if name not in FRONT_END), 1)

    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=2)
    print(f"fill shapes: {'layer':<10} {'shapes':>8} {'fill um2':>11}  database")
    for name, row in summary["layers"].items():
        print(f"fill shapes: {name:<10} {row['shapes']:>8} {row['fill_um2']:>11.1f}  {'yes' if row['in_database'] else 'no'}")
    if failures:
        for failure in failures:
            print(f"fill shapes: FAIL {failure}")
        sys.exit(1)

    # BOXES FOR THE DATABASE
    # Activ and GatPoly fill is left out, since the extraction rules know
    # no layer under Metal1 but the substrate.
    with open(args.output, "w") as handle:
        for name in FILLER_METALS + ("Metal5",):
            for box in shapes[name]:
                handle.write(f"{name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")
    print(f"fill shapes: {metal_shapes} metal shapes, {summary['metal_fill_um2']:.1f} um2, in {args.output}")


if __name__ == "__main__":
    main()
