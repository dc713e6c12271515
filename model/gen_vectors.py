#!/usr/bin/env python3
import argparse
import dataclasses
import fractions
import pathlib
import random
import sys

MODEL_DIR = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(MODEL_DIR))

import pce_model as pce
from pce_model import DELAY_REQ, DELAY_RESP, FOLLOW_UP, SYNC, ClientConfig, Profile, Record

SEED = 1588
RATE_WIDTH = 40
NS = 1 << 16
US = 1000 * NS
MS = 1000 * US
HOUR = 3600 * 1000 * MS

CASES_DIR = MODEL_DIR.parent / "tests" / "cases"
END_OF_STIMULUS = (1 << 232) - 1
END_OF_EXPECT = 0xFF << 224
END_OF_SETUP = 0xFFF << 32
END_OF_APB = (1 << 60) - 1

IDLE_SHARE = 0.08
RESERVED_SHARE = 0.05
CONVERGENCE_GAP = 8
SETTLED_OFFSET_NS = 30
SETTLED_RATE_PPM = 1.0

# The restart in the stream takes four APB transfers of at most 11 pclk
# cycles each, about 88 core cycles. The restarted client sends nothing for
# this many cycles, so that its records do not depend on when the writes land.
RESTART_WINDOW = 200

PROFILES = {
    0: Profile(kp=32768, ki=21000, threshold=8000, shift=3),
    1: Profile(kp=32768, ki=42000, threshold=8000, shift=2),
    2: Profile(kp=32768, ki=56000, threshold=8000, shift=4),
    3: Profile(kp=36000, ki=65535, threshold=10000, shift=1),
    4: Profile(kp=65535, ki=8000, threshold=12000, shift=0),
}

OTHER_TYPES = (0x2, 0x3, 0xA, 0xB, 0xC, 0xD, 0xF)
ANNOUNCE = 0xB
PDELAY_REQ = 0x2


@dataclasses.dataclass
class Link:
    client: int
    port: int
    profile: int
    two_step: bool
    ppm: str
    interval_ns: int
    path_ns: int
    sync_correction_ns: int = 0
    follow_correction_ns: int = 0
    response_correction_ns: int = 0
    jitter_ns: int = 4
    hardware_start: int = 0
    master_start: int = 0
    sync_sequence: int = 0

    def config(self, restart, spare=0):
        return ClientConfig(enable=1, restart=restart, port=self.port,
                            profile=self.profile, two_step=int(self.two_step), spare=spare)


class Client:
    """A master and the path to one emulated client, one exchange at a time."""

    def __init__(self, link, rng):
        self.link = link
        self.rng = rng
        self.frequency = 1 + fractions.Fraction(link.ppm) / 1_000_000
        self.master_step = 0
        self.exchange_index = 0
        self.sync_sequence = link.sync_sequence
        self.request_sequence = 0
        self.expected_descriptors = []

    def master_time(self, hardware):
        link = self.link
        return link.master_start + self.master_step + (hardware - link.hardware_start) * self.frequency

    def hardware_time(self, master):
        link = self.link
        return link.hardware_start + (master - link.master_start - self.master_step) / self.frequency

    def jitter(self):
        limit = self.link.jitter_ns * NS
        return self.rng.randint(-limit, limit)

    def restart(self, link):
        self.link = dataclasses.replace(link, hardware_start=self.link.hardware_start,
                                        master_start=self.link.master_start)

    def exchange(self, pattern):
        link = self.link
        client = link.client
        origin = link.master_start + self.master_step + self.exchange_index * link.interval_ns * NS
        self.exchange_index += 1

        # stamps
        path = link.path_ns * NS
        sync_correction = link.sync_correction_ns * NS + self.rng.randrange(NS)
        follow_correction = link.follow_correction_ns * NS if link.two_step else 0
        response_correction = link.response_correction_ns * NS + self.rng.randrange(NS)
        arrival = origin + path + sync_correction + follow_correction + self.jitter()
        h2 = round(self.hardware_time(arrival))
        h3 = h2 + 30 * US + self.rng.randrange(20 * US)
        receive = round(self.master_time(h3)) + path + response_correction + self.jitter()
        follow_arrival = h2 + 10 * US + self.rng.randrange(5 * US)
        response_arrival = h3 + 2 * path + 40 * US

        sync_sequence = self.sync_sequence
        self.sync_sequence = pce.wrap(self.sync_sequence + 1, 16)
        previous_request = self.request_sequence
        if "S" in pattern:
            self.request_sequence = pce.wrap(self.request_sequence + 1, 16)
        request = self.request_sequence

        records = []
        for token in pattern:
            if token == "S":
                if link.two_step:
                    rough_origin = origin >> 16 << 16
                    record = Record(SYNC, client, sync_sequence, rough_origin, sync_correction, h2)
                else:
                    record = Record(SYNC, client, sync_sequence, origin, sync_correction, h2)
                self.expected_descriptors.append((record, link.port, request))
            elif token == "F":
                record = Record(FOLLOW_UP, client, sync_sequence, origin, follow_correction, follow_arrival)
            elif token == "f":
                record = Record(FOLLOW_UP, client, pce.wrap(sync_sequence - 3, 16), origin,
                                follow_correction, follow_arrival)
            elif token == "E":
                record = Record(DELAY_REQ, client, request, 0, 0, h3)
            elif token == "e":
                record = Record(DELAY_REQ, client, request, 0, 0, h3 + 3 * HOUR)
            elif token == "o":
                record = Record(DELAY_REQ, client, 1, 0, 0, h3 - 1 * US)
            elif token == "D":
                record = Record(DELAY_RESP, client, request, receive, response_correction, response_arrival)
            elif token == "n":
                record = Record(DELAY_RESP, client, request, receive - 2 * path - 1 * US,
                                response_correction, response_arrival)
            elif token == "d":
                record = Record(DELAY_RESP, client, previous_request, receive - link.interval_ns * NS,
                                response_correction, response_arrival)
            elif token == "A":
                record = Record(ANNOUNCE, client, sync_sequence, origin, 0, h2 + 100 * US)
            elif token == "P":
                record = Record(PDELAY_REQ, client, sync_sequence, 0, 0, h2 + 200 * US)
            else:
                raise ValueError(f"unknown token {token}")
            records.append(record)
        return records


