"""Move cells off the supply rails whose static drop estimate is over budget.

Each Metal1 rail reaches the TopMetal1 straps through one cut a layer at
every strap of its own supply. A rail therefore carries its cells' current
along Metal1 to a few stacks of cuts, and a rail beside a macro, which stops
short of a strap, to fewer. This script takes the rails as resistor ladders
(rail resistance between the stacks, one stack resistance at each to an
ideal strap), solves each ladder for the current of the cells on it, and
moves cells from the rails whose worst node is over the budget to free
places in nearby rows whose rails stay under it.

The input, written by the clock tree stage, has one record a line:
  T <dbu per um> <rail width in dbu>
  R <net> <x1> <x2> <y>             a Metal1 rail
  S <net> <x> <y>                   a stack of cuts from a rail
  W <y> <x1> <x2> <site width> <orient>   a row
  I <name> <x1> <y1> <x2> <y2> <status> <class> <watts> <pad>   a cell
Class F is a flop, C a clock cell (its power from the timer), L other
logic, P a cell without current. Status M is movable, W movable if its
current is at least the wide current. Pad is the padding on each side in
dbu.

The output has one move a line: <name> <x> <y> <orient>.
"""

import argparse
import bisect
import re
import sys


def lef_resistances(path):
    """Sheet resistance of each routing layer and resistance per cut."""
    sheet, cut = {}, {}
    layer, is_cut = None, False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, is_cut = words[1], False
            elif layer and words[:2] == ["TYPE", "CUT"]:
                is_cut = True
            elif layer and words[0] == "RESISTANCE":
                if len(words) >= 3 and words[1] == "RPERSQ":
                    sheet.setdefault(layer, float(words[2]))
                elif is_cut and re.match(r"^[0-9.]+$", words[1]):
                    cut.setdefault(layer, float(words[1]))
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    return sheet, cut


