#!/usr/bin/env python3
"""Cell counts, area and threshold-voltage shares of a flat ASAP7 netlist, by unit."""

import argparse
import collections
import gzip
import re

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}
FLAVOURS = {"_L": "LVT", "_SL": "SLVT", "_R": "RVT"}


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            cell = None
            for line in library:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
                    cell = None
    return areas


def read_netlist(path):
    text = open(path).read()
    body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S).group(1)
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s*|[^()]*?)\s*\)", connections, re.S):
            pins[pin] = [net.strip() for net in nets.strip("{} \n").split(",") if net.strip()]
        instances.append((master, name.lstrip("\\"), pins))
    return instances


def unit_of(name, depth):
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) < 2:
        return None
    return ".".join(parts[:min(depth, len(parts) - 1)])


def flavour_of(master):
    for suffix, flavour in FLAVOURS.items():
        if master.endswith(suffix):
            return flavour
    return "macro"


def attribute_units(instances, depth):
    # gates take the unit of the nearest register or macro that they feed
    driver = {}
    for index, (master, name, pins) in enumerate(instances):
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    driver[net] = index
    units = [unit_of(name, depth) for _, name, _ in instances]
    frontier = [index for index, unit in enumerate(units) if unit]
    while frontier:
        following = []
        for index in frontier:
            for pin, nets in instances[index][2].items():
                if pin in OUTPUT_PINS:
                    continue
                for net in nets:
                    source = driver.get(net)
                    if source is not None and units[source] is None:
                        units[source] = units[index]
                        following.append(source)
        frontier = following
    return [unit or "top" for unit in units]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--depth", type=int, default=1, help="levels of instance names that make a unit")
    arguments = parser.parse_args()

    areas = read_areas(arguments.liberty)
    instances = read_netlist(arguments.netlist)
    units = attribute_units(instances, arguments.depth)

    rows = collections.defaultdict(collections.Counter)
    for (master, name, pins), unit in zip(instances, units):
        flavour = flavour_of(master)
        for key in (unit, "total"):
            row = rows[key]
            if flavour == "macro":
                row["macros"] += 1
                row["macro_area"] += areas.get(master, 0.0)
                continue
            row["cells"] += 1
            row[flavour] += 1
            row["area"] += areas.get(master, 0.0)
            if master.startswith(("DFF", "SDF")):
                row["flops"] += 1
            if master.startswith("ICG"):
                row["clock_gates"] += 1

    print(f"{'unit':<12} {'cells':>8} {'flops':>7} {'gates':>6} {'area um2':>10} {'SLVT %':>7} {'LVT %':>7} {'RVT %':>7} {'SRAMs':>6}")
    for unit in sorted(rows, key=lambda key: (key == "total", key)):
        row = rows[unit]
        cells = max(row["cells"], 1)
        print(f"{unit:<12} {row['cells']:>8} {row['flops']:>7} {row['clock_gates']:>6} {row['area']:>10.1f} "
              f"{100.0 * row['SLVT'] / cells:>7.1f} {100.0 * row['LVT'] / cells:>7.1f} {100.0 * row['RVT'] / cells:>7.1f} "
              f"{row['macros']:>6}")
    print(f"SRAM area {rows['total']['macro_area']:.1f} um2")


if __name__ == "__main__":
    main()
