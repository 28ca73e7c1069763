#!/usr/bin/env python3
import argparse
import re
import sys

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


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew at every corner.")
    parser.add_argument("report", help="clock latency report written by the layout flow")
    args = parser.parse_args()

    rows = read_report(args.report)
    if not rows:
        print(f"{args.report}: no clock latency found", file=sys.stderr)
        return 1

    failed = False
    print(f"{'corner':8} {'clock':10} {'earliest':>9} {'insertion':>10} {'skew':>7}  result")
    for corner, clock, earliest, latest, early_sink, late_sink in rows:
        skew = latest - earliest
        misses = []
        if latest > INSERTION_LIMIT_PS:
            misses.append(f"insertion over {INSERTION_LIMIT_PS:.0f}")
        if skew > SKEW_LIMIT_PS:
            misses.append(f"skew over {SKEW_LIMIT_PS:.0f}")
        failed = failed or bool(misses)
        result = ", ".join(misses) if misses else "met"
        print(f"{corner:8} {clock:10} {earliest:9.1f} {latest:10.1f} {skew:7.1f}  {result}")
        if misses:
            print(f"{'':8} earliest at {early_sink}")
            print(f"{'':8} latest at {late_sink}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
