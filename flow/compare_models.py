#!/usr/bin/env python3
import argparse
import bisect
import csv
import gzip
import os
import re
import sys

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1]
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            arguments = [value.strip('"') for value in tokens[position + 2:close] if value != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ";"
            if after == "{":
                group = Group(name, arguments)
                stack[-1].children.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes.setdefault(name, arguments)
                position = close + 2 if after == ";" else close + 1
        else:
            raise ValueError(f"{path}: cannot read the statement at '{name} {following}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def lookup(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_right(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def table_value(table, templates, variables):
    template = templates[table.names[0]] if table.names and table.names[0] != "scalar" else {}
    values = numbers(table.attributes["values"])
    axes = []
    for index in (1, 2):
        variable = template.get(f"variable_{index}")
        if variable is None:
            break
        given = table.attributes.get(f"index_{index}") or template[f"index_{index}"]
        axes.append((variable, numbers(given)))
    if not axes:
        return values[0]
    if len(axes) == 1:
        variable, axis = axes[0]
        lower, upper, weight = lookup(axis, variables[variable])
        return values[lower] + weight * (values[upper] - values[lower])
    (first, first_axis), (second, second_axis) = axes
    row_low, row_high, row_weight = lookup(first_axis, variables[first])
    column_low, column_high, column_weight = lookup(second_axis, variables[second])
    width = len(second_axis)

    def at(row, column):
        return values[row * width + column]

    low = at(row_low, column_low) + column_weight * (at(row_low, column_high) - at(row_low, column_low))
    high = at(row_high, column_low) + column_weight * (at(row_high, column_high) - at(row_high, column_low))
    return low + row_weight * (high - low)


def model_arcs(path, loads, derates):
    library = parse_liberty(path)
    (top,) = library.find("library")
    templates = {group.names[0]: group.attributes for group in top.find("lu_table_template")}
    cells = top.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected one")
    pins = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        pins.extend(bus.find("pin"))

    arcs = {}
    limits = {}
    for pin in pins:
        name = pin.names[0]
        capacitance = float(pin.attributes.get("capacitance", 0.0))
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", "")
            if kind in ("setup_rising", "hold_rising"):
                variables = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                for edge, table in (("rise", "rise_constraint"), ("fall", "fall_constraint")):
                    for group in timing.find(table):
                        arcs[(name, kind.split("_")[0], edge, clock)] = table_value(group, templates, variables)
            elif kind == "rising_edge":
                side = "early" if "sdf_cond" in timing.attributes else "late"
                load = capacitance + loads.get(name, 0.0)
                variables = {"input_net_transition": 0.0, "related_pin_transition": 0.0,
                             "total_output_net_capacitance": load}
                for edge, table in (("rise", "cell_rise"), ("fall", "cell_fall")):
                    for group in timing.find(table):
                        arcs[(name, side, edge, clock)] = derates[side] * table_value(group, templates, variables)
                for edge in ("rise", "fall"):
                    for group in timing.find(f"{edge}_transition"):
                        value = table_value(group, templates, variables)
                        arcs[(name, f"{side}_transition", edge, clock)] = value
                        limit = float(pin.attributes.get("max_transition", "inf"))
                        if side == "late" and value > limit:
                            limits[(name, edge, clock)] = (value, limit)
    return arcs, limits


def flat_arcs(path):
    arcs = {}
    bounded = set()
    loads = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            key = (row["port"], row["arc"], row["edge"], row["clock"])
            arcs[key] = float(row["ps"])
            if row["bounded"] == "1":
                bounded.add(key)
            loads[row["port"]] = float(row["load_ff"])
    return arcs, bounded, loads


def main():
    parser = argparse.ArgumentParser(description="compare the timing models' boundary arcs with the flat routed timing")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--model", required=True, help="model path with {corner}")
    parser.add_argument("--flat", required=True, help="flat arc table with {corner}")
    parser.add_argument("--shift-flat", help="flat arc table of scan shift mode with {corner}, for the scan ports")
    parser.add_argument("--delay-derate", nargs=2, type=float, metavar=("EARLY", "LATE"), default=(1.0, 1.0),
                        help="cell delay derates of the constraints, which a timer applies to the model's delay arcs")
    parser.add_argument("--limit-ps", type=float, default=10.0)
    parser.add_argument("--limit-share", type=float, default=0.03)
    parser.add_argument("--list", type=int, default=10, help="differences to print over the limit")
    args = parser.parse_args()

    failed = False
    for corner in args.corners:
        model_path = args.model.format(corner=corner)
        flat_path = args.flat.format(corner=corner)
        missing = [path for path in (model_path, flat_path) if not os.path.exists(path)]
        if missing:
            print(f"corner {corner}: missing {' '.join(missing)}")
            failed = True
            continue
        flat, bounded, loads = flat_arcs(flat_path)
        try:
            model, limits = model_arcs(model_path, loads, {"early": args.delay_derate[0], "late": args.delay_derate[1]})
        except (ValueError, KeyError, IndexError) as error:
            print(f"corner {corner}: {model_path} not read: {error}")
            failed = True
            continue

        compared = []
        without_model = sorted(key for key in flat if key not in model and key not in bounded)
        without_flat = sorted(key for key in model if key not in flat)
        for key in sorted(set(model) & set(flat) - bounded):
            difference = model[key] - flat[key]
            over = abs(difference) > args.limit_ps and abs(difference) > args.limit_share * abs(flat[key])
            compared.append((abs(difference), key, model[key], flat[key], over))
        over_limit = [entry for entry in compared if entry[4]]

        if compared:
            worst = max(compared)
            print(f"corner {corner}: {len(compared)} arcs compared, worst difference {worst[0]:.1f} ps at "
                  f"{' '.join(worst[1])} (model {worst[2]:.1f}, flat {worst[3]:.1f}), {len(over_limit)} over "
                  f"{args.limit_ps:g} ps and {100 * args.limit_share:g}%")
            groups = (("functional ports", lambda key: not key[0].startswith("scan_") and "transition" not in key[1]),
                      ("scan ports", lambda key: key[0].startswith("scan_") and "transition" not in key[1]),
                      ("transitions", lambda key: "transition" in key[1]))
            for title, chosen in groups:
                entries = [entry for entry in compared if chosen(entry[1])]
                if entries:
                    worst = max(entries)
                    print(f"  {title}: {len(entries)} arcs, worst difference {worst[0]:.1f} ps at "
                          f"{' '.join(worst[1])} (model {worst[2]:.1f}, flat {worst[3]:.1f})")
                else:
                    print(f"  {title}: no arc compared")
                    failed = True
        else:
            print(f"corner {corner}: no arc compared")
            failed = True
        for difference, key, model_value, flat_value, _ in sorted(over_limit, reverse=True)[:args.list]:
            print(f"  over: {' '.join(key)} model {model_value:.1f} flat {flat_value:.1f} ({difference:.1f} ps)")
        for key in without_model[:args.list]:
            print(f"  no model arc: {' '.join(key)} flat {flat[key]:.1f}")
        if without_flat:
            print(f"  {len(without_flat)} model arcs have no flat path under the constraints, "
                  f"{len(set(model) & bounded)} are bounded by a maximum delay there; neither is compared")
        # a transition over the pin's own limit is the layout's, and the top's timer reports it, so it is listed here only
        for (name, edge, clock), (value, limit) in sorted(limits.items(), key=lambda item: -item[1][0])[:args.list]:
            print(f"  transition over the pin's limit: {name} {edge} {clock} {value:.1f} ps (at most {limit:g})")
        if len(limits) > args.list:
            print(f"  {len(limits)} transitions over the pin's limit in all")
        if over_limit or without_model:
            failed = True

        # Shift mode has one clock on both clock ports, so its arcs are matched to the model's by port, arc and edge.
        if args.shift_flat:
            shift_path = args.shift_flat.format(corner=corner)
            if not os.path.exists(shift_path):
                print(f"  shift mode: missing {shift_path}")
                failed = True
                continue
            shift, _, _ = flat_arcs(shift_path)
            matched = []
            for key, value in sorted(shift.items()):
                if not key[0].startswith("scan_"):
                    continue
                candidates = [other for other in model if other[:3] == key[:3]]
                if len(candidates) != 1:
                    print(f"  shift mode: {' '.join(key[:3])} has {len(candidates)} model arcs")
                    failed = True
                    continue
                difference = model[candidates[0]] - value
                over = abs(difference) > args.limit_ps and abs(difference) > args.limit_share * abs(value)
                matched.append((abs(difference), candidates[0], model[candidates[0]], value, over))
            if matched:
                worst = max(matched)
                over = [entry for entry in matched if entry[4]]
                print(f"  shift mode: {len(matched)} scan arcs compared, worst difference {worst[0]:.1f} ps at "
                      f"{' '.join(worst[1])} (model {worst[2]:.1f}, flat {worst[3]:.1f}), {len(over)} over the limit")
                for difference, key, model_value, flat_value, _ in sorted(over, reverse=True)[:args.list]:
                    print(f"  over in shift mode: {' '.join(key)} model {model_value:.1f} flat {flat_value:.1f}")
                if over:
                    failed = True
            else:
                print("  shift mode: no scan arc compared")
                failed = True

    if failed:
        print("compare: FAIL")
        sys.exit(1)
    print("compare: pass")


if __name__ == "__main__":
    main()