@dataclasses.dataclass
class Stream:
    """Records of one client, each with its gap to the one before.

    A gap is a minimum, or exact where the records must keep their spacing.
    """
    items: list = dataclasses.field(default_factory=list)

    def add(self, records, gap, exact=False):
        for record in records:
            self.items.append((record, gap, exact))


# SCENARIO

def make_links(rng):
    def start_time():
        return rng.randrange(1 << 62)

    def master_time():
        return rng.randrange(1 << 48) * NS

    links = [
        Link(3, 1, 0, True, "10", 62_500_000, 1_200, 150, 40, 180),
        Link(17, 2, 1, False, "-37", 31_250_000, 450, 1_000, 0, 300),
        Link(128, 5, 2, True, "150", 15_625_000, 10_000, 9_500, 500, 7_000),
        Link(511, 9, 0, False, "-3", 62_500_000, 3_000),
        Link(700, 15, 3, True, "-220", 7_812_500, 800, 2_000, 100, 1_500),
        Link(1023, 7, 1, True, "61", 31_250_000, 5_000, 400, 0, 350),
        Link(42, 3, 0, True, "25", 62_500_000, 2_000, 300, 50, 200),
        Link(43, 4, 4, False, "-5", 62_500_000, 700, 100, 0, 100),
        Link(900, 11, 0, True, "80", 62_500_000, 1_500, 250, 30, 120),
        Link(5, 0, 0, True, "0", 62_500_000, 1_000),
        Link(250, 13, 2, True, "300", 15_625_000, 600, 80, 20, 90),
    ]
    for link in links:
        link.hardware_start = start_time()
        link.master_start = master_time()
        link.sync_sequence = rng.randrange(1 << 16)
    links = {link.client: link for link in links}

    # hardware time and Sync sequence IDs wrap during this client's run
    links[1023].hardware_start = (1 << 64) - 700 * MS
    links[1023].sync_sequence = 0xFFF0
    return links


