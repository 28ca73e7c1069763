#!/usr/bin/env python3
"""Accounts for the cells that the layout flow adds to the synthesized netlist, by kind and by the stage that added them.

Reads the synthesized netlist and the DEF of each stage, in flow order, and sorts every instance that a stage adds by its
name, which says which step made it (the repair steps, the tree builder, the scan stitch, the spares). Taps, end caps,
fillers and SRAMs are counted apart, as the cell targets leave them out. Prints one table as reStructuredText.
"""

import argparse
import collections
import re
import sys

# name patterns in the order in which they are tried; the first that matches gives the kind
KINDS = [
    ("taps and end caps", re.compile(r"^(TAP_|PHY_EDGE|TAPCELL)")),
    ("fillers", re.compile(r"^(FILLER|FILL)")),
    ("spare cells", re.compile(r"^spare_")),
    ("hold buffers", re.compile(r"^(hold|eco_hold)")),
    ("clock tree buffers", re.compile(r"^(clkbuf|clkload|delaybuf|cts_)")),
    ("clock gate copies", re.compile(r"^clone_\d+_.*u_gate")),
    ("scan enable tree", re.compile(r"^scan_enable_")),
    ("scan lockup latches", re.compile(r"^scan_lockup_")),
    ("scan output buffers", re.compile(r"^scan_out_buffer_")),
    ("port buffers", re.compile(r"^(port_buffer|input\d+|output\d+)")),
    ("setup buffers and inverters", re.compile(r"^(rebuffer|split|wire\d|buffer\d)")),
    ("rebuilt logic", re.compile(r"^remap")),
    ("gate copies", re.compile(r"^clone")),
    ("design repair buffers (slew, capacitance, fanout)", re.compile(r"^(load_slew|max_cap|fanout|max_length|repair)")),
    ("tie cells", re.compile(r"^(tie|TIE)")),
]
PHYSICAL = {"taps and end caps", "fillers"}


def synthesized(path):
    names = {}
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                names[match.group(2).lstrip("\\")] = match.group(1)
    return names


def components(path):
    names = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    names[match.group(1).replace("\\", "")] = match.group(2)
    if not names:
        sys.exit(f"{path}: no components read")
    return names


def kind_of(name, master):
    for kind, pattern in KINDS:
        if pattern.search(name):
            return kind
    if master.startswith("TIE"):
        return "tie cells"
    return "other (" + re.sub(r"\d+$", "", name.split(".")[0].split("[")[0])[:24] + ")"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--stage", nargs=2, action="append", metavar=("NAME", "DEF"), required=True,
                        help="a stage's name and DEF, in flow order")
    args = parser.parse_args()

    previous = synthesized(args.synth)
    start = previous
    logic_start = sum(1 for master in start.values() if not master.startswith("fakeram"))
    added = collections.OrderedDict()
    removed = collections.Counter()
    stages = [name for name, _ in args.stage]
    final = None
    for stage, path in args.stage:
        current = components(path)
        for name, master in current.items():
            if name not in previous:
                kind = kind_of(name, master)
                added.setdefault(kind, collections.Counter())[stage] += 1
        for name, master in previous.items():
            if name not in current:
                removed[stage] += 1
        previous = current
        final = current

    def row(cells):
        return "   * - " + "\n     - ".join(cells)

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print(row(["kind"] + stages + ["in the final database"]))
    total = collections.Counter()
    for kind, counts in added.items():
        if kind in PHYSICAL:
            continue
        left = sum(1 for name, master in final.items() if name not in start and kind_of(name, master) == kind)
        print(row([kind] + [f"{counts[s]:,}" for s in stages] + [f"{left:,}"]))
        for s in stages:
            total[s] += counts[s]
    print(row(["removed (synthesized or earlier cells)"] + [f"-{removed[s]:,}" for s in stages] + [""]))
    gone = sum(1 for name, master in start.items() if name not in final and not master.startswith("fakeram"))
    print(row(["synthesized cells that the final database no longer holds"] + [""] * len(stages) + [f"-{gone:,}"]))
    logic_final = sum(1 for name, master in final.items()
                      if kind_of(name, master) not in PHYSICAL | {"spare cells"} and not master.startswith("fakeram"))
    print()
    print(f"synthesized cells (no SRAMs): {logic_start:,}; final cells without taps, end caps, fillers, SRAMs and spare "
          f"cells: {logic_final:,}; spare cells: "
          f"{sum(1 for name, master in final.items() if kind_of(name, master) == 'spare cells'):,}")


if __name__ == "__main__":
    main()
