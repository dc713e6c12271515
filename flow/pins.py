import argparse
import csv
import fnmatch
import json
import re

from design_data import env_words, read_netlist

TRACK_PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48}


def port_bits(netlist):
    bits = []
    for name, (direction, width) in netlist.ports.items():
        if width == 1:
            bits.append(name)
        else:
            bits.extend(f"{name}[{index}]" for index in range(width))
    return bits


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def group(bits, patterns):
    chosen = []
    for pattern in patterns:
        chosen.extend(bit for bit in bits if fnmatch.fnmatchcase(bit_order(bit)[0], pattern)
                      and bit not in chosen)
    return chosen


def spread(bits, low, high, pitch, offset):
    """Evenly spaced places on the track grid between low and high, in the given order."""
    tracks = int((high - low) // pitch)
    if len(bits) > tracks:
        raise SystemExit(f"{len(bits)} pins do not fit in {high - low:.1f} um")
    step = max(1, tracks // max(1, len(bits)))
    first = low + (tracks - step * (len(bits) - 1)) // 2 * pitch
    places = []
    for index, bit in enumerate(bits):
        position = first + index * step * pitch
        position = round(round((position - offset) / pitch) * pitch + offset, 3)
        places.append((bit, position))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("floorplan")
    parser.add_argument("out")
    args = parser.parse_args()

    netlist = read_netlist(args.netlist, env_words("DESIGN_TOP")[0])
    plan = json.load(open(args.floorplan))
    bits = port_bits(netlist)
    die_x1, die_y1, die_x2, die_y2 = plan["die"]
    core_x1 = plan["core"][0]
    macros = plan["macros"].values()
    side_layer = env_words("PIN_LAYER_EAST_WEST")[0]
    south_layer = env_words("PIN_LAYER_SOUTH")[0]

    # EDGE SPANS
    # West and east pins lie between the pin edges of the rows around their
    # band, and the south pins under the channel west of row S.
    def pin_edge_y(row, facing):
        edges = [m["y"] + (m["height"] if facing == "N" else 0.0) for m in macros if m["row"] == row]
        return max(edges) if facing == "N" else min(edges)

    band_a = (pin_edge_y("M", "N"), pin_edge_y("N", "S"))
    band_b = (max(m["y"] + m["height"] for m in macros if m["row"] == "S"),
              min(m["y"] for m in macros if m["row"] == "M"))
    south_channel = (core_x1, min(m["x"] - m["halo"]["W"] for m in macros if m["row"] == "S"))

    west = group(bits, env_words("PIN_WEST"))
    east_a = group(bits, env_words("PIN_EAST_BAND_A"))
    east_b = group(bits, env_words("PIN_EAST_BAND_B"))
    south = group(bits, env_words("PIN_SOUTH"))
    grouped = west + east_a + east_b + south
    left = sorted(set(bits) - set(grouped))
    twice = sorted({bit for bit in grouped if grouped.count(bit) > 1})
    if left or twice:
        raise SystemExit(f"pins without a side: {left[:8]}, pins on two sides: {twice[:8]}")

    # ORDER
    # Buses run low bit to high from south to north and from west to east.
    # Each clock sits in the middle of the bus that it times.
    def ordered(group_bits, clock=None):
        plain = sorted((bit for bit in group_bits if bit != clock), key=bit_order)
        if clock in group_bits:
            plain.insert(len(plain) // 2, clock)
        return plain

    y_pitch = TRACK_PITCH[side_layer]
    x_pitch = TRACK_PITCH[south_layer]
    places = []
    for bit, y in spread(ordered(west, "core_clk"), *band_a, y_pitch, 0.0):
        places.append((bit, side_layer, die_x1, y))

    # CORE CLOCK PIN
    # The trunk leaves the core_clk pin on Metal5 at double width, so the pin
    # is drawn on Metal5 in the middle of a slot between two reserved tracks.
    # A pin on a lower layer would make the router climb to Metal5 beside it
    # on single-width wire.
    clock_layer = env_words("PIN_LAYER_CORE_CLOCK")[0]
    reserved_period = 3 * TRACK_PITCH["Metal3"]
    slot_offset = float(env_words("M5_RESERVED_OFFSET")[0]) + reserved_period / 2
    for index, (bit, layer, x, y) in enumerate(places):
        if bit == "core_clk":
            slot_y = round(round((y - slot_offset) / reserved_period) * reserved_period + slot_offset, 3)
            places[index] = (bit, clock_layer, x, slot_y)
    for bit, y in spread(ordered(east_a), *band_a, y_pitch, 0.0):
        places.append((bit, side_layer, die_x2, y))
    for bit, y in spread(ordered(east_b), *band_b, y_pitch, 0.0):
        places.append((bit, side_layer, die_x2, y))
    for bit, x in spread(ordered(south, "pclk"), *south_channel, x_pitch, 0.0):
        places.append((bit, south_layer, x, die_y1))

    # FROZEN PLACES
    # With PIN_PLACES the pins keep the places of the published pin order,
    # so that a floorplan whose middle row moves keeps the interface. Every
    # pin must stay on its side and inside its span.
    frozen_file = env_words("PIN_PLACES")
    if frozen_file:
        frozen = {}
        with open(frozen_file[0]) as handle:
            rows = csv.DictReader(line for line in handle if not line.startswith("#"))
            for row in rows:
                bit = row["port"] + (f"[{row['bit']}]" if row["bit"] else "")
                frozen[bit] = (row["edge"], row["layer"], float(row["position_um"]))
        spans = {"west": {bit: band_a for bit in west}, "east": {**{bit: band_a for bit in east_a},
                 **{bit: band_b for bit in east_b}}, "south": {bit: south_channel for bit in south}}
        side_of = {bit: side for side, bits_of in spans.items() for bit in bits_of}
        if set(frozen) != set(side_of):
            raise SystemExit(f"{frozen_file[0]} and the netlist differ in pins: "
                             f"{sorted(set(frozen) ^ set(side_of))[:8]}")
        moved = []
        for index, (bit, layer, x, y) in enumerate(places):
            edge, frozen_layer, position = frozen[bit]
            low, high = spans[side_of[bit]][bit]
            if edge != side_of[bit] or not low <= position <= high:
                moved.append(bit)
                continue
            if edge == "south":
                places[index] = (bit, frozen_layer, position, die_y1)
            else:
                places[index] = (bit, frozen_layer, die_x1 if edge == "west" else die_x2, position)
        if moved:
            raise SystemExit(f"pins off their side or span in this floorplan: {moved[:8]}")

    with open(args.out, "w") as handle:
        for bit, layer, x, y in places:
            handle.write(f"place_pin -pin_name {{{bit}}} -layer {layer} -location {{{x} {y}}} "
                         f"-force_to_die_boundary\n")
    print(f"pins: {len(west)} west, {len(east_a)} east at band A, {len(east_b)} east at band B, "
          f"{len(south)} south")


if __name__ == "__main__":
    main()
