import argparse
import itertools
import re
import sys

# POINTS
# Each point is a function of a few registers' outputs that the change
# needs as a net. A net matches when it computes that function over every
# value of the free registers, with the fixed ones held, so its gates may
# depend on nothing else. Register names are the RTL's, which synthesis
# keeps. TABLE_RESP is state 3 of the response state machine, which
# synthesis keeps in binary.
POINTS = {
    "id_selected": {
        "free": [f"u_regs.cmd_word_q[{bit}]" for bit in range(10)],
        "fixed": {},
        "function": lambda v: all(not v[f"u_regs.cmd_word_q[{bit}]"] for bit in range(10)),
    },
    "read_loaded": {
        "free": ["u_regs.core_ready_q", "u_regs.cmd_write_q", "u_regs.state_q[0]", "u_regs.state_q[1]",
                 "u_regs.state_q[2]"],
        "fixed": {f"u_regs.cmd_word_q[{bit}]": 0 for bit in range(10)},
        "function": lambda v: v["u_regs.core_ready_q"] and not v["u_regs.cmd_write_q"]
        and not (v["u_regs.state_q[0]"] and v["u_regs.state_q[1]"] and not v["u_regs.state_q[2]"]),
    },
}

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "Z", "GCLK"}


def read_functions(liberty):
    text = open(liberty).read()
    functions = {}
    for match in re.finditer(r'cell \("?(\w+)"?\)\s*\{(.*?)\n  \}', text, re.S):
        cell, body = match.groups()
        pins = dict(re.findall(r'pin \("?(\w+)"?\)\s*\{[^{}]*?function : "([^"]+)"', body))
        if pins and not re.search(r"\bff\s*\(|\blatch\s*\(|\bstatetable\s*\(", body):
            functions[cell] = pins
    return functions


def read_netlist(path):
    text = open(path).read()
    cells, drivers = {}, {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name.lstrip("\\"), pin)
    return cells, drivers


def register_net(cells, register):
    """The Q net of the flop that synthesis named after the register."""
    for name, (master, pins) in cells.items():
        if name.startswith(register + "$") and "Q" in pins:
            return pins["Q"]
    raise SystemExit(f"eco points: no flop for register {register}")


def match_point(point, cells, drivers, functions):
    free = point["free"]
    values = {}
    count = 1 << len(free)
    full = (1 << count) - 1
    for index, register in enumerate(free):
        word = 0
        for pattern in range(count):
            if pattern >> index & 1:
                word |= 1 << pattern
        values[register_net(cells, register)] = word
    for register, value in point["fixed"].items():
        values[register_net(cells, register)] = full if value else 0
    target = 0
    for pattern in range(count):
        assignment = {register: bool(pattern >> index & 1) for index, register in enumerate(free)}
        if point["function"](assignment):
            target |= 1 << pattern

    def evaluate(net, depth=0):
        if net in values:
            return values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return full
        if depth > 24 or net not in drivers:
            raise LookupError(net)
        name, pin = drivers[net]
        master, pins = cells[name]
        if master not in functions or pin not in functions[master]:
            raise LookupError(net)
        expression = functions[master][pin].strip()
        if expression in ("0", "1"):
            result = full if expression == "1" else 0
        else:
            inputs = {p: evaluate(n, depth + 1) for p, n in pins.items() if p not in functions[master]}
            python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            result = eval(python, {"__builtins__": {}}, inputs) & full
        values[net] = result
        return result

    found = []
    for net in drivers:
        try:
            if evaluate(net) == target:
                found.append(net)
        except LookupError:
            continue
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("output")
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    cells, drivers = read_netlist(args.netlist)
    with open(args.output, "w") as out:
        for name, point in POINTS.items():
            nets = sorted(match_point(point, cells, drivers, functions))
            if not nets:
                sys.exit(f"eco points: no net computes {name}")
            print(f"eco points: {name} on {len(nets)} nets: {' '.join(nets[:6])}")
            out.write(f"set ::eco_point_nets({name}) {{{' '.join('{' + n.lstrip(chr(92)) + '}' for n in nets)}}}\n")


if __name__ == "__main__":
    main()
