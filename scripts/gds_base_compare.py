#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_LAYER_PROPERTIES = "libs.tech/klayout/tech/sg13g2.lyp"

# Every layer of the kit's map outside this stack is compared. That is the
# front end below Metal1 and also the marker layers (prBoundary, TEXT, Recog
# and the like), which a metal-only change must leave alone as well.
METAL_STACK = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "MIM", "Vmim", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")

TILE_SIZE = 150.0  # um
LISTED_INSTANCES = 20
INSTANCE_NAME_PROPERTY = 1


class CompareError(Exception):
    pass


# KIT LAYER MAP
def read_layer_map(kit):
    path = os.path.join(kit, KIT_LAYER_PROPERTIES)
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the kit's layer map {path}: {error}")

    layers = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and match:
            layers[(int(match.group(1)), int(match.group(2)))] = name
    if not layers:
        raise CompareError(f"no layers in the kit's layer map {path}")

    stack_names = {name.split(".")[0] for name in layers.values()}
    missing = [name for name in METAL_STACK if name not in stack_names]
    if missing:
        raise CompareError(f"the kit's layer map {path} has no {' '.join(missing)}")
    return path, layers


def is_base_layer(name):
    return name.split(".")[0] not in METAL_STACK


# LAYOUTS
def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CompareError(f"no GDS at {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CompareError(f"{path} has no cell {top_name}")
    return layout, top


def layer_indexes(layout):
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes[(info.layer, info.datatype)] = index
    return indexes


def flat_multiplicity(layout, top):
    counts = collections.Counter({top.cell_index(): 1})
    for cell_index in layout.each_cell_top_down():
        count = counts[cell_index]
        if count == 0:
            continue
        for instance in layout.cell(cell_index).each_inst():
            counts[instance.cell_index] += count * instance.cell_inst.size()
    return counts


def flat_shape_counts(layout, multiplicity, indexes):
    counts = {}
    for pair, index in indexes.items():
        total = 0
        for cell_index, count in multiplicity.items():
            shapes = layout.cell(cell_index).shapes(index)
            if shapes.is_empty():
                continue
            texts = sum(1 for _ in shapes.each(db.Shapes.STexts))
            total += count * (shapes.size() - texts)
        counts[pair] = total
    return counts


# Texts are compared cell by cell, because the macros' bit cells carry
# millions of them when flattened.
def cell_texts(layout, multiplicity, index):
    texts = collections.Counter()
    for cell_index in multiplicity:
        cell = layout.cell(cell_index)
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            text = shape.dtext
            texts[(cell.name, text.string, round(text.x, 4), round(text.y, 4))] += 1
    return texts


# CELL INSTANCES
# Only cells with shapes on a compared layer, in themselves or below, are
# listed. The router's via cells hold metal alone and change freely in a
# metal-only change.
def base_cells(layout, base_indexes):
    carrying = set()
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        if any(not cell.shapes(index).is_empty() for index in base_indexes) or \
                any(child in carrying for child in cell.each_child_cell()):
            carrying.add(cell_index)
    return {layout.cell(cell_index).name for cell_index in carrying}


def top_instances(layout, top, cell_names):
    instances = collections.defaultdict(list)
    dbu = layout.dbu
    for instance in top.each_inst():
        cell_name = instance.cell.name
        if cell_name not in cell_names:
            continue
        name = instance.property(INSTANCE_NAME_PROPERTY) or "-"
        for trans in instance.cell_inst.each_cplx_trans():
            placement = db.DCplxTrans(trans.mag, trans.angle, trans.is_mirror(),
                                      db.DVector(trans.disp.x * dbu, trans.disp.y * dbu))
            instances[(cell_name, str(placement))].append(str(name))
    return instances


def compare_instances(base, eco):
    differences = []
    for key in sorted(set(base) | set(eco)):
        base_names, eco_names = base.get(key, []), eco.get(key, [])
        extra = len(base_names) - len(eco_names)
        if extra > 0:
            differences += [("base only", name, key) for name in base_names[-extra:]]
        elif extra < 0:
            differences += [("ECO only", name, key) for name in eco_names[extra:]]
    return differences


# MERGED SHAPES
def xor_layers(base, eco, pairs, threads):
    processor = db.TilingProcessor()
    processor.dbu = base["layout"].dbu
    processor.threads = threads
    processor.tile_size(TILE_SIZE, TILE_SIZE)

    results = {}
    script = []
    for number, pair in enumerate(pairs):
        for side, data in (("a", base), ("b", eco)):
            index = data["layout"].layer(*pair)
            processor.input(f"{side}{number}", data["layout"], data["top"].cell_index(), index)
        results[pair] = db.Region()
        processor.output(f"o{number}", results[pair])
        script.append(f"_output(o{number}, a{number} ^ b{number}, true)")
    processor.queue(";\n".join(script))
    processor.execute("base layer XOR")

    for region in results.values():
        region.merge()
    return results


# REPORT
def report_layers(base, eco, base_names, threads):
    counts = {}
    for side, data in (("base", base), ("ECO", eco)):
        multiplicity = flat_multiplicity(data["layout"], data["top"])
        data["base indexes"] = {pair: index for pair, index in data["indexes"].items() if pair in base_names}
        counts[side] = flat_shape_counts(data["layout"], multiplicity, data["base indexes"])
        data["texts"] = {pair: cell_texts(data["layout"], multiplicity, index)
                         for pair, index in data["base indexes"].items()}
    no_texts = collections.Counter()
    pairs = sorted(pair for pair in base_names
                   if counts["base"].get(pair) or counts["ECO"].get(pair)
                   or base["texts"].get(pair) or eco["texts"].get(pair))

    xor = xor_layers(base, eco, pairs, threads)

    failures = []
    dbu = base["layout"].dbu
    print(f"{'layer':<22} {'number':>8} {'base shapes':>12} {'ECO shapes':>12} {'XOR um2':>12}")
    for pair in pairs:
        name = base_names[pair]
        region = xor[pair]
        line = (f"{name:<22} {f'{pair[0]}/{pair[1]}':>8} {counts['base'].get(pair, 0):>12} "
                f"{counts['ECO'].get(pair, 0):>12} {region.area() * dbu * dbu:>12.4f}")
        if not region.is_empty():
            box = region.bbox().to_dtype(dbu)
            line += f"  {region.count()} polygons within ({box.left:.3f},{box.bottom:.3f};{box.right:.3f},{box.top:.3f})"
        base_texts = base["texts"].get(pair, no_texts)
        eco_texts = eco["texts"].get(pair, no_texts)
        text_differences = sum(((base_texts - eco_texts) + (eco_texts - base_texts)).values())
        if text_differences:
            line += f"  {text_differences} texts differ"
        if not region.is_empty() or text_differences:
            failures.append(name)
        print(line)
    print(f"gds_base_compare: {len(base_names) - len(pairs)} further layers of the map are empty in both")
    return failures


def report_instances(base, eco):
    carrying = set()
    for data in (base, eco):
        carrying |= base_cells(data["layout"], data["base indexes"].values())
    base_instances = top_instances(base["layout"], base["top"], carrying)
    eco_instances = top_instances(eco["layout"], eco["top"], carrying)
    differences = compare_instances(base_instances, eco_instances)

    base_total = sum(len(names) for names in base_instances.values())
    eco_total = sum(len(names) for names in eco_instances.values())
    print(f"{'instances':<22} {'-':>8} {base_total:>12} {eco_total:>12} {len(differences):>12} differ")
    for side, name, (cell_name, placement) in differences[:LISTED_INSTANCES]:
        print(f"  {side:<9} {name} {cell_name} {placement}")
    if len(differences) > LISTED_INSTANCES:
        print(f"  and {len(differences) - LISTED_INSTANCES} more")
    return ["instances"] if differences else []


def run(args):
    started = time.time()
    map_path, kit_layers = read_layer_map(args.kit)
    base_names = {pair: name for pair, name in kit_layers.items() if is_base_layer(name)}
    print(f"gds_base_compare: kit layer map {map_path}, {len(kit_layers)} layers, "
          f"{len(base_names)} outside the metal stack")

    sides = []
    for side, path in (("base", args.base), ("ECO", args.eco)):
        layout, top = read_layout(path, args.top)
        sides.append({"layout": layout, "top": top, "indexes": layer_indexes(layout)})
        print(f"gds_base_compare: {side} {path}, {layout.cells()} cells, top {args.top}")
    base, eco = sides

    failures = []
    unknown = sorted({pair for data in sides for pair in data["indexes"] if pair not in kit_layers})
    for pair in unknown:
        print(f"gds_base_compare: ERROR: layer {pair[0]}/{pair[1]} is not in the kit's layer map")
        failures.append(f"{pair[0]}/{pair[1]}")

    failures += report_layers(base, eco, base_names, args.threads)
    failures += report_instances(base, eco)

    print(f"gds_base_compare: {time.time() - started:.1f} s on {args.threads} threads")
    if failures:
        print(f"BASE LAYERS FAIL: {' '.join(failures)}")
        return 1
    print("BASE LAYERS PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="compare the layers below Metal1 of two GDS files")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--top", default="pce_top")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    try:
        return run(args)
    except CompareError as error:
        print(f"gds_base_compare: ERROR: {error}")
        print("BASE LAYERS FAIL: not run")
        return 1


if __name__ == "__main__":
    sys.exit(main())