def convergence_streams(clients):
    streams = []

    stream = Stream()
    for index in range(40):
        stream.add(clients[3].exchange("SFAED" if index == 12 else "SFED"), CONVERGENCE_GAP)
    streams.append(stream)

    # an egress report 3 hours late saturates the elapsed time
    stream = Stream()
    variants = {20: "SEFD", 30: "SEDD", 40: "SeD"}
    for index in range(60):
        stream.add(clients[17].exchange(variants.get(index, "SED")), CONVERGENCE_GAP)
    streams.append(stream)

    stream = Stream()
    for index in range(50):
        stream.add(clients[128].exchange("SFED"), CONVERGENCE_GAP)
    streams.append(stream)

    # master time jumps 2 ms, so the servo steps
    stream = Stream()
    for index in range(50):
        if index == 25:
            clients[511].master_step += 2 * MS
        stream.add(clients[511].exchange("SEPD" if index == 35 else "SED"), CONVERGENCE_GAP)
    streams.append(stream)

    # completion by Delay_Resp, by Follow_Up and by the egress report
    stream = Stream()
    orders = ("SFED", "SEDF", "SFDE")
    for index in range(64):
        stream.add(clients[700].exchange(orders[index % 3]), CONVERGENCE_GAP)
    streams.append(stream)

    # beyond the rate word's range: the integrator saturates
    stream = Stream()
    for index in range(24):
        stream.add(clients[250].exchange("SFED"), CONVERGENCE_GAP)
    streams.append(stream)

    # lost, duplicated, stale, late and negative-delay stamps
    stream = Stream()
    variants = {6: "SFEn", 10: "SFD", 15: "SED", 20: "SFEDD", 22: "SfFED", 25: "SFEdD",
                28: "F", 33: "SFEDF", 38: "SFEDE"}
    for index in range(50):
        stream.add(clients[1023].exchange(variants.get(index, "SFED")), CONVERGENCE_GAP)
    streams.append(stream)
    return streams


def drop_streams(clients, rng):
    # client 5 is never configured, client 6 is configured disabled
    stream = Stream()
    for _ in range(3):
        stream.add(clients[5].exchange("SFED"), 1)
    disabled = Client(dataclasses.replace(clients[5].link, client=6, two_step=False), rng)
    for _ in range(2):
        stream.add(disabled.exchange("SED"), 1)
    streams = [stream]

    stream = Stream()
    for _ in range(12):
        record = Record(rng.choice(OTHER_TYPES), rng.choice((3, 17, 128, 700, 5, 250)),
                        rng.randrange(1 << 16), rng.randrange(1 << 64),
                        rng.randrange(1 << 64), rng.randrange(1 << 64))
        stream.add([record], 1)
    streams.append(stream)
    return streams


def back_to_back_streams(clients):
    """Records of one client 1 to 14 cycles apart, every ordered pair of kinds."""
    streams = []
    for client, patterns in ((42, ("SFED", "SEDF", "SFDE", "S", "SFFEDD")),
                             (43, ("SED", "SDE", "SEFD", "S", "SEEDD"))):
        stream = Stream()
        for _ in range(6):
            stream.add(clients[client].exchange(patterns[0]), CONVERGENCE_GAP)
        for gap in range(1, 15):
            records = [record for pattern in patterns for record in clients[client].exchange(pattern)]
            stream.add(records[:1], CONVERGENCE_GAP)
            stream.add(records[1:], gap, exact=True)
        for _ in range(2):
            stream.add(clients[client].exchange(patterns[0]), CONVERGENCE_GAP)
        streams.append(stream)
    return streams


def restart_stream(clients, new_link):
    """Client 900 restarted as one-step with records in flight.

    Returns the stream and the index of its last record before the restart.
    """
    client = clients[900]
    stream = Stream()
    for _ in range(12):
        stream.add(client.exchange("SFED"), 12)

    # a completion and a Sync still in the pipeline when the write lands
    records = client.exchange("SFED") + client.exchange("S")
    stream.add(records[:1], 12)
    for record, gap in zip(records[1:], (10, 10, 8, 1)):
        stream.add([record], gap, exact=True)
    last_before = len(stream.items) - 1

    # The in-flight Sync's Delay_Resp arrives after the restart and consumes
    # it. The egress report of the client's first Delay_Req arrives after the
    # first new Sync, whose Delay_Req ID carries on from the old ones.
    stale = client.exchange("d")
    client.restart(new_link)
    stream.add(stale, RESTART_WINDOW + 1)
    stream.add(client.exchange("SoED"), 12)
    for _ in range(14):
        stream.add(client.exchange("SED"), 12)
    return stream, last_before


# PLACEMENT

def blocks(stream):
    """Split a stream where a gap is a minimum; offsets within a block are exact."""
    result = []
    for index, (record, gap, exact) in enumerate(stream.items):
        if exact and result:
            block = result[-1]
            block["offsets"].append(block["offsets"][-1] + gap)
            block["indices"].append(index)
        else:
            result.append({"lead": gap, "offsets": [0], "indices": [index]})
    return result


