#!/usr/bin/env python3
import argparse
import fractions
import multiprocessing
import pathlib
import random
import sys

MODEL_DIR = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(MODEL_DIR))

import pce_model as pce
from pce_model import DELAY_REQ, DELAY_RESP, FOLLOW_UP, SYNC, ClientConfig, Profile, Record

NS = 1 << 16
US = 1000 * NS
CLIENT = 7
RECORD_GAP = 12  # cycles between a client's records, past the 8-cycle snapshot age
PATH_NS = 1500
JITTER_NS = 4
PROCESSES = 4


# ONE CLIENT
def ki_word(share, interval_ns):
    # the rate moves by share * offset / interval at each result
    word = round(share * 2 ** 43 / interval_ns)
    if not 0 <= word < 1 << 16:
        raise ValueError(f"ki {word} does not fit 16 bits at {interval_ns} ns")
    return word


def gains(kp, share, interval_ns, threshold, shift):
    return Profile(kp=round(kp * 65536), ki=ki_word(share, interval_ns), threshold=threshold, shift=shift)


def run_client(width, profile, interval_ns, ppm, two_step, exchanges, seed, first_offset_ns=None, gap_ns=None):
    """ppm is the master's rate against the hardware clock, so the rate word settles at +ppm."""
    rng = random.Random(seed)
    model = pce.PceModel(rate_width=width)
    model.write(pce.profile_address(0), profile.gain_word(), 0)
    model.write(pce.profile_address(0) + 4, profile.limit_word(), 0)
    model.write(pce.TABLE_INDEX, CLIENT, 0)
    model.write(pce.TABLE_DATA, ClientConfig(enable=1, restart=1, port=3, profile=0,
                                             two_step=int(two_step)).pack(), 0)

    frequency = 1 + fractions.Fraction(ppm) / 1_000_000
    hardware_start = rng.randrange(1 << 62)
    master_start = rng.randrange(1 << 48) * NS
    if first_offset_ns is not None:
        # a multiple of 2^47 units is a multiple of every phase range
        hardware_start = master_start + (rng.randrange(1 << 14) << 47) + round(first_offset_ns * NS)

    def hardware_time(master):
        return hardware_start + (master - master_start) / frequency

    def master_time(hardware):
        return master_start + (hardware - hardware_start) * frequency

    def jitter():
        return rng.randint(-JITTER_NS * NS, JITTER_NS * NS)

    outputs = []

    def send(record):
        outputs.extend(model.step(1, record.pack()))
        for _ in range(RECORD_GAP - 1):
            outputs.extend(model.step(0))

    path = PATH_NS * NS
    sync_sequence = rng.randrange(1 << 16)
    request = 0
    for index in range(exchanges):
        origin = master_start + index * interval_ns * NS
        h2 = round(hardware_time(origin + path + jitter()))
        h3 = h2 + (rng.randrange(30 * US, 50 * US) if gap_ns is None else gap_ns * NS)
        receive = round(master_time(h3)) + path + jitter()
        request = pce.wrap(request + 1, 16)
        sequence = pce.wrap(sync_sequence + index, 16)
        if two_step:
            send(Record(SYNC, CLIENT, sequence, origin >> 16 << 16, 0, pce.wrap(h2, 64)))
            send(Record(FOLLOW_UP, CLIENT, sequence, origin, 0, pce.wrap(h2 + 10 * US, 64)))
        else:
            send(Record(SYNC, CLIENT, sequence, origin, 0, pce.wrap(h2, 64)))
        send(Record(DELAY_REQ, CLIENT, request, 0, 0, pce.wrap(h3, 64)))
        send(Record(DELAY_RESP, CLIENT, request, receive, 0, pce.wrap(h3 + 2 * path + 40 * US, 64)))
    outputs.extend(model.drain())

    results = [pce.Result.unpack(output.payload) for output in outputs if output.kind == pce.RESULT]
    rate = results[-1].frequency * 1e6 / (1 << (width + 11))
    return {
        "rate_error_ppm": rate - float(ppm),
        "delay_error_ns": model.clients[CLIENT].delay / 16 - PATH_NS,
        "last_offsets_ns": [result.offset / NS for result in results[-5:]],
        "steps": sum(result.status & pce.STATUS_STEP for result in results),
    }


# Acquired: the last rate within 1 ppm of the master and the filtered delay within 5 ns.
def acquired(run):
    return abs(run["rate_error_ppm"]) < 1.0 and abs(run["delay_error_ns"]) < 5.0


