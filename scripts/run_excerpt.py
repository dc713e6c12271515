"""Excerpts of a release run for runs/RUN-report.txt.

python3 scripts/run_excerpt.py --run RUN --commit SHA --build BUILD --log MAKE_LOG

Writes, to standard output: each sign-off's check lines, figures, static
drop and goals from BUILD/signoff/NAME/report.json; the lines of the make
log that give the density variant, the release bars, the own checks, the
hand-off and the fill estimate; and the slack tables of both fill
estimates. A missing report, report section or table stops it.
"""
import argparse
import json
import os
import re
import sys

CONFIGURATIONS = ["pce", "pce-125"]
FIGURES = ["bench_throughput_mrps", "bench_dreq_latency_cycles", "bench_result_latency_cycles", "synth_cells",
           "power_mw", "ir_drop_pct", "setup_slack_ns", "hold_slack_ns", "clock_skew_ns", "placed_cells"]
STATUS = {"pass": "PASS", "fail": "FAIL", "n/a": "N/A"}

# Lines of the make log that the record keeps, in the order the log gives
# them.
LOG_LINES = re.compile(
    r"^(SIGNOFF (PASS|PARTIAL|FAIL)|\s+fail rule/|grade check |PASS  |FAIL  |abstract check |MFG |XCHECK |SCAN |"
    r"\s+skew \d|\s+insertion \d|CLOCK REPORT |interface check |reference (core_clk|pclk):|gds-base-compare-test:|"
    r"corner check |sdc check |model check |fill-timing: (PASS|FAIL))")
# Sign-off's own progress lines, one a check, are in its reports already.
PROGRESS_LINES = re.compile(r"^(PASS|FAIL|N/A)\s+\w+\s+\d+ of \d+ items passed, \d+ s$")
FILL_TABLE = "Worst slack without fill and with fill at the corner's RC, estimate (ns)"


def fail(message):
    sys.exit(f"run_excerpt: {message}")


def signoff_section(build, name):
    path = os.path.join(build, "signoff", name, "report.json")
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        report = json.load(handle)
    for key in ("checks", "figures"):
        if key not in report:
            fail(f"{path} has no {key}")
    lines = [f"== sign-off {name} (build/signoff/{name}/report.json)"]
    for check, result in report["checks"].items():
        items = result.get("items")
        if items is None or "status" not in result:
            fail(f"{path}: check {check} has no status or items")
        passed = sum(1 for item in items if item.get("status") == "pass")
        status = STATUS.get(result["status"], result["status"].upper())
        lines.append(f"{status:<5} {check:<12} {passed} of {len(items)} items passed")
    figures = report["figures"]
    missing = [figure for figure in FIGURES if figure not in figures]
    if missing:
        fail(f"{path} lacks the figures {', '.join(missing)}")
    lines.append("figures: " + " ".join(f"{figure}={figures[figure]:g}" for figure in FIGURES))
    for check, label in (("ir", "ir "), ("goals", "goals ")):
        if check not in report["checks"]:
            fail(f"{path} has no {check} check")
        for item in report["checks"][check]["items"]:
            lines.append(f"  {label}{item['name']}: {item['text']}")
    return lines


def fill_section(build, folder, period):
    for name in ("fill_timing.txt", "fill_timing.failed.txt"):
        path = os.path.join(build, "flow", folder, name)
        if os.path.exists(path):
            break
    else:
        fail(f"no fill estimate in {os.path.join(build, 'flow', folder)}")
    with open(path) as handle:
        text = handle.read().splitlines()
    if FILL_TABLE not in text:
        fail(f"{path} has no slack table")
    start = text.index(FILL_TABLE)
    end = start + 1
    while end < len(text) and not (end > start + 2 and text[end] == ""):
        end += 1
    lines = [f"== fill estimate at {period} ns (build/flow/{folder}/{name})"] + text[start:end]
    lines += [line for line in text if line.startswith("fill-timing:")]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()
    if not os.path.exists(args.log):
        fail(f"{args.log} is missing")
    lines = [f"Excerpts of run {args.run} (make release SIGNOFF_FLAGS=--record at commit {args.commit}), "
             "taken from its make log and sign-off reports by scripts/run_excerpt.py.", ""]
    for name in CONFIGURATIONS:
        lines += signoff_section(args.build, name) + [""]
    with open(args.log, errors="replace") as handle:
        kept = [line.rstrip("\n")[:200] for line in handle
                if LOG_LINES.match(line) and not PROGRESS_LINES.match(line.rstrip("\n"))]
    if not kept:
        fail(f"{args.log} has no line of the own checks")
    lines += ["== density variant, release bars, own checks, hand-off and fill estimate (make log)"] + kept + [""]
    lines += fill_section(args.build, "fill_timing", 10) + [""]
    lines += fill_section(args.build, "fill_timing_125", 8)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