def reserve(slots, streams, earliest):
    """Place streams block by block at the earliest free cycles.

    The stream whose next block may start first is placed first, so that
    streams interleave. Returns each record's cycle, stream by stream.
    """
    pending = [blocks(stream) for stream in streams]
    cycles = [[None] * len(stream.items) for stream in streams]
    ready = [earliest] * len(streams)
    while any(pending):
        number = min((index for index in range(len(streams)) if pending[index]),
                     key=lambda index: ready[index])
        block = pending[number].pop(0)
        start = ready[number]
        while any(start + offset in slots for offset in block["offsets"]):
            start += 1
        for index, offset in zip(block["indices"], block["offsets"]):
            slots[start + offset] = streams[number].items[index][0]
            cycles[number][index] = start + offset
        if pending[number]:
            ready[number] = start + block["offsets"][-1] + pending[number][0]["lead"]
    return cycles


def fill(slots, free_streams, rng):
    """Place the free streams around the reserved slots, one record a cycle.

    Streams that need the most cycles to finish are picked most often.
    """
    queues = [list(stream.items) for stream in free_streams]
    last = [None] * len(queues)
    lines = []
    end = max(slots) + 1
    cycle = 0
    while cycle < end or any(queues):
        if cycle in slots:
            lines.append(slots[cycle])
            cycle += 1
            continue
        eligible = [index for index, queue in enumerate(queues)
                    if queue and (last[index] is None or cycle - last[index] >= queue[0][1])]
        if eligible and rng.random() >= IDLE_SHARE:
            weights = [(len(queues[index]) * queues[index][0][1]) ** 2 for index in eligible]
            index = rng.choices(eligible, weights=weights)[0]
            record = queues[index].pop(0)[0]
            last[index] = cycle
            lines.append(record)
        else:
            lines.append(None)
        cycle += 1
    return lines


# MODEL RUN AND CHECKS

def setup_writes(links):
    writes = []
    for index, profile in PROFILES.items():
        writes.append((pce.profile_address(index), profile.gain_word()))
        writes.append((pce.profile_address(index) + 4, profile.limit_word()))
    for client in (3, 17, 128, 511, 700, 1023, 42, 43, 900, 250):
        spare = 0x2A5A5 if client == 17 else 0
        writes.append((pce.TABLE_INDEX, client))
        writes.append((pce.TABLE_DATA, links[client].config(restart=1, spare=spare).pack()))
    disabled = ClientConfig(enable=0, restart=1, port=6, profile=0, two_step=0)
    writes.append((pce.TABLE_INDEX, 6))
    writes.append((pce.TABLE_DATA, disabled.pack()))
    return writes


def run_model(width, setup, stream_writes, stimulus, write_delay=0):
    model = pce.PceModel(width)
    for address, data in setup:
        model.write(address, data, 0)
    for line, address, data in stream_writes:
        model.write(address, data, line + write_delay)
    return model, model.run(stimulus)


def check_descriptors(outputs, clients, lines):
    wanted = {}
    for client in clients.values():
        for record, port, request in client.expected_descriptors:
            wanted[id(record)] = (record.client, port, request)
    found = 0
    for output in outputs:
        if output.kind != pce.DESCRIPTOR:
            continue
        descriptor = pce.Descriptor.unpack(output.payload)
        record = lines[output.index]
        if wanted.get(id(record)) != (descriptor.client, descriptor.port, descriptor.sequence):
            raise SystemExit(f"descriptor of line {output.index} differs from the scenario's Delay_Req IDs")
        found += 1
    return found


def settled(outputs, clients, width, names):
    report = []
    failed = False
    for client in names:
        last = [pce.Result.unpack(output.payload) for output in outputs
                if output.kind == pce.RESULT and pce.Result.unpack(output.payload).client == client][-5:]
        worst_ns = max(abs(result.offset) for result in last) / NS
        ppm = last[-1].frequency / (1 << (width + 11)) * 1e6
        target = float(fractions.Fraction(clients[client].link.ppm))
        good = worst_ns < SETTLED_OFFSET_NS and abs(ppm - target) < SETTLED_RATE_PPM
        failed |= not good
        report.append(f"client {client:4d}: last offsets within {worst_ns:7.2f} ns, "
                      f"rate {ppm:+9.3f} ppm for {target:+5.0f} ppm {'ok' if good else 'NOT SETTLED'}")
    return report, failed