# SEARCH
def first_offsets(width, count):
    # spread over the phase range, capped at +-131 us, both ends included
    reach = min(2 ** (63 - width) / 512, 131_072) * 0.999
    return [-reach + 2 * reach * index / (count - 1) for index in range(count)]


def trial(job):
    width, profile, interval_ns, ppm, offset_ns, seed, exchanges = job
    return acquired(run_client(width, profile, interval_ns, f"{ppm:.6f}", seed % 2 == 0, exchanges, seed,
                               first_offset_ns=offset_ns))


def holds(pool, options, kp, interval_ns, ppm):
    """Both signs of the rate acquire from every first offset."""
    profile = gains(kp, options.share, interval_ns, options.threshold, options.shift)
    jobs = []
    for sign in (1, -1):
        for offset in first_offsets(options.width, options.starts):
            jobs.append((options.width, profile, interval_ns, sign * ppm, offset, len(jobs) + 1, options.exchanges))
    return all(pool.map(trial, jobs))


def limit(good, grid, resolution):
    """Largest grid value below the first failure, refined by bisection."""
    verdicts = [(value, good(value)) for value in grid]
    first_bad = next((value for value, verdict in verdicts if not verdict), None)
    if first_bad is None:
        return grid[-1]
    low = max([0.0] + [value for value, verdict in verdicts if value < first_bad])
    high = first_bad
    while high - low > resolution:
        middle = (low + high) / 2
        if good(middle):
            low = middle
        else:
            high = middle
    return low


def search(options):
    with multiprocessing.Pool(PROCESSES) as pool:
        for kp in options.kp:
            if options.ppm is None:
                interval_ns = round(options.interval_ms * 1e6)
                grid = [options.top_ppm * index / options.scan for index in range(1, options.scan + 1)]
                ppm = limit(lambda value: holds(pool, options, kp, interval_ns, value), grid, 0.05)
                print(f"W {options.width} kp {kp} interval {options.interval_ms} ms: acquires up to {ppm:.2f} ppm, "
                      f"{ppm * interval_ns / 1e9:.2f} us a interval", flush=True)
            else:
                grid = [options.low_ms * (options.high_ms / options.low_ms) ** (index / (options.scan - 1))
                        for index in range(options.scan)]
                interval_ms = limit(lambda value: holds(pool, options, kp, round(value * 1e6), options.ppm),
                                    grid, 0.05)
                print(f"W {options.width} kp {kp} {options.ppm} ppm: acquires at intervals up to "
                      f"{interval_ms:.2f} ms", flush=True)


# ONE CASE
def case(options):
    interval_ns = round(options.interval_ms * 1e6)
    profile = gains(0.5, options.share, interval_ns, options.threshold, options.shift)
    for width in (40, 24):
        for number, ppm in enumerate(("244", "-244", "200", "-150")):
            for two_step in (False, True):
                run = run_client(width, profile, interval_ns, ppm, two_step, options.exchanges,
                                 seed=2 * number + two_step)
                offsets = " ".join(f"{value:+.0f}" for value in run["last_offsets_ns"])
                print(f"W {width} {ppm:>5} ppm {'two' if two_step else 'one'}-step: rate error "
                      f"{run['rate_error_ppm']:+8.3f} ppm, delay error {run['delay_error_ns']:+7.1f} ns, "
                      f"steps {run['steps']}, last offsets {offsets} ns")


def main():
    parser = argparse.ArgumentParser(description="frequency acquisition of one client in the reference model")
    parser.add_argument("mode", choices=("search", "case"))
    parser.add_argument("--width", type=int, default=40)
    parser.add_argument("--kp", type=float, nargs="+", default=[0.1, 0.5, 0.9])
    parser.add_argument("--share", type=float, default=0.1, help="integral share of the offset per interval")
    parser.add_argument("--threshold", type=int, default=65535)
    parser.add_argument("--shift", type=int, default=3)
    parser.add_argument("--starts", type=int, default=9)
    parser.add_argument("--exchanges", type=int, default=200)
    parser.add_argument("--interval-ms", type=float, default=125.0)
    parser.add_argument("--ppm", type=float, default=None, help="hold the rate and search the interval")
    parser.add_argument("--scan", type=int, default=24)
    parser.add_argument("--top-ppm", type=float, default=244.0)
    parser.add_argument("--low-ms", type=float, default=10.0)
    parser.add_argument("--high-ms", type=float, default=1000.0)
    options = parser.parse_args()
    if options.mode == "search":
        search(options)
    else:
        case(options)


if __name__ == "__main__":
    main()
