import argparse
import json
import math

from design_data import env_float, env_words


def blocked_boxes(floorplan):
    """Each SRAM with its halo, where no standard cell is placed."""
    boxes = []
    for macro in floorplan["macros"].values():
        halo = macro["halo"]
        boxes.append((macro["x"] - halo["W"], macro["y"] - halo["S"],
                      macro["x"] + macro["width"] + halo["E"], macro["y"] + macro["height"] + halo["N"]))
    return boxes


def inside(box, x, y, margin=0.0):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def lattice(core, step, boxes, margin):
    points = []
    y = core[1] + step / 2
    while y < core[3]:
        x = core[0] + step / 2
        while x < core[2]:
            if not any(inside(box, x, y, margin) for box in boxes) \
                    and core[0] + margin <= x <= core[2] - margin and core[1] + margin <= y <= core[3] - margin:
                points.append((round(x, 3), round(y, 3)))
            x += step
        y += step
    return points


def free_rectangles(core, boxes):
    """The core clear of macros and halos, as slabs between macro edges merged upward."""
    edges = sorted({core[1], core[3]} | {v for box in boxes for v in (box[1], box[3]) if core[1] < v < core[3]})
    slabs = []
    for bottom, top in zip(edges, edges[1:]):
        middle = (bottom + top) / 2
        cuts = sorted((box[0], box[2]) for box in boxes if box[1] < middle < box[3])
        x = core[0]
        spans = []
        for left, right in cuts:
            if left > x:
                spans.append((x, left))
            x = max(x, right)
        if x < core[2]:
            spans.append((x, core[2]))
        slabs.append((bottom, top, spans))
    rects = []
    open_rects = {}
    for bottom, top, spans in slabs:
        still_open = {}
        for span in spans:
            if span in open_rects:
                still_open[span] = (open_rects.pop(span)[0], top)
            else:
                still_open[span] = (bottom, top)
        for span, (y0, y1) in open_rects.items():
            rects.append((span[0], y0, span[1], y1))
        open_rects = still_open
    for span, (y0, y1) in open_rects.items():
        rects.append((span[0], y0, span[1], y1))
    return sorted(rects, key=lambda r: (r[1], r[0]))


def rows_of_centres(rect, radius):
    """Evenly spaced rows (or columns, for a tall rectangle) with the fewest centres."""
    width, height = rect[2] - rect[0], rect[3] - rect[1]
    across, along = (height, width) if width >= height else (width, height)
    best = None
    for lines in range(1, 20):
        offset = across / (2 * lines)
        if offset >= radius:
            continue
        pitch = 2 * math.sqrt(radius ** 2 - offset ** 2)
        count = max(1, math.ceil(along / pitch))
        if best is None or lines * count < best[0] * best[1]:
            best = (lines, count)
    lines, count = best
    centres = []
    for line in range(lines):
        for index in range(count):
            u = (index + 0.5) * along / count
            v = (line + 0.5) * across / lines
            x, y = (rect[0] + u, rect[1] + v) if width >= height else (rect[0] + v, rect[1] + u)
            centres.append((round(x, 3), round(y, 3)))
    return centres


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan")
    parser.add_argument("plan")
    parser.add_argument("plan_tcl")
    args = parser.parse_args()

    floorplan = json.load(open(args.floorplan))
    core = floorplan["core"]
    boxes = blocked_boxes(floorplan)
    reach = env_float("SPARE_REACH")
    allowance = env_float("SPARE_ALLOWANCE")
    radius = reach - allowance

    # COVER
    # Every point where a standard cell can stand must lie within the reach
    # of a cluster centre, less the allowance for the cluster's own spread
    # and its legalization. Each large free rectangle (a band, the west
    # column, the south-west block, the east strips) gets evenly spaced rows
    # of centres, as few as cover it, stretched over the slivers that macros
    # of unequal height leave along its edges. Points left over take centres
    # from a lattice, the one covering most of them first.
    samples = lattice(core, env_float("SPARE_SAMPLE_STEP"), boxes, 0.0)
    size = env_float("SPARE_REGION_SIZE")
    rects = free_rectangles(core, boxes)
    large = [r for r in rects if min(r[2] - r[0], r[3] - r[1]) >= size]
    slivers = [r for r in rects if min(r[2] - r[0], r[3] - r[1]) < size]
    centres = []
    for rect in large:
        x0, y0, x1, y1 = rect
        for sliver in sorted(slivers, key=lambda r: r[1]):
            if sliver[2] - sliver[0] < size or sliver[0] < x0 - 0.01 or sliver[2] > x1 + 0.01:
                continue
            if abs(sliver[1] - y1) < 0.01:
                y1 = sliver[3]
            elif abs(sliver[3] - y0) < 0.01:
                y0 = sliver[1]
        region = rows_of_centres((x0, y0, x1, y1), radius)
        print(f"spare plan: {x1 - x0:.0f} x {y1 - y0:.0f} um at ({x0:.0f}, {y0:.0f}), {len(region)} centres")
        centres += region
    uncovered = {point for point in samples if all(math.dist(point, c) > radius for c in centres)}
    candidates = lattice(core, env_float("SPARE_CANDIDATE_STEP"), boxes, env_float("SPARE_CENTRE_CLEARANCE"))
    reach_of = {c: {p for p in uncovered if math.dist(p, c) <= radius} for c in candidates}
    while uncovered:
        best = max(candidates, key=lambda c: (len(reach_of[c] & uncovered), -c[1], -c[0]))
        gained = reach_of[best] & uncovered
        if not gained:
            raise SystemExit(f"spare plan: {len(uncovered)} points out of reach of every centre")
        centres.append(best)
        uncovered -= gained
        print(f"spare plan: sliver centre at ({best[0]:.0f}, {best[1]:.0f})")

    # CLUSTERS
    # Clusters are numbered along the rows from the south-west corner.
    centres.sort(key=lambda c: (round(c[1]), c[0]))
    kinds = []
    for entry in env_words("SPARE_CELLS"):
        kind, master = entry.split(":")
        kinds.append({"kind": kind, "master": master})
    clusters = [{"name": f"c{index:02d}", "x": x, "y": y} for index, (x, y) in enumerate(centres)]
    plan = {
        "reach_um": reach,
        "allowance_um": allowance,
        "kinds": kinds,
        "tie_cell": env_words("SPARE_TIE_CELL")[0],
        "tie_fanout": int(env_float("SPARE_TIE_FANOUT")),
        "clusters": clusters,
    }
    json.dump(plan, open(args.plan, "w"), indent=1)
    with open(args.plan_tcl, "w") as out:
        out.write("set ::spare_kinds {%s}\n" % " ".join(f"{{{k['kind']} {k['master']}}}" for k in kinds))
        out.write("set ::spare_clusters {\n")
        for cluster in clusters:
            out.write(f"  {{{cluster['name']} {cluster['x']} {cluster['y']}}}\n")
        out.write("}\n")
    print(f"spare plan: {len(clusters)} clusters of {len(kinds)} kinds, reach {reach:g} um "
          f"({radius:g} um to a centre), {len(samples)} points covered")


if __name__ == "__main__":
    main()
