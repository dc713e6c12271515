import argparse
import re
import sys

from netlist import Netlist, read_liberty


class TraceError(Exception):
    pass


def trace(netlist, cells, drivers, out_port, scan_in):
    """Follow one chain from its scan output back to a scan input."""
    net = out_port
    flops = []
    lockups = 0
    buffers = 0
    inverted = False
    seen = set()
    while True:
        if netlist.ports.get(net) == "input":
            if not net.startswith(scan_in + "["):
                raise TraceError(f"{out_port} reaches input port {net}")
            break
        if net in seen:
            raise TraceError(f"{out_port} runs into a loop at net {net}")
        seen.add(net)
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        if net not in drivers:
            raise TraceError(f"{out_port} stops at net {net}, which no cell drives")
        name, pin = drivers[net]
        master, pins = netlist.instances[name]
        cell = cells[master]
        kind = cell.kind()
        if kind == "scan_flop" and pin == cell.scan_out:
            flops.append(name)
            next_pin = cell.scan_in
        elif kind == "latch":
            lockups += 1
            next_pin = cell.latch_data
        elif kind in ("buffer", "inverter"):
            buffers += 1
            inverted ^= kind == "inverter"
            next_pin = cell.inputs()[0]
        else:
            raise TraceError(f"{out_port} passes through {name} ({master}) pin {pin}")
        if next_pin not in pins:
            raise TraceError(f"{out_port} stops at {name} ({master}), pin {next_pin} is open")
        net = pins[next_pin]
    flops.reverse()
    return {"in": net, "out": out_port, "flops": flops, "lockups": lockups,
            "buffers": buffers, "inverted": inverted}


def flow_lengths(path):
    """Flops per scan input in the flow's own chain list."""
    lengths = {}
    for line in open(path):
        words = re.findall(r"\{([^}]*)\}|(\S+)", line)
        words = [braced or bare for braced, bare in words]
        if len(words) < 2:
            continue
        lengths[words[0]] = sum(1 for word in words[2:] if word != "@lockup")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--balance", type=float, default=0.10)
    parser.add_argument("--flow-chains", help="the flow's chain list, compared when given")
    parser.add_argument("--plusargs", help="chain lengths for the shift simulation")
    parser.add_argument("--spares", default="spare_",
                        help="name prefix of the spare flops, which the spare plan keeps off the chains")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    netlist = Netlist(args.netlist)
    unknown = sorted({master for master, _ in netlist.instances.values() if master not in cells
                      and not master.startswith("RM_")})
    if unknown:
        print(f"scan trace: no Liberty for {', '.join(unknown[:5])}", file=sys.stderr)
    drivers = netlist.drivers(cells)
    problems = []

    # CHAINS
    chains = []
    for index in range(args.chains):
        out_port = f"{args.scan_out}[{index}]"
        if out_port not in netlist.ports:
            problems.append(f"no port {out_port}")
            continue
        try:
            chain = trace(netlist, cells, drivers, out_port, args.scan_in)
        except TraceError as error:
            problems.append(str(error))
            continue
        chain["index"] = index
        chains.append(chain)
        if chain["in"] != f"{args.scan_in}[{index}]":
            problems.append(f"{out_port} starts at {chain['in']}")
        if not chain["flops"]:
            problems.append(f"{out_port} holds no flop")

    # COVERAGE
    # Every scan flop lies on exactly one chain.
    owner = {}
    for chain in chains:
        for name in chain["flops"]:
            if name in owner:
                problems.append(f"{name} lies on chains {owner[name]} and {chain['index']}")
            owner[name] = chain["index"]
    # Spare flops stand outside the chains until a metal change uses one.
    every_scan_flop = [name for name, (master, _) in netlist.instances.items()
                       if master in cells and cells[master].kind() == "scan_flop"]
    spares = [name for name in every_scan_flop if args.spares and name.startswith(args.spares)]
    scan_flops = [name for name in every_scan_flop if name not in spares]
    left_out = [name for name in scan_flops if name not in owner]
    if left_out:
        problems.append(f"{len(left_out)} scan flops on no chain, such as {left_out[0]}")
    if spares:
        print(f"scan trace: {len(spares)} spare flops kept off the chains")

    # REPORT
    print(f"{'chain':>5}  {'from':<12} {'to':<12} {'flops':>6} {'lockups':>7} {'buffers':>7}  inverted")
    for chain in chains:
        print(f"{chain['index']:>5}  {chain['in']:<12} {chain['out']:<12} {len(chain['flops']):>6} "
              f"{chain['lockups']:>7} {chain['buffers']:>7}  {'yes' if chain['inverted'] else 'no'}")
    lengths = [len(chain["flops"]) for chain in chains]
    if lengths and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        print(f"scan trace: {sum(lengths)} of {len(scan_flops)} scan flops in {len(chains)} chains, "
              f"{min(lengths)} to {max(lengths)} long ({100 * spread:.1f}% apart)")
        if spread > args.balance:
            problems.append(f"chains are {100 * spread:.1f}% apart, more than {100 * args.balance:.0f}%")

    # FLOW REPORT
    if args.flow_chains:
        expected = flow_lengths(args.flow_chains)
        for chain in chains:
            listed = expected.get(chain["in"])
            if listed != len(chain["flops"]):
                problems.append(f"{chain['in']}: {len(chain['flops'])} flops in the netlist, "
                                f"{listed} in {args.flow_chains}")

    if args.plusargs and not problems:
        with open(args.plusargs, "w") as handle:
            handle.write(f"+chains={len(chains)}\n")
            for chain in chains:
                handle.write(f"+length{chain['index']}={len(chain['flops'])}\n")
                handle.write(f"+inverted{chain['index']}={int(chain['inverted'])}\n")

    for problem in problems:
        print(f"scan trace: {problem}")
    print("SCAN TRACE FAIL" if problems else "SCAN TRACE PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