# FILES

def generate(width, seed):
    rng = random.Random(seed)
    links = make_links(rng)
    clients = {number: Client(link, rng) for number, link in links.items()}

    free = convergence_streams(clients) + drop_streams(clients, rng)
    back_to_back = back_to_back_streams(clients)
    new_link = dataclasses.replace(links[900], port=12, profile=1, two_step=False)
    restart, last_before = restart_stream(clients, new_link)

    slots = {}
    cycles = reserve(slots, back_to_back + [restart], 20)
    # a request reaches the record taken a cycle before the write
    write_line = cycles[-1][last_before] + 1 + pce.REQUEST_REACH
    lines = fill(slots, free, rng)

    if len(lines) >= 1 << 16:
        raise SystemExit("stimulus too long for the 16-bit index")
    stimulus = []
    for record in lines:
        if record is None:
            stimulus.append((0, rng.randrange(1 << 224)))
        else:
            if rng.random() < RESERVED_SHARE:
                record = dataclasses.replace(record, reserved=rng.randrange(1, 4))
            stimulus.append((1, record.pack()))

    # two requests and a write that leaves them make one restart
    setup = setup_writes(links)
    new_config = new_link.config(restart=1).pack()
    kept_config = new_link.config(restart=0).pack()
    stream_writes = [(write_line, pce.TABLE_INDEX, 900), (write_line, pce.TABLE_DATA, new_config),
                     (write_line, pce.TABLE_DATA, new_config), (write_line, pce.TABLE_DATA, kept_config)]

    model, outputs = run_model(width, setup, stream_writes, stimulus)
    late_model, late_outputs = run_model(width, setup, stream_writes, stimulus, RESTART_WINDOW - 1)
    if late_outputs != outputs or late_model.counters != model.counters:
        raise SystemExit("outputs depend on when the restart write lands")

    descriptor_count = check_descriptors(outputs, clients, lines)
    # the profiles are set for the planned width, so only that one must settle
    report, unsettled = settled(outputs, clients, width, (3, 17, 128, 511, 700, 1023))
    failed = unsettled and width == RATE_WIDTH
    statuses = [pce.Result.unpack(output.payload).status for output in outputs if output.kind == pce.RESULT]
    report.append("results by status bit 154 to 159: "
                  + " ".join(str(sum(status >> bit & 1 for status in statuses)) for bit in range(6)))
    report.append(f"{len(stimulus)} cycles, {descriptor_count} descriptors, "
                  f"{len(outputs) - descriptor_count} results")
    report.append("counters: " + ", ".join(f"{name} {value}" for name, value in model.counters.items()))
    for name in ("type_drops", "disabled_drops", "seq_drops", "dup_drops", "missed_interval"):
        if not model.counters[name]:
            report.append(f"no {name} in the scenario")
            failed = True

    files = {
        "model_setup.hex": [f"{address << 32 | data:011x}" for address, data in setup]
                           + [f"{END_OF_SETUP:011x}"],
        "model_stim.hex": [f"{valid << 224 | word:058x}" for valid, word in stimulus]
                          + [f"{END_OF_STIMULUS:058x}"],
        "model_expect.hex": [f"{output.kind << 224 | output.index << 208 | output.payload:058x}"
                             for output in outputs] + [f"{END_OF_EXPECT:058x}"],
        "model_apb.hex": [f"{line << 44 | address << 32 | data:015x}" for line, address, data in stream_writes]
                         + [f"{END_OF_APB:015x}"],
    }
    return {name: "\n".join(text) + "\n" for name, text in files.items()}, report, failed


def main():
    parser = argparse.ArgumentParser(description="Write the model test vectors.")
    parser.add_argument("--out", type=pathlib.Path, default=CASES_DIR)
    parser.add_argument("--rate-width", type=int, default=RATE_WIDTH)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing them")
    arguments = parser.parse_args()

    files, report, failed = generate(arguments.rate_width, arguments.seed)
    print("\n".join(report))
    if failed:
        print("scenario check failed")
        return 1

    if arguments.check:
        stale = [name for name, text in files.items()
                 if not (arguments.out / name).is_file() or (arguments.out / name).read_text() != text]
        for name in stale:
            print(f"{arguments.out / name} differs from the generator's output")
        return 1 if stale else 0

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (arguments.out / name).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
