#!/usr/bin/env python3
"""Holds the floorplan and placed DEF of mdet to its floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

NORTH_COUNT = 403
SOUTH_COUNT = 194
SIDE_COUNT = 10
TOP_LAYER = 7
SRAM_MASTERS = ("sram_r_master", "sram_s_master")


def read_settings(path):
    values = {}
    for line in open(path):
        found = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not found:
            continue
        name, value = found.groups()
        expression = re.fullmatch(r"\[expr \{(.+)\}\]", value)
        if expression:
            values[name] = float(eval(expression.group(1), {"__builtins__": {}}))
        elif value.startswith("{") and value.endswith("}"):
            values[name] = value[1:-1].split()
        elif re.fullmatch(r"-?[\d.]+", value):
            values[name] = float(value)
        else:
            values[name] = value.replace("$::env(FLOW_HOME)", os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    return values


def read_lef_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                sizes[macro] = {"size": None, "class": ""}
            elif macro and words[:1] == ["CLASS"]:
                sizes[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                macro = None
    return sizes


def section(text, name):
    found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return found.group(1) if found else ""


def statements(body):
    return [item.strip() for item in re.split(r";\s*\n", body) if item.strip().startswith("-")]


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.path = path
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        points = re.search(r"DIEAREA(.*?);", text, re.S).group(1)
        self.die = [(int(x) / self.dbu, int(y) / self.dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
        self.rows = []
        for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in found.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count_x * step_x) / self.dbu, count_y, step_y))
        self.components = {}
        self.status = {}
        for item in statements(section(text, "COMPONENTS")):
            words = item.split()
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
            location = (int(placed.group(2)) / self.dbu, int(placed.group(3)) / self.dbu, placed.group(4)) if placed else None
            self.components[words[1]] = (words[2], location)
            if placed:
                self.status[words[1]] = placed.group(1)
        self.pins = {}
        for item in statements(section(text, "PINS")):
            name = item.split()[1]
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
            placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
            if layer and placed:
                x = int(placed.group(2)) + (int(layer.group(2)) + int(layer.group(4))) / 2
                y = int(placed.group(3)) + (int(layer.group(3)) + int(layer.group(5))) / 2
                self.pins[name] = (layer.group(1), x / self.dbu, y / self.dbu)
            else:
                self.pins[name] = None
        self.special = []
        for item in statements(section(text, "SPECIALNETS")):
            for piece in re.split(r"\+ ROUTED|\bNEW\b", item)[1:]:
                words = piece.replace("(", " ( ").replace(")", " ) ").split()
                layer, width = words[0], int(words[1]) / self.dbu
                coordinates = []
                index = 2
                while index < len(words):
                    if words[index] == "(":
                        x = coordinates[-1][0] if words[index + 1] == "*" else int(words[index + 1]) / self.dbu
                        y = coordinates[-1][1] if words[index + 2] == "*" else int(words[index + 2]) / self.dbu
                        coordinates.append((x, y))
                        index += 4
                    else:
                        index += 1
                half = width / 2
                for start, end in zip(coordinates, coordinates[1:]):
                    low_x, high_x = sorted((start[0], end[0]))
                    low_y, high_y = sorted((start[1], end[1]))
                    if low_x == high_x:
                        self.special.append((layer, (low_x - half, low_y, high_x + half, high_y)))
                    else:
                        self.special.append((layer, (low_x, low_y - half, high_x, high_y + half)))
        self.nets = {}
        for item in statements(section(text, "NETS")):
            name = item.split()[1]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", item):
                self.net_layers = getattr(self, "net_layers", set()) | {layer}


class Checker:
    def __init__(self):
        self.failures = 0

    def figure(self, label, value, passed, target=""):
        mark = "ok" if passed else "MISS"
        print("%-46s %-28s %-24s %s" % (label, value, target, mark))
        if not passed:
            self.failures += 1


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def outline(die):
    width = max(point[0] for point in die)
    height = max(point[1] for point in die)
    inner = [point for point in die if 0 < point[0] < width and 0 < point[1] < height]
    if len(die) != 6 or len(inner) != 1:
        return width, height, None
    notch_x, notch_y = inner[0]
    return width, height, (notch_x, 0.0, width, notch_y)


def component_box(design, sizes, name):
    master, location = design.components[name]
    if location is None or sizes.get(master, {}).get("size") is None:
        return None
    width, height = sizes[master]["size"]
    if location[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (location[0], location[1], location[0] + width, location[1] + height)


def check_floorplan(check, design, settings, sizes):
    width, height, notch = outline(design.die)
    check.figure("die outline", "%.2f x %.2f um" % (width, height), abs(width - settings["die_aspect"] * height) < 1.0,
                 "%.1f:1" % settings["die_aspect"])
    check.figure("south-east notch", "none" if notch is None else "%.2f x %.2f um" % (width - notch[0], notch[3]),
                 notch is not None and abs(width - notch[0] - settings["notch_width_share"] * width) < 0.5
                 and abs(notch[3] - settings["notch_height_share"] * height) < 0.5,
                 "%.2f x %.2f um" % (settings["notch_width_share"] * width, settings["notch_height_share"] * height))
    if notch is None:
        return None
    margin = settings["core_margin"]
    core_area = (width - 2 * margin) * (height - 2 * margin) - (width - notch[0]) * notch[3]
    cell_area = 0.0
    sram_area = 0.0
    for master, location in design.components.values():
        size = sizes.get(master)
        if size is None or size["size"] is None:
            continue
        area = size["size"][0] * size["size"][1]
        if size["class"].startswith("BLOCK"):
            sram_area += area
        elif size["class"] == "CORE":
            cell_area += area
    starting = (cell_area + sram_area) / core_area
    target = settings["core_utilization"]
    check.figure("starting utilization", "%.1f %% (cells %.0f um2, srams %.0f um2, notched core %.0f um2)" % (
                 100 * starting, cell_area, sram_area, core_area), abs(starting - target) <= 0.01,
                 "%.1f +- 1.0 %%" % (100 * target))
    return width, height, notch


def check_notch(check, design, sizes, notch, stage):
    cells = [name for name in design.components if (box := component_box(design, sizes, name)) and overlaps(box, notch)]
    check.figure("cells in the notch, %s" % stage, str(len(cells)), not cells, "0")
    rows = [row for row in design.rows if overlaps((row[0], row[1], row[2], row[1] + 0.27 * row[3]), notch)]
    check.figure("rows in the notch, %s" % stage, str(len(rows)), not rows, "0")
    pins = [name for name, pin in design.pins.items() if pin and notch[0] < pin[1] < notch[2] and pin[2] < notch[3]]
    check.figure("pins in the notch, %s" % stage, str(len(pins)), not pins, "0")
    straps = [shape for shape in design.special if overlaps(shape[1], notch)]
    check.figure("supply shapes in the notch, %s" % stage, str(len(straps)), not straps, "0")


def check_pins(check, design, settings, sizes, width, height, notch):
    spans = {}
    for key in SRAM_MASTERS:
        boxes = [component_box(design, sizes, name) for name, (master, _) in design.components.items()
                 if master == settings[key]]
        spans[key] = (min(box[0] for box in boxes), max(box[2] for box in boxes)) if boxes else (0, 0)
    edge = {}
    for name, pin in design.pins.items():
        if pin is None or name in ("VDD", "VSS"):
            continue
        layer, x, y = pin
        if y >= height - 0.5:
            edge[name] = "north"
        elif y <= 0.5:
            edge[name] = "south"
        elif x <= 0.5:
            edge[name] = "west"
        elif x >= width - 0.5:
            edge[name] = "east"
        else:
            edge[name] = "inside"
    counts = {side: sum(1 for value in edge.values() if value == side) for side in ("north", "south", "west", "east")}
    check.figure("pins north, south, west, east", "%(north)d %(south)d %(west)d %(east)d" % counts,
                 counts == {"north": NORTH_COUNT, "south": SOUTH_COUNT, "west": SIDE_COUNT, "east": SIDE_COUNT},
                 "%d %d %d %d" % (NORTH_COUNT, SOUTH_COUNT, SIDE_COUNT, SIDE_COUNT))
    unplaced = [name for name, pin in design.pins.items() if pin is None]
    check.figure("unplaced pins", str(len(unplaced)), not unplaced, "0")

    llr_low, llr_high = (float(value) for value in settings["llr_pin_span"])
    middle = width / 2
    rules = [
        ("R pins above the R pairs", r"r_", lambda x, y: edge_is("north", x, y) and spans["sram_r_master"][0] <= x <= spans["sram_r_master"][1]),
        ("sample pins above the sample pairs", r"smp_", lambda x, y: edge_is("north", x, y) and spans["sram_s_master"][0] <= x <= spans["sram_s_master"][1]),
        ("clock and reset pins at the middle", r"(core|ring)_(clk|rst_n)$", lambda x, y: edge_is("north", x, y) and abs(x - middle) <= 10.0),
        ("scan pins at the east end", r"scan_", lambda x, y: edge_is("north", x, y) and x >= notch[0]),
        ("LLR pins on the south edge", r"llr_", lambda x, y: edge_is("south", x, y) and llr_low <= x <= llr_high and x < notch[0]),
        ("ring and strobe inputs, west upper two-thirds", r"(ring_in_|strobe_in)", lambda x, y: edge_is("west", x, y) and y >= height / 3),
        ("ring and strobe outputs, east upper two-thirds", r"(ring_out_|strobe_out)", lambda x, y: edge_is("east", x, y) and y >= height / 3),
    ]

    def edge_is(side, x, y):
        return {"north": y >= height - 0.5, "south": y <= 0.5, "west": x <= 0.5, "east": x >= width - 0.5}[side]

    for label, pattern, rule in rules:
        names = [name for name in design.pins if re.match(pattern, name)]
        wrong = [name for name in names if design.pins[name] is None or not rule(design.pins[name][1], design.pins[name][2])]
        check.figure(label, "%d of %d off" % (len(wrong), len(names)), names and not wrong, "0 off")

    partners = [(name, name.replace("_in", "_out")) for name in design.pins if re.match(r"(ring_in_|strobe_in)", name)]
    unequal = [pair for pair in partners if not design.pins.get(pair[1]) or design.pins[pair[0]] is None
               or design.pins[pair[0]][0] != design.pins[pair[1]][0]
               or abs(design.pins[pair[0]][2] - design.pins[pair[1]][2]) > 1e-6]
    check.figure("west and east partners at equal height", "%d of %d differ" % (len(unequal), len(partners)),
                 partners and not unequal, "0 differ")
    layers = sorted({pin[0] for pin in design.pins.values() if pin})
    check.figure("pin layers", " ".join(layers), all(int(layer[1:]) <= TOP_LAYER for layer in layers), "M1 to M7")


def check_macros(check, design, settings, sizes):
    margin = settings["core_margin"]
    macros = []
    for name, (master, location) in design.components.items():
        if master in (settings[key] for key in SRAM_MASTERS):
            box = component_box(design, sizes, name)
            mirrored = location[2] in ("FN", "S")
            macros.append((name, master, box, location[2], box[2] if mirrored else box[0], mirrored))
    check.figure("srams placed", str(len(macros)), len(macros) == 16, "16")
    off_grid = [macro[0] for macro in macros
                if abs(round((macro[2][0] - margin) / 0.054) * 0.054 - (macro[2][0] - margin)) > 1e-4
                or abs(round((macro[2][1] - margin) / 0.27) * 0.27 - (macro[2][1] - margin)) > 1e-4]
    check.figure("srams off the placement grid", str(len(off_grid)), not off_grid, "0")
    channels = {settings["sram_r_master"]: settings["sram_r_channel"], settings["sram_s_master"]: settings["sram_s_channel"]}
    lonely = []
    widths = set()
    for name, master, box, orient, pin_x, mirrored in macros:
        facing = [other for other in macros if other[1] == master and other[5] != mirrored
                  and overlaps((0, box[1], 1, box[3]), (0, other[2][1], 1, other[2][3]))
                  and (other[4] - pin_x if mirrored else pin_x - other[4]) > 0
                  and abs(abs(other[4] - pin_x) - channels[master]) <= 1.0]
        if facing:
            widths.add(round(abs(facing[0][4] - pin_x), 2))
        else:
            lonely.append(name)
    check.figure("srams whose pin edge faces a partner", "%d of %d" % (len(macros) - len(lonely), len(macros)),
                 macros and not lonely, "all")
    print("%-46s %s um" % ("channel widths", " ".join("%.2f" % width for width in sorted(widths))))
    return macros


def trace_chains(design, count):
    loads = {}
    drivers = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            loads.setdefault(net, []).append((inst, pin))
            drivers.setdefault(inst, {})[pin] = net
    lengths = []
    for chain in range(count):
        start = next((net for net, terms in design.nets.items() if ("PIN", "scan_in[%d]" % chain) in terms), None)
        flops = 0
        net = start
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            frontier = [net]
            following = None
            ended = False
            while frontier and following is None and not ended:
                current = frontier.pop()
                for inst, pin in loads.get(current, []):
                    if inst == "PIN":
                        ended = pin == "scan_out[%d]" % chain
                        continue
                    master = design.components.get(inst, ("", None))[0]
                    outputs = drivers.get(inst, {})
                    if pin == "SI" and master.startswith("SDF"):
                        flops += 1
                        following = outputs.get("QN")
                    elif pin == "D" and master.startswith("DLL"):
                        following = outputs.get("Q")
                    elif pin == "A" and re.search(r"(BUF|INV|HB)", master):
                        frontier.append(outputs.get("Y"))
            if ended:
                break
            net = following
        lengths.append(flops if ended else -1)
    return lengths


def check_placed(check, design, settings, sizes, macros, width, height, notch):
    count = int(settings["scan_chain_count"])
    lengths = trace_chains(design, count)
    complete = [length for length in lengths if length >= 0]
    check.figure("scan chains traced to their outputs", "%d of %d" % (len(complete), count), len(complete) == count,
                 "%d" % count)
    spread = max(complete) - min(complete) if complete else -1
    check.figure("scan chain lengths", "%d to %d" % (min(complete), max(complete)) if complete else "none",
                 complete and spread <= 1, "within 1 flop")

    margin = settings["core_margin"]
    sram_east = max(macro[2][2] for macro in macros) + settings["sram_halo"]
    region = (sram_east, notch[3] + margin, width - margin, height - margin)
    area = (region[2] - region[0]) * (region[3] - region[1])
    used = 0.0
    for name, (master, location) in design.components.items():
        size = sizes.get(master)
        if not size or not size["class"].startswith("CORE") or location is None:
            continue
        box = component_box(design, sizes, name)
        if overlaps(box, region):
            used += (min(box[2], region[2]) - max(box[0], region[0])) * (min(box[3], region[3]) - max(box[1], region[1]))
    density = used / area
    check.figure("loop region density", "%.1f %% of %.0f x %.0f um" % (100 * density, region[2] - region[0], region[3] - region[1]),
                 density <= settings["loop_region_density"], "at most %.0f %%" % (100 * settings["loop_region_density"]))
    # the design's cells: spares, taps, fillers and SRAMs are left out
    masters = [master for name, (master, location) in design.components.items()
               if sizes.get(master, {}).get("class") == "CORE" and not name.startswith("spare_")]
    slvt = sum(1 for master in masters if master.endswith("_SL"))
    share = slvt / len(masters) if masters else 0.0
    check.figure("SLVT share of the design's cells", "%.2f %% (%d of %d)" % (100 * share, slvt, len(masters)),
                 bool(masters) and share <= settings["slvt_cell_share"], "at most %.0f %%" % (100 * settings["slvt_cell_share"]))
    unplaced = [name for name, (master, location) in design.components.items() if location is None]
    check.figure("unplaced instances", str(len(unplaced)), not unplaced, "0")


def read_spare_mix(path):
    """The spare mix of settings.tcl, a braced list over several lines: cell kind and count."""
    text = open(path).read()
    found = re.search(r"^set spare_mix \{(.*?)\}", text, re.S | re.M)
    if not found:
        return {}
    words = found.group(1).split()
    return {words[index]: int(words[index + 1]) for index in range(0, len(words), 2)}


def spare_groups(design):
    groups = {}
    for name, (master, location) in design.components.items():
        found = re.match(r"spare_(\d+)_(\d+)_", name)
        if found:
            groups.setdefault(found.group(0)[:-1], []).append(name)
    return groups


def check_spares(check, design, settings, sizes, mix, reference=None):
    groups = spare_groups(design)
    cells = sum(len(members) for members in groups.values())
    ties = int(settings["spare_ties_per_group"])
    per_group = sum(mix.values()) + ties
    check.figure("spare groups", "%d of %d cells" % (len(groups), per_group), bool(groups), "at least 1")
    wrong = []
    for tag, members in groups.items():
        kinds = {}
        for name in members:
            kind = re.sub(r"_\d+$", "", name[len(tag) + 1:])
            kinds[kind] = kinds.get(kind, 0) + 1
        wanted = dict(mix)
        wanted["tie"] = ties
        if kinds != wanted:
            wrong.append(tag)
    check.figure("spare groups with the planned mix", "%d of %d" % (len(groups) - len(wrong), len(groups)),
                 not wrong, "all")
    logic = sum(1 for name, (master, location) in design.components.items()
                if sizes.get(master, {}).get("class") == "CORE" and not name.startswith("spare_"))
    share = cells / logic if logic else 0.0
    check.figure("spare cells", "%d, %.2f %% of %d" % (cells, 100 * share, logic), 0.005 <= share <= 0.02,
                 "about 1 %")
    loose = [name for members in groups.values() for name in members if design.status.get(name) != "FIXED"]
    check.figure("spare cells not fixed", str(len(loose)), not loose, "0")
    centres = []
    for members in groups.values():
        boxes = [component_box(design, sizes, name) for name in members]
        boxes = [box for box in boxes if box]
        centres.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                        (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))
    reach = settings["spare_reach"]
    worst = 0.0
    far = 0
    registers = 0
    for name, (master, location) in design.components.items():
        if location is None or name.startswith("spare_") or not re.match(r"(DFF|SDF|DLL|DHL)", master):
            continue
        registers += 1
        distance = min(((location[0] - x) ** 2 + (location[1] - y) ** 2) ** 0.5 for x, y in centres) if centres else 1e9
        worst = max(worst, distance)
        if distance > reach:
            far += 1
    check.figure("registers beyond reach of a spare group", "%d of %d, farthest %.1f um" % (far, registers, worst),
                 registers > 0 and worst <= reach * 1.2 and far <= registers // 200,
                 "about %.0f um" % reach)
    if reference is not None:
        changed = [name for members in spare_groups(reference).values() for name in members
                   if design.components.get(name) != reference.components[name]]
        check.figure("spare cells moved, resized or removed", str(len(changed)), not changed, "0")


def check_layers(check, settings, designs):
    used = set()
    for key in ("routing_layers", "clock_routing_layers"):
        used.update(int(number) for number in re.findall(r"M(\d+)", settings[key]))
    for design in designs:
        used.update(int(shape[0][1:]) for shape in design.special if shape[0].startswith("M"))
        used.update(int(layer[1:]) for layer in getattr(design, "net_layers", set()))
    check.figure("routing and supply layers", "M%d to M%d" % (min(used), max(used)),
                 min(used) >= 1 and max(used) <= TOP_LAYER, "M1 to M7")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan and scan swap")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl"))
    parser.add_argument("--spares-reference", help="DEF whose spare cells the placed DEF must hold unchanged")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes(os.path.join(settings["platform_dir"], "lef"))
    check = Checker()
    designs = []
    for path in (arguments.floorplan, arguments.placed):
        if not os.path.exists(path):
            check.figure("DEF " + path, "missing", False)
            designs.append(None)
        else:
            designs.append(Def(path))
    floorplan, placed = designs

    if floorplan:
        shape = check_floorplan(check, floorplan, settings, sizes)
        if shape:
            check_notch(check, floorplan, sizes, shape[2], "floorplan")
    if placed:
        shape = outline(placed.die)
        if shape[2] is None:
            check.figure("notched outline of the placed DEF", "none", False)
        else:
            check_notch(check, placed, sizes, shape[2], "placed")
            check_pins(check, placed, settings, sizes, *shape)
            macros = check_macros(check, placed, settings, sizes)
            check_placed(check, placed, settings, sizes, macros, *shape)
            reference = Def(arguments.spares_reference) if arguments.spares_reference else None
            check_spares(check, placed, settings, sizes, read_spare_mix(arguments.settings), reference)
    check_layers(check, settings, [design for design in designs if design])

    print("%d misses" % check.failures)
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
