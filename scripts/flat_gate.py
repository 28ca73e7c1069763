#!/usr/bin/env python3
"""Fails the pair's flat timing on negative slack that signoff/pending does not list, and on a report that is incomplete."""

import argparse
import re
import sys
from pathlib import Path

CLASSES = ("west", "east", "link", "back", "input", "output")
CHECKS = ("setup", "hold")
# no path runs from the east macro into the west one, so that class may be empty
MAY_BE_EMPTY = {"back"}
INSTANCES = ("u_west", "u_east")

NUMBER = r"-?\d+(?:\.\d+)?"
LINES = {
    "load": re.compile(rf"^flat (\w+) (\w+): \d+ cells, \d+ registers, {NUMBER} s to load$"),
    "scan": re.compile(r"^flat (\w+) (\w+) scan (\S+): \d+ lockup loads, \d+ chain heads$"),
    "class": re.compile(rf"^flat (\w+) (\w+) ({'|'.join(CLASSES)}) ({'|'.join(CHECKS)}): ({NUMBER}) ps from \S+ to \S+?"
                        rf"(?:, models {NUMBER} ps, [+-]{NUMBER} ps)?$"),
    "empty": re.compile(rf"^flat (\w+) (\w+) ({'|'.join(CLASSES)}) ({'|'.join(CHECKS)}): no path$"),
    "all": re.compile(rf"^flat (\w+) (\w+) all ({'|'.join(CHECKS)}): ({NUMBER}) ps$"),
    "untimed": re.compile(r"^flat (\w+) (\w+) untimed: (\d+) endpoints$"),
    "end": re.compile(rf"^flat (\w+) (\w+): {NUMBER} s$"),
}


def pending_keys(path):
    keys = set()
    if path.is_file():
        for line in path.read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_report(path, faults):
    """Returns mode, corner and {(class, check): slack or None} of one report, adding what is wrong to faults."""
    name = re.fullmatch(r"flat_(\w+)_(\w+)\.txt", path.name)
    if not name:
        faults.append(f"{path}: the name does not give a mode and a corner")
        return None
    mode, corner = name.groups()
    if not path.is_file():
        faults.append(f"{path}: no report")
        return None
    seen = {}
    slacks = {}
    worst = {}
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        for kind, pattern in LINES.items():
            found = pattern.match(line)
            if found:
                break
        else:
            faults.append(f"{path}:{number}: unparsed line: {line}")
            continue
        if found.group(1, 2) != (mode, corner):
            faults.append(f"{path}:{number}: {found.group(1)} {found.group(2)} in the report of {mode} {corner}")
            continue
        if kind in ("class", "empty"):
            section = ("class", found.group(3), found.group(4))
            slacks[found.group(3, 4)] = float(found.group(5)) if kind == "class" else None
        elif kind == "all":
            section = (kind, found.group(3))
            worst[found.group(3)] = float(found.group(4))
        elif kind == "scan":
            section = (kind, found.group(3))
        else:
            section = (kind,)
        if section in seen:
            faults.append(f"{path}:{number}: a second line for {' '.join(section)}")
        seen[section] = number

    wanted = [("load",), ("untimed",), ("end",)] + [("all", check) for check in CHECKS]
    wanted += [("class", group, check) for group in CLASSES for check in CHECKS]
    if mode == "func":
        wanted += [("scan", instance) for instance in INSTANCES]
    for section in wanted:
        if section not in seen:
            faults.append(f"{path}: no line for {' '.join(section)}")
    for (group, check), slack in slacks.items():
        if slack is None and group not in MAY_BE_EMPTY:
            faults.append(f"{path}: no {check} path in class {group}")
    # every path is in one class, so the worst of all groups is the worst class
    for check, value in worst.items():
        classes = [slack for (group, kind), slack in slacks.items() if kind == check and slack is not None]
        if classes and abs(min(classes) - value) > 0.011:
            faults.append(f"{path}: worst {check} of all paths {value:g} ps, of the classes {min(classes):g} ps")
    return mode, corner, slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", type=Path)
    parser.add_argument("--pending", default=Path("signoff/pending"), type=Path)
    arguments = parser.parse_args()

    faults = []
    listed = pending_keys(arguments.pending)
    missed = set()
    for path in arguments.reports:
        report = read_report(path, faults)
        if report is None:
            continue
        mode, corner, slacks = report
        for group in CLASSES:
            for check in CHECKS:
                slack = slacks.get((group, check))
                if slack is None:
                    print(f"pair_flat_{group}_{check} {mode} {corner}: no path")
                    continue
                key = f"pair_flat_{group}_{check}"
                state = "met"
                if slack < 0:
                    missed.add(key)
                    state = "listed in pending" if key in listed else "MISS"
                    if key not in listed:
                        faults.append(f"{key}: {slack:g} ps in {mode} at {corner}, not listed in pending")
                print(f"{key} {mode} {corner}: {slack:g} ps ({state})")
    for key in sorted(k for k in listed if k.startswith("pair_flat_") and k not in missed):
        faults.append(f"{key}: listed in pending but met in every report; remove the row")

    for fault in faults:
        print(fault)
    print(f"pair_flat: {'PASS' if not faults else 'FAIL'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
