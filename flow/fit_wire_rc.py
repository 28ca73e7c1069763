#!/usr/bin/env python3
"""Fits resistance and capacitance per micron of each routing layer to an extracted routed layout."""

import argparse
import re
import sys
from collections import Counter

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+(.*)$")
POINT_OR_WORD = re.compile(r"\(([^)]*)\)|(\S+)")
VIA = re.compile(r"(?i)via(\d)")


def read_routes(path):
    """Routed length per layer (um) and cuts per cut layer of every regular net in a DEF."""
    nets = {}
    with open(path) as layout:
        for line in layout:
            if line.startswith("NETS"):
                break
        units = 1000.0
        net = None
        for line in layout:
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = {"length": Counter(), "cuts": Counter(),
                       "clock": "USE CLOCK" in text, "rule": "NONDEFAULTRULE" in text}
                nets[text.split()[1].replace("\\", "")] = net
            if net is None:
                continue
            net["clock"] |= "USE CLOCK" in text
            net["rule"] |= "NONDEFAULTRULE" in text
            match = SEGMENT.search(text)
            if not match:
                continue
            layer, rest = match.groups()
            rest = re.sub(r"RECT \([^)]*\)", "", rest)
            points = []
            for point, word in POINT_OR_WORD.findall(rest):
                if point:
                    values = point.split()
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                elif VIA.match(word):
                    net["cuts"]["V" + VIA.match(word).group(1)] += 1
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                net["length"][layer] += (abs(x1 - x0) + abs(y1 - y0)) / units
    return nets


def read_parasitics(path):
    """Total wire capacitance (fF) and summed resistance (ohm) of every net in a SPEF in pF and ohm."""
    names = {}
    totals = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if section == "names":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1].replace("\\", "")
                    continue
                if not fields:
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, capacitance = line.split()
                net = names.get(key, key)
                totals[net] = [float(capacitance) * 1000.0, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "resistors"
            elif line.startswith("*END"):
                section = None
            elif section == "resistors":
                fields = line.split()
                if len(fields) >= 4:
                    totals[net][1] += float(fields[3])
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="SPEF extracted from the same DEF")
    parser.add_argument("--cut-resistances", required=True,
                        help="cut layers and their resistance in ohm, as in the flow's settings (V1 17.2 V2 17.2 ...)")
    arguments = parser.parse_args()
    words = arguments.cut_resistances.split()
    cut_ohms = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}

    nets = read_routes(arguments.layout)
    parasitics = read_parasitics(arguments.spef)
    classes = {"signal": [], "clock": [], "clock with rule": []}
    for name, net in nets.items():
        if name not in parasitics or not net["length"]:
            continue
        kind = "clock with rule" if net["rule"] else ("clock" if net["clock"] else "signal")
        cut_resistance = sum(cut_ohms.get(layer, 0.0) * count for layer, count in net["cuts"].items())
        classes[kind].append(([net["length"][layer] for layer in LAYERS], cut_resistance, *parasitics[name]))
    if not classes["signal"]:
        print("no routed signal net has parasitics", file=sys.stderr)
        return 1

    # Each net's wire capacitance and its resistance less that of its cuts are fitted as sums over layers of the
    # routed length times a value per micron.
    for kind, rows in classes.items():
        if not rows:
            continue
        lengths = numpy.array([row[0] for row in rows])
        cuts = numpy.array([row[1] for row in rows])
        capacitance = numpy.array([row[2] for row in rows])
        resistance = numpy.array([row[3] for row in rows])
        used = [i for i in range(len(LAYERS)) if lengths[:, i].sum() > 1000.0]
        per_um_c = numpy.linalg.lstsq(lengths[:, used], capacitance, rcond=None)[0]
        per_um_r = numpy.linalg.lstsq(lengths[:, used], resistance - cuts, rcond=None)[0]
        total = lengths.sum()
        print(f"{kind}: {len(rows)} nets, {total:.0f} um, cuts {100.0 * cuts.sum() / resistance.sum():.1f}% "
              f"of resistance, {capacitance.sum() / total:.4f} fF/um and {resistance.sum() / total:.2f} ohm/um "
              f"with cuts")
        print(f"  {'layer':6} {'um':>10} {'kohm/um':>9} {'fF/um':>7}")
        for column, index in enumerate(used):
            print(f"  {LAYERS[index]:6} {lengths[:, index].sum():10.0f} {per_um_r[column] / 1000.0:9.5f} "
                  f"{per_um_c[column]:7.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
