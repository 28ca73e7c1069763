#!/usr/bin/env python3
"""Write a run-time copy of the macro's abstract whose M7 supply pins are cut into pieces, one at each V6 via.

The static drop solver draws a macro's current from one node at the centre of each of its supply pin shapes. The macro's
cells reach its M7 straps through the V6 vias on its M6 straps, every 5.4 um along each strap, so a strap drawn as one
shape takes its whole current at its centre, and the top's analysis then counts 100 um or more of M7 between that point
and the top's own vias. In the copy each M7 strap is a chain of pieces, each centred on one V6 via of its net and
overlapping its neighbours, so the solver draws the current where the macro takes it. The union of each pin's shapes,
and so the metal, is unchanged. The copy serves the pair's own drop analysis only; the delivered abstract is untouched.
"""
import argparse
import re
import sys
from collections import defaultdict

OVERLAP = 0.05  # um that each piece reaches into its neighbour, so that the pieces stay one conductor


def read_vias(def_path, layer_via):
    """V6 via centres by net, in um, from the macro's special nets."""
    vias = defaultdict(list)
    units = None
    net = None
    in_special = False
    pattern = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(" + layer_via + r"\S*)")
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            head = re.match(r"^\s*-\s+(\S+)", line)
            if head:
                net = head.group(1)
            for x, y, _ in pattern.findall(line):
                vias[net].append((int(x) / units, int(y) / units))
    if units is None or not vias:
        sys.exit(f"segment_supply_pins: no {layer_via} vias in the special nets of {def_path}")
    return vias


def split(rect, points):
    """Cut one vertical strap at the midpoints between the vias on it."""
    x1, y1, x2, y2 = rect
    ys = sorted(y for x, y in points if x1 <= x <= x2 and y1 <= y <= y2)
    if not ys:
        return [rect], 0
    cuts = [(a + b) / 2 for a, b in zip(ys, ys[1:])]
    bounds = [y1] + cuts + [y2]
    pieces = []
    for low, high in zip(bounds, bounds[1:]):
        pieces.append((x1, max(y1, low - OVERLAP), x2, min(y2, high + OVERLAP)))
    return pieces, len(ys)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the macro's abstract")
    parser.add_argument("--def", dest="def_path", required=True, help="the macro's final DEF, for its V6 vias")
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--via", default="via6_")
    parser.add_argument("--nets", default="VDD,VSS")
    args = parser.parse_args()

    vias = read_vias(args.def_path, args.via)
    nets = args.nets.split(",")
    out = []
    pin = None
    layer = None
    counts = {net: [0, 0, 0] for net in nets}  # shapes in, pieces out, vias met
    rect_line = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
    with open(args.lef) as stream:
        for line in stream:
            start = re.match(r"^\s*PIN\s+(\S+)", line)
            if start:
                pin = start.group(1)
            elif re.match(r"^\s*END\s+(\S+)", line) and pin and line.split()[1] == pin:
                pin = None
            layer_match = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = rect_line.match(line)
            if rect and pin in nets and layer == args.layer:
                box = tuple(float(value) for value in rect.groups()[1:])
                pieces, met = split(box, vias.get(pin, []))
                counts[pin][0] += 1
                counts[pin][1] += len(pieces)
                counts[pin][2] += met
                for piece in pieces:
                    out.append(f"{rect.group(1)}RECT  {piece[0]:.3f} {piece[1]:.3f} {piece[2]:.3f} {piece[3]:.3f} ;\n")
                continue
            out.append(line)
    for net in nets:
        shapes, pieces, met = counts[net]
        if shapes == 0 or met == 0:
            sys.exit(f"segment_supply_pins: {net} has {shapes} {args.layer} shapes and {met} vias on them")
        print(f"segment_supply_pins: {net}: {shapes} {args.layer} shapes cut into {pieces} pieces at {met} vias")
    with open(args.out, "w") as stream:
        stream.writelines(out)


if __name__ == "__main__":
    main()
