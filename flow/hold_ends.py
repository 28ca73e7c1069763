#!/usr/bin/env python3
"""Sums the hold-end tables of flow/report_hold_ends.tcl.

summary TABLE...: the ends under the table's margin by kind of pin (scan input, data input, SRAM pin), how many miss,
the median clock offset between capture and launch (late capture, early launch, derates included), and the classes of
launch and capture register that hold most ends.

gap ESTIMATE ROUTED: for the ends in both tables, the spread of the estimate's hold slack over the routed extraction's
(positive where the estimate is optimistic), over all ends and over those that the estimate puts under 15 ps.
"""

import argparse
import collections
import csv
import re
import statistics
import sys


def read(path):
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows or "slack_ps" not in rows[0]:
        sys.exit(f"{path}: no hold ends read")
    return rows


def kind(row):
    if row["pin"] in ("SI", "D", "SE"):
        return {"SI": "scan input (SI)", "D": "data input (D)", "SE": "scan enable (SE)"}[row["pin"]]
    if row["pin"] == "port":
        return "output port"
    return "SRAM pin"


def register_class(name):
    return re.sub(r"\[\d+\]", "[]", name.split("/")[0])


def quantile(values, share):
    return values[int(share * (len(values) - 1))] if values else float("nan")


def summary(paths):
    for path in paths:
        rows = read(path)
        print(f"{path}: {len(rows)} ends")
        groups = collections.defaultdict(list)
        for row in rows:
            groups[kind(row)].append(row)
        for name, members in sorted(groups.items(), key=lambda item: -len(item[1])):
            slacks = [float(row["slack_ps"]) for row in members]
            offsets = sorted(float(row["capture_clock_ps"]) - float(row["launch_clock_ps"])
                             for row in members if row["capture_clock_ps"])
            print(f"  {name:18s} {len(members):6d} ends, {sum(s < 0 for s in slacks):6d} under 0 ps, "
                  f"median slack {statistics.median(slacks):6.1f} ps, median clock offset {quantile(offsets, 0.5):6.1f} ps")
        classes = collections.Counter(f"{register_class(row['startpoint'])} -> {register_class(row['endpoint'])}"
                                      for row in rows)
        for name, count in classes.most_common(5):
            print(f"  {count:6d}  {name}")


def gap(estimate_path, routed_path):
    estimate = {row["endpoint"]: float(row["slack_ps"]) for row in read(estimate_path)}
    routed = {row["endpoint"]: float(row["slack_ps"]) for row in read(routed_path)}
    common = [name for name in estimate if name in routed]
    if not common:
        sys.exit("no end in both tables")
    for label, names in (("all ends", common), ("ends under 15 ps at the estimate", [n for n in common if estimate[n] < 15])):
        values = sorted(estimate[name] - routed[name] for name in names)
        print(f"{label}: {len(values)}; estimate minus routed: p5 {quantile(values, 0.05):+.1f}, "
              f"median {quantile(values, 0.5):+.1f}, p90 {quantile(values, 0.9):+.1f}, p95 {quantile(values, 0.95):+.1f}, "
              f"p99 {quantile(values, 0.99):+.1f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("summary").add_argument("tables", nargs="+")
    compare = commands.add_parser("gap")
    compare.add_argument("estimate")
    compare.add_argument("routed")
    args = parser.parse_args()
    if args.command == "summary":
        summary(args.tables)
    else:
        gap(args.estimate, args.routed)


if __name__ == "__main__":
    main()