class Rail:
    """One Metal1 rail: its stacks and the current injected along it."""

    def __init__(self, net, x1, x2, y, stacks):
        self.net, self.x1, self.x2, self.y = net, x1, x2, y
        self.stacks = sorted(stacks)
        self.loads = {}  # cell name -> (x, amps)
        self.points, self.values = [], []
        self.worst = (0.0, None)

    def solve(self, ohms_per_dbu, stack_ohms):
        """Node voltages by the tridiagonal (Thomas) elimination."""
        points = sorted(set(self.stacks) | {x for x, _ in self.loads.values()})
        if not points:
            self.points, self.values, self.worst = [], [], (0.0, None)
            return
        if not self.stacks:
            raise SystemExit(f"supply spread: rail {self.net} at y {self.y} has cells but no stack")
        index = {x: i for i, x in enumerate(points)}
        n = len(points)
        diag = [0.0] * n
        rhs = [0.0] * n
        off = [0.0] * max(n - 1, 0)
        for x in self.stacks:
            diag[index[x]] += 1.0 / stack_ohms
        for x, amps in self.loads.values():
            rhs[index[x]] += amps
        for k in range(n - 1):
            g = 1.0 / (ohms_per_dbu * max(points[k + 1] - points[k], 1))
            diag[k] += g
            diag[k + 1] += g
            off[k] = -g
        for k in range(1, n):
            w = off[k - 1] / diag[k - 1]
            diag[k] -= w * off[k - 1]
            rhs[k] -= w * rhs[k - 1]
        v = [0.0] * n
        v[-1] = rhs[-1] / diag[-1]
        for k in range(n - 2, -1, -1):
            v[k] = (rhs[k] - off[k] * v[k + 1]) / diag[k]
        self.points = points
        self.values = v
        worst = max(range(n), key=lambda k: v[k])
        self.worst = (v[worst], points[worst])

    def self_ohms(self, x, ohms_per_dbu, stack_ohms):
        """Driving-point resistance at x, from a window of stacks around it."""
        i = bisect.bisect_left(self.stacks, x)
        window = self.stacks[max(0, i - 8):i + 8]
        points = sorted(set(window) | {x})
        index = {p: k for k, p in enumerate(points)}
        n = len(points)
        diag = [0.0] * n
        rhs = [0.0] * n
        off = [0.0] * max(n - 1, 0)
        for p in window:
            diag[index[p]] += 1.0 / stack_ohms
        rhs[index[x]] = 1.0
        for k in range(n - 1):
            g = 1.0 / (ohms_per_dbu * max(points[k + 1] - points[k], 1))
            diag[k] += g
            diag[k + 1] += g
            off[k] = -g
        for k in range(1, n):
            w = off[k - 1] / diag[k - 1]
            diag[k] -= w * off[k - 1]
            rhs[k] -= w * rhs[k - 1]
        v = [0.0] * n
        v[-1] = rhs[-1] / diag[-1]
        for k in range(n - 2, -1, -1):
            v[k] = (rhs[k] - off[k] * v[k + 1]) / diag[k]
        return v[index[x]]

    def volts_near(self, x, reach):
        lo = bisect.bisect_left(self.points, x - reach)
        hi = bisect.bisect_right(self.points, x + reach)
        return max(self.values[lo:hi], default=0.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--data", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--moves", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--budget", type=float, required=True, help="mV")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--flop-power", type=float, required=True, help="uW")
    parser.add_argument("--logic-power", type=float, required=True, help="uW")
    parser.add_argument("--clock-scale", type=float, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--reach", type=float, required=True, help="um")
    parser.add_argument("--max-moves", type=int, required=True)
    parser.add_argument("--window", type=float, required=True,
                        help="um along a rail over which a place's present drop is read")
    parser.add_argument("--wide-current", type=float, required=True,
                        help="uA from which a clock cell searches the wide rows and reach")
    parser.add_argument("--wide-rows", type=int, required=True)
    parser.add_argument("--wide-reach", type=float, required=True, help="um")
    parser.add_argument("--wide-budget", type=float, required=True,
                        help="mV over which a rail's cells of the wide current move")
    args = parser.parse_args()

    sheet, cut = lef_resistances(args.tech_lef)
    for layer in ("Via1", "Via2", "Via3", "Via4", "TopVia1"):
        if layer not in cut:
            raise SystemExit(f"supply spread: no resistance for {layer} in {args.tech_lef}")
    if "Metal1" not in sheet:
        raise SystemExit(f"supply spread: no sheet resistance for Metal1 in {args.tech_lef}")
    stack_ohms = sum(cut[layer] for layer in ("Via1", "Via2", "Via3", "Via4", "TopVia1"))

    dbu = None
    rail_width = None
    rail_boxes = []
    stacks = {}
    rows = []
    cells = {}
    with open(args.data) as data:
        for number, line in enumerate(data, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            try:
                if kind == "T":
                    dbu, rail_width = int(words[1]), int(words[2])
                elif kind == "R":
                    rail_boxes.append((words[1], int(words[2]), int(words[3]), int(words[4])))
                elif kind == "S":
                    stacks.setdefault((words[1], int(words[3])), []).append(int(words[2]))
                elif kind == "W":
                    rows.append((int(words[1]), int(words[2]), int(words[3]), int(words[4]), words[5]))
                elif kind == "I":
                    name = words[1]
                    x1, y1, x2, y2 = map(int, words[2:6])
                    cells[name] = {"box": [x1, y1, x2, y2], "status": words[6], "class": words[7],
                                   "watts": float(words[8]), "pad": int(words[9])}
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                raise SystemExit(f"supply spread: line {number} of {args.data} not understood: {line.strip()}")
    if dbu is None or not rail_boxes or not stacks or not rows or not cells:
        raise SystemExit(f"supply spread: {args.data} lacks its technology, rails, stacks, rows or cells")
    ohms_per_dbu = sheet["Metal1"] / rail_width
    budget = args.budget * 1e-3

    def amps(cell):
        kind = cell["class"]
        if kind == "F":
            watts = args.flop_power * 1e-6
        elif kind == "L":
            watts = args.logic_power * 1e-6
        elif kind == "C":
            watts = cell["watts"] * args.clock_scale
        else:
            watts = 0.0
        return watts / args.volts

    rails = {}
    rails_at = {}
    for net, x1, x2, y in rail_boxes:
        rail = Rail(net, x1, x2, y, [x for x in stacks.get((net, y), []) if x1 <= x <= x2])
        rails[(net, x1, y)] = rail
        rails_at.setdefault(y, []).append(rail)

    def rails_of(box):
        x = (box[0] + box[2]) // 2
        found = []
        for y in (box[1], box[3]):
            for rail in rails_at.get(y, []):
                if rail.x1 <= x <= rail.x2:
                    found.append(rail)
        return found, x

    for name, cell in cells.items():
        found, x = rails_of(cell["box"])
        cell["rails"] = found
        current = amps(cell)
        cell["amps"] = current
        if current > 0:
            for rail in found:
                rail.loads[name] = (x, current)
    for rail in rails.values():
        rail.solve(ohms_per_dbu, stack_ohms)

    def worst_by_net():
        result = {}
        for rail in rails.values():
            if rail.worst[0] > result.get(rail.net, (0.0, None))[0]:
                result[rail.net] = (rail.worst[0], rail)
        return result

    before = worst_by_net()

    # Occupancy of each row, padding included.
    row_by_y = {}
    for y, x1, x2, site, orient in rows:
        row_by_y.setdefault(y, []).append({"x1": x1, "x2": x2, "site": site, "orient": orient, "cells": []})
    row_ys = sorted(row_by_y)

    def row_of(box):
        for row in row_by_y.get(box[1], []):
            if row["x1"] <= box[0] < row["x2"]:
                return row
        return None

    for name, cell in cells.items():
        row = row_of(cell["box"])
        cell["row"] = row
        if row is not None:
            box = cell["box"]
            bisect.insort(row["cells"], (box[0] - cell["pad"], box[2] + cell["pad"], name))

    def free_spots(row, width, centre, reach):
        spots = []
        edges = [(row["x1"], row["x1"], None)] + row["cells"] + [(row["x2"], row["x2"], None)]
        for left, right in zip(edges, edges[1:]):
            lo, hi = left[1], right[0]
            if hi - lo < width or hi < centre - reach or lo > centre + reach:
                continue
            x = min(max(centre - width // 2, lo), hi - width)
            x = row["x1"] + -(-(x - row["x1"]) // row["site"]) * row["site"]
            if x + width <= hi:
                spots.append(x)
        return spots

    reach = int(args.reach * dbu)
    wide_reach = int(args.wide_reach * dbu)
    window = int(args.window * dbu)
    moves = {}
    stuck = set()
    log = []
    for _ in range(args.max_moves):
        candidates = [r for r in rails.values() if r.worst[0] > budget and id(r) not in stuck]
        if not candidates:
            break
        rail = max(candidates, key=lambda r: r.worst[0])
        worst_volts, worst_x = rail.worst
        # A cell of the wide current moves only off a rail over the wide
        # budget, since each such move changes the clock tree.
        far = worst_volts > args.wide_budget * 1e-3
        movable = [n for n, (x, a) in rail.loads.items()
                   if cells[n]["row"] is not None and abs(x - worst_x) <= 2 * reach
                   and (cells[n]["status"] == "M"
                        or (cells[n]["status"] == "W" and a >= args.wide_current * 1e-6 and far))]
        movable.sort(key=lambda n: -rail.loads[n][1] * rail.self_ohms(rail.loads[n][0], ohms_per_dbu, stack_ohms)
                     / (1.0 + abs(rail.loads[n][0] - worst_x) / reach))
        best = None
        for name in movable[:8]:
            cell = cells[name]
            box = cell["box"]
            width = box[2] - box[0] + 2 * cell["pad"]
            height = box[3] - box[1]
            centre = (box[0] + box[2]) // 2
            current = cell["amps"]
            k = bisect.bisect_left(row_ys, box[1])
            wide = cell["class"] == "C" and current >= args.wide_current * 1e-6 and far
            rows_reach = args.wide_rows if wide else args.rows
            x_reach = wide_reach if wide else reach
            for j in range(max(0, k - rows_reach), min(len(row_ys), k + rows_reach + 1)):
                for row in row_by_y[row_ys[j]]:
                    for x in free_spots(row, width, centre, x_reach):
                        nx = x + cell["pad"]
                        new_box = [nx, row_ys[j], nx + box[2] - box[0], row_ys[j] + height]
                        targets, tx = rails_of(new_box)
                        if len(targets) != 2 or any(t is rail for t in targets):
                            continue
                        score = max(t.volts_near(tx, window) + current * t.self_ohms(tx, ohms_per_dbu, stack_ohms)
                                    for t in targets)
                        # A place must stay under the budget; only a wide cell, for
                        # which no place within its reach does, may take the lowest.
                        if score > worst_volts - 2e-5 or (score > budget and not wide):
                            continue
                        # The lowest drop wins, and of equal drops the nearest place.
                        distance = abs(tx - centre) + abs(row_ys[j] - box[1])
                        cost = (round(score, 6), distance)
                        if best is None or cost < best[0]:
                            best = (cost, name, row, nx, new_box, targets, tx)
        if best is None:
            stuck.add(id(rail))
            continue
        _, name, row, nx, new_box, targets, tx = best
        cell = cells[name]
        old_row = cell["row"]
        old_box = cell["box"]
        old_rails = cell["rails"]
        old_row["cells"].remove((old_box[0] - cell["pad"], old_box[2] + cell["pad"], name))
        bisect.insort(row["cells"], (new_box[0] - cell["pad"], new_box[2] + cell["pad"], name))
        for r in old_rails:
            r.loads.pop(name, None)
        for r in targets:
            r.loads[name] = (tx, cell["amps"])
        cell.update(box=new_box, row=row, rails=targets)
        for r in set(old_rails) | set(targets):
            r.solve(ohms_per_dbu, stack_ohms)
        moves[name] = (new_box[0], new_box[1], row["orient"])
        # A cell moves once, so that no chain of moves carries it far.
        cell["status"] = "D"
        log.append(f"{name} {old_box[0] / dbu:.2f} {old_box[1] / dbu:.2f} -> {new_box[0] / dbu:.2f} "
                   f"{new_box[1] / dbu:.2f} rail {rail.net} y {rail.y / dbu:.2f} {worst_volts * 1e3:.3f} mV")

    after = worst_by_net()
    with open(args.moves, "w") as out:
        for name, (x, y, orient) in moves.items():
            out.write(f"{name} {x} {y} {orient}\n")
    with open(args.report, "w") as out:
        out.write(f"stack {stack_ohms:.1f} ohm, rail {sheet['Metal1'] / rail_width * dbu:.3f} ohm/um, "
                  f"budget {args.budget:.2f} mV\n")
        for net in sorted(before):
            b, rb = before[net]
            a, ra = after.get(net, (0.0, None))
            out.write(f"{net} worst rail estimate {b * 1e3:.3f} mV (y {rb.y / dbu:.2f}) -> "
                      f"{a * 1e3:.3f} mV (y {ra.y / dbu:.2f})\n")
        over = sorted((r for r in rails.values() if r.worst[0] > budget), key=lambda r: -r.worst[0])
        out.write(f"{len(moves)} cells moved, {len(over)} rails left over budget\n")
        for r in over:
            out.write(f"  over: {r.net} y {r.y / dbu:.2f} x {r.worst[1] / dbu:.2f} {r.worst[0] * 1e3:.3f} mV\n")
        out.write("\n".join(log) + ("\n" if log else ""))
    print(f"supply spread: {len(moves)} cells moved; " + ", ".join(
        f"{net} {before[net][0] * 1e3:.3f} -> {after[net][0] * 1e3:.3f} mV" for net in sorted(before)))


if __name__ == "__main__":
    sys.exit(main())
