#!/usr/bin/env python3
import argparse
import os
import re
import sys


def read_die(def_path):
    with open(def_path) as stream:
        units = None
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                points = [(numbers[i] / units, numbers[i + 1] / units) for i in range(0, len(numbers), 2)]
                return points
    sys.exit(f"mend_abstract: no DIEAREA in {def_path}")


def find_notch(points):
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    box = (xs[0], ys[0], xs[-1], ys[-1])
    corners = [(x, y) for x in (box[0], box[2]) for y in (box[1], box[3])]
    missing = [corner for corner in corners if corner not in points]
    inner = [(x, y) for x, y in points if x not in (box[0], box[2]) and y not in (box[1], box[3])]
    if len(points) != 6 or len(missing) != 1 or len(inner) != 1:
        sys.exit(f"mend_abstract: the die {points} is not a rectangle with one corner notched")
    (corner_x, corner_y), (inner_x, inner_y) = missing[0], inner[0]
    notch = (min(corner_x, inner_x), min(corner_y, inner_y), max(corner_x, inner_x), max(corner_y, inner_y))
    return box, notch


def overlaps(rect, notch):
    return rect[0] < notch[2] and rect[2] > notch[0] and rect[1] < notch[3] and rect[3] > notch[1]


def cut_notch(rect, notch):
    if not overlaps(rect, notch):
        return [rect]
    pieces = []
    if rect[0] < notch[0]:
        pieces.append((rect[0], rect[1], notch[0], rect[3]))
    if rect[2] > notch[2]:
        pieces.append((notch[2], rect[1], rect[2], rect[3]))
    left = max(rect[0], notch[0])
    right = min(rect[2], notch[2])
    if rect[1] < notch[1]:
        pieces.append((left, rect[1], right, notch[1]))
    if rect[3] > notch[3]:
        pieces.append((left, notch[3], right, rect[3]))
    return pieces


def layers_above(tech_lef, top_layer):
    names = []
    with open(tech_lef) as stream:
        for line in stream:
            match = re.match(r"^LAYER\s+(\S+)", line)
            if match:
                names.append(match.group(1))
    if top_layer not in names:
        sys.exit(f"mend_abstract: {top_layer} is not a layer of {tech_lef}")
    return set(names[names.index(top_layer) + 1:])


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description="cut the notch out of a block abstract's obstructions")
    parser.add_argument("--lef", required=True, help="abstract as the router wrote it")
    parser.add_argument("--def", dest="def_path", required=True, help="final layout, for the die outline")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--top-layer", required=True, help="highest layer that the block uses")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    points = read_die(args.def_path)
    box, notch = find_notch(points)
    cleared = layers_above(args.tech_lef, args.top_layer)
    print("abstract: die %s x %s um, notch %s to %s um" % (
        number(box[2] - box[0]), number(box[3] - box[1]),
        " ".join(map(number, notch[:2])), " ".join(map(number, notch[2:]))))

    faults = []
    lines = []
    section = None
    pin = None
    layer = None
    size_seen = False
    obstructions_in = 0
    obstructions_out = 0
    dropped_layers = set()
    pin_shapes = 0
    with open(args.lef) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["SIZE"]:
                size_seen = True
                size = (float(words[1]), float(words[3]))
                if abs(size[0] - (box[2] - box[0])) > 1e-6 or abs(size[1] - (box[3] - box[1])) > 1e-6:
                    faults.append(f"SIZE {words[1]} BY {words[3]} is not the die's")
            if words[:1] == ["PIN"]:
                section, pin = "pin", words[1]
            elif words[:1] == ["OBS"]:
                section = "obs"
            elif words[:1] == ["END"] and section == "pin" and words[1:2] == [pin]:
                section = None
            elif words[:1] == ["END"] and section == "obs" and len(words) == 1:
                section = None
            elif words[:1] == ["LAYER"] and section:
                layer = words[1]
                if section == "obs" and layer in cleared:
                    dropped_layers.add(layer)
                    continue
            elif words[:1] in (["RECT"], ["POLYGON"]) and section:
                if words[0] == "POLYGON" or words[1] == "MASK":
                    faults.append(f"{pin if section == 'pin' else 'OBS'} {layer}: shape not handled: {line.strip()}")
                    lines.append(line)
                    continue
                rect = tuple(float(value) for value in words[1:5])
                if section == "pin":
                    pin_shapes += 1
                    if overlaps(rect, notch):
                        faults.append(f"pin {pin} on {layer} lies in the notch: {line.strip()}")
                    if layer in cleared:
                        faults.append(f"pin {pin} is on {layer}, above {args.top_layer}")
                else:
                    if layer in cleared:
                        continue
                    obstructions_in += 1
                    indent = line[:len(line) - len(line.lstrip())]
                    for piece in cut_notch(rect, notch):
                        obstructions_out += 1
                        lines.append(f"{indent}RECT  {' '.join(map(number, piece))} ;\n")
                    continue
            lines.append(line)

    if not size_seen:
        faults.append("no SIZE statement")
    if not obstructions_in:
        faults.append("no obstruction at all")
    if not pin_shapes:
        faults.append("no pin shapes")
    if faults:
        for fault in faults:
            print(f"abstract: {fault}")
        sys.exit(f"abstract: {len(faults)} faults, {args.output} not written")

    partial = args.output + ".partial"
    with open(partial, "w") as stream:
        stream.writelines(lines)
    os.replace(partial, args.output)
    print(f"abstract: {obstructions_in} obstructions cut into {obstructions_out}, "
          f"{len(dropped_layers)} unused layers above {args.top_layer} left open ({' '.join(sorted(dropped_layers))}), "
          f"{pin_shapes} pin shapes outside the notch")


if __name__ == "__main__":
    main()
