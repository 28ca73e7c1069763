#!/usr/bin/env python3
"""Fails a flow stage on negative slack, overflow or router violations that signoff/pending does not list."""

import argparse
import re
import sys
from pathlib import Path

PATTERNS = {
    "setup_slack": r"^worst slack max (\S+)",
    "hold_slack": r"^worst slack min (\S+)",
    "overflow": r"Overflow: (\d+) tracks",
    "router_violations": r"^router violations: (\d+)",
    "link_setup_slack": r"^worst link slack setup (\S+)",
    "link_hold_slack": r"^worst link slack hold (\S+)",
    "ir_drop_pct": r"^Percentage drop\s*:\s*(\S+) %",
}

# the pair's own grid takes 1.0% of the 3% a rail, the specification's share
BOUNDS = {"setup_slack": 0.0, "hold_slack": 0.0, "overflow": 0, "router_violations": 0,
          "link_setup_slack": 0.0, "link_hold_slack": 0.0, "ir_drop_pct": 1.0}

# figures that a log gives once for each net, of which the worst counts
WORST_OF_ALL = {"ir_drop_pct": max}


def pending_keys(path):
    keys = set()
    if path.is_file():
        for line in path.read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#"):
                keys.add(line.split()[0])
    return keys


def last_value(text, figure):
    found = [float(value) for value in re.findall(PATTERNS[figure], text, re.M)]
    if not found:
        return None
    return WORST_OF_ALL[figure](found) if figure in WORST_OF_ALL else found[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True)
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--figures", required=True, help="comma-separated names from: " + ", ".join(PATTERNS))
    parser.add_argument("--pending", default=Path("signoff/pending"), type=Path)
    arguments = parser.parse_args()

    if not arguments.log.is_file():
        print(f"{arguments.stage}: no log at {arguments.log}")
        return 1
    text = arguments.log.read_text(errors="replace")
    listed = pending_keys(arguments.pending)
    misses = 0
    for figure in arguments.figures.split(","):
        key = f"{arguments.stage}_{figure}"
        value = last_value(text, figure)
        if value is None:
            print(f"{key}: no figure in {arguments.log}, which counts as a miss")
            misses += 1
            continue
        # slacks must not be negative, counts must be zero
        met = value >= BOUNDS[figure] if figure.endswith("slack") else value <= BOUNDS[figure]
        state = "met" if met else ("listed in pending" if key in listed else "MISS")
        if not met and key not in listed:
            misses += 1
        print(f"{key}: {value:g} ({state})")
    for key in sorted(k for k in listed if k.startswith(arguments.stage + "_")):
        figure = key[len(arguments.stage) + 1:]
        if figure in PATTERNS and figure in arguments.figures.split(","):
            value = last_value(text, figure)
            met = value is not None and (value >= BOUNDS[figure] if figure.endswith("slack") else value <= BOUNDS[figure])
            if met:
                print(f"{key}: listed in pending but met; remove the row")
                misses += 1
    print(f"{arguments.stage}: {'PASS' if misses == 0 else 'FAIL'} ({misses} unlisted)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
