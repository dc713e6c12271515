import argparse
import re
import sys
from collections import Counter

# CAUSES
# The first pattern that matches an instance name, or its master, names the
# step that put the cell in. Synthesis names its cells _N_ and its registers
# after their signals. Hold buffers are told apart by where their chains end,
# from the nets of the stage.
CAUSES = [
    ("macros", None, r"^RM_"),
    ("spare cells", r"^spare_c\d+_", None),
    ("fill", r"^FILLER_", None),
    ("antenna diodes", r"^ANTENNA_", r"^sg13g2_antennanp$"),
    ("clock tree", r"^(clkbuf_|clock_trunk_|clkload)|_root$|_copy_\d+$", None),
    ("hold buffers at SRAM inputs", None, None),
    ("hold buffers at scan data inputs", None, None),
    ("hold buffers at other ends", r"^hold(_floor)?\d+$", None),
    ("SRAM tie cells", r"^u_\w+\.u_mem(_tie)?_\d+$", r"^sg13g2_tie"),
    ("port buffers", r"^(input|output)\d+$|_port_buffer", None),
    ("scan lockups and their ties", r"^scan_lockup_", None),
    ("scan output buffers", r"^scan_out_buffer_", None),
    ("long register output buffers", r"^long_output\d+$", None),
    ("slew, load and fanout repair", r"^(fanout|load_slew|max_cap|max_length|wire)\d+$", None),
    ("timing repair", r"^(rebuffer|remap|split|clone|gate_clone|sizeup)\d+$", None),
    ("other tie cells", None, r"^sg13g2_tie"),
    ("synthesis", r"^_\d+_$|\$_|^u_\w+(\.\w+|\\\[\d+\\\])*\.u_(cell|mem|bypass)$", None),
]


def cause(name, master):
    for label, name_pattern, master_pattern in CAUSES:
        if not name_pattern and not master_pattern:
            continue
        if name_pattern and not re.search(name_pattern, name):
            continue
        if master_pattern and not re.search(master_pattern, master):
            continue
        return label
    return "other"


def read_def(path):
    cells = {}
    nets = []
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and line.lstrip().startswith("- "):
                words = line.split()
                cells[words[1]] = words[2]
            elif section == "NETS":
                if line.lstrip().startswith("- "):
                    nets.append([])
                    line = line.split(None, 2)[2] if len(line.split()) > 2 else ""
                if nets and not line.lstrip().startswith(("+", "NEW")):
                    nets[-1].extend(re.findall(r"\( (\S+) (\S+) \)", line.split("+")[0]))
    return cells, nets


def hold_ends(cells, nets):
    """Where each hold buffer's chain ends: at a macro input, at a scan data input, or elsewhere."""
    buffers = {name for name, master in cells.items() if cause(name, master) == "hold buffers at other ends"}
    loads = {}
    for pins in nets:
        for driver in [inst for inst, pin in pins if pin == "X" and inst in buffers]:
            loads[driver] = [(inst, pin) for inst, pin in pins if inst != driver]
    ends = {}

    def end(inst, seen):
        seen.add(inst)
        kinds = set()
        for load, pin in loads.get(inst, []):
            if cells.get(load, "").startswith("RM_"):
                kinds.add("hold buffers at SRAM inputs")
            elif pin == "SCD":
                kinds.add("hold buffers at scan data inputs")
            elif load in loads and load not in seen:
                kinds.add(end(load, seen))
        for kind in ("hold buffers at SRAM inputs", "hold buffers at scan data inputs"):
            if kind in kinds:
                return kind
        return "hold buffers at other ends"

    for inst in loads:
        ends[inst] = end(inst, set())
    return ends


def read_verilog(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\(", line)
            if match:
                name = match.group(2)
                if name.startswith("\\"):
                    name = re.sub(r"([\[\]])", r"\\\1", name[1:])
                cells[name] = match.group(1)
    return cells


def read_stage(path):
    """Cells by name with their masters, and the causes of their cells."""
    if path.endswith(".v"):
        cells = read_verilog(path)
        return cells, {name: cause(name, master) for name, master in cells.items()}
    cells, nets = read_def(path)
    causes = {name: cause(name, master) for name, master in cells.items()}
    causes.update(hold_ends(cells, nets))
    return cells, causes


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif master and words[:1] == ["SIZE"]:
                    sizes[master] = float(words[1]) * float(words[3])
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stages", nargs="+", help="LABEL=FILE, a DEF or the synthesis netlist, in flow order")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the area column")
    args = parser.parse_args()

    stages = []
    for stage in args.stages:
        label, path = stage.split("=", 1)
        cells, causes = read_stage(path)
        if not cells:
            sys.exit(f"no cells read from {path}")
        others = sorted(name for name, cell_cause in causes.items() if cell_cause == "other")
        if others:
            sys.exit(f"{label}: {len(others)} cells of no known cause, first {others[:5]}")
        stages.append((label, cells, Counter(causes.values()), causes))

    # Each cell counts under the step that named it, so the synthesis row
    # falls where repairs remove or rebuild synthesized cells.
    labels = [label for label, _, _ in CAUSES if label not in ("fill", "macros", "spare cells")]
    print(f"{'cause':<32}" + "".join(f"{stage[0]:>9}" for stage in stages) + "   change")
    for name in labels:
        row = [stage[2][name] for stage in stages]
        if any(row):
            print(f"{name:<32}" + "".join(f"{count:>9}" for count in row) + f"  {row[-1] - row[0]:+7d}")
    totals = [sum(stage[2][name] for name in labels) for stage in stages]
    print(f"{'standard cells':<32}" + "".join(f"{total:>9}" for total in totals) + f"  {totals[-1] - totals[0]:+7d}")

    # Spares stand apart from the design's cells.
    row = [stage[2]["spare cells"] for stage in stages]
    print(f"{'spare cells':<32}" + "".join(f"{count:>9}" for count in row) + f"  {row[-1] - row[0]:+7d}")

    if args.lef:
        sizes = read_sizes(args.lef)
        label, cells, counts, causes = stages[-1]
        area = Counter()
        for name, master in cells.items():
            area[causes[name]] += sizes.get(master, 0.0)
        print(f"\ncell area in {label}, um2")
        for name in labels + ["spare cells"]:
            if area[name]:
                print(f"{name:<32}{area[name]:>12.0f}")


if __name__ == "__main__":
    main()
