#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# the specification's limits, at every corner
INSERTION_LIMIT_PS = 380.0
SKEW_LIMIT_PS = 60.0

LATENCY_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$")
SINK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+network latency\s+(\S+)$")


def read_report(path):
    """Return (corner, clock, earliest, latest, early sink, late sink) for the rising edge."""
    rows = []
    corner = clock = None
    rising = False
    sinks = []
    with open(path) as report:
        for line in report:
            line = line.rstrip()
            if line.startswith("corner "):
                corner = line.split()[1]
            elif line.startswith("Clock "):
                clock = line.split()[1]
            elif "->" in line:
                rising = line.split()[0] == "rise"
                sinks = []
            elif rising and SINK_LINE.match(line):
                sinks.append(SINK_LINE.match(line).group(2))
            elif rising and LATENCY_LINE.match(line):
                earliest, latest = (float(value) for value in LATENCY_LINE.match(line).groups())
                early_sink, late_sink = (sinks + ["", ""])[:2]
                rows.append((corner, clock, earliest, latest, early_sink, late_sink))
    return rows


def pending_keys(path):
    keys = set()
    if path.is_file():
        for line in path.read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew at every corner.")
    parser.add_argument("report", help="clock latency report written by the layout flow")
    parser.add_argument("--stage", default="eco", help="stage name that the open items' keys start with")
    parser.add_argument("--pending", type=Path, help="list of open items; a miss keyed STAGE_clock_skew_CORNER_CLOCK or "
                        "STAGE_clock_insertion_CORNER_CLOCK there is reported and does not fail")
    args = parser.parse_args()
    listed = pending_keys(args.pending) if args.pending else set()

    rows = read_report(args.report)
    if not rows:
        print(f"{args.report}: no clock latency found", file=sys.stderr)
        return 1

    failed = False
    print(f"{'corner':8} {'clock':10} {'earliest':>9} {'insertion':>10} {'skew':>7}  result")
    for corner, clock, earliest, latest, early_sink, late_sink in rows:
        skew = latest - earliest
        misses = []
        open_misses = []
        for kind, over, limit in (("insertion", latest > INSERTION_LIMIT_PS, INSERTION_LIMIT_PS),
                                  ("skew", skew > SKEW_LIMIT_PS, SKEW_LIMIT_PS)):
            key = f"{args.stage}_clock_{kind}_{corner}_{clock}"
            if key in listed and not over:
                print(f"note: {key} is listed in pending but met: remove the row")
            if over:
                (open_misses if key in listed else misses).append(f"{kind} over {limit:.0f}")
        failed = failed or bool(misses)
        result = ", ".join(misses + [f"{miss} (listed in pending)" for miss in open_misses]) or "met"
        print(f"{corner:8} {clock:10} {earliest:9.1f} {latest:10.1f} {skew:7.1f}  {result}")
        if misses or open_misses:
            print(f"{'':8} earliest at {early_sink}")
            print(f"{'':8} latest at {late_sink}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
