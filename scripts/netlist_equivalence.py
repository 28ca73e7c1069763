#!/usr/bin/env python3
"""Proves two flat gate-level netlists of one design equal, register by register, with ABC."""

import argparse
import fnmatch
import functools
import gzip
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
PIN_ATTRIBUTES = {"direction", "function", "clock", "bus_type", "clock_gate_enable_pin", "clock_gate_test_pin",
                  "clock_gate_clock_pin", "clock_gate_out_pin"}
STATE_ATTRIBUTES = {"clocked_on", "next_state", "clear", "preset", "enable", "data_in"}


class Failure(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.widths = {}
        self.state = None
        self.gating = None
        self.statetable = False

    def kind(self):
        if self.gating:
            return "gate"
        if self.state:
            return self.state["group"]
        outputs = [pin for pin, data in self.pins.items() if data.get("direction") == "output"]
        if outputs and all("function" in self.pins[pin] for pin in outputs) and not self.statetable:
            return "logic"
        return "macro"


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        types = {}
        stack = []
        with opener(path, "rt") as library:
            for line in library:
                opened = GROUP.match(line) if "{" in line else None
                if opened:
                    kind, name = opened.groups()
                    name = name.strip().strip('"')
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2:
                        cells[name] = Cell(name)
                    elif kind == "statetable" and len(stack) == 3:
                        cells[stack[1][1]].statetable = True
                    elif kind in ("ff", "latch") and len(stack) == 3:
                        variables = [part.strip() for part in name.split(",")]
                        cells[stack[1][1]].state = {"group": kind, "variables": variables}
                elif len(stack) <= 3 and ":" in line:
                    found = ATTRIBUTE.match(line)
                    if found:
                        record_attribute(cells, types, stack, *found.groups())
                for _ in range(line.count("}")):
                    if stack:
                        stack.pop()
        for cell in cells.values():
            for pin, data in cell.pins.items():
                if "bus_type" in data and pin not in cell.widths:
                    first, last = types[data["bus_type"]]
                    cell.widths[pin] = (first, last)
    return cells


def record_attribute(cells, types, stack, key, value):
    kind, name = stack[-1]
    if kind == "type" and len(stack) == 2 and key in ("bit_from", "bit_to"):
        first, last = types.get(name, (0, 0))
        types[name] = (int(value), last) if key == "bit_from" else (first, int(value))
        return
    if len(stack) < 2 or stack[1][0] != "cell":
        return
    cell = cells[stack[1][1]]
    if len(stack) == 2 and key == "clock_gating_integrated_cell":
        cell.gating = {"type": value}
    elif len(stack) == 3 and kind in ("pin", "bus") and key in PIN_ATTRIBUTES:
        cell.pins.setdefault(name, {})[key] = value
    elif len(stack) == 3 and kind in ("ff", "latch") and key in STATE_ATTRIBUTES:
        cell.state[key] = value


# liberty boolean functions, as nested tuples
@functools.lru_cache(maxsize=None)
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", *terms)

    def conjunction():
        factors = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(exclusive())
        return factors[0] if len(factors) == 1 else ("and", *factors)

    def exclusive():
        operands = [negation()]
        while peek() == "^":
            take()
            operands.append(negation())
        return operands[0] if len(operands) == 1 else ("xor", *operands)

    def negation():
        if peek() == "!":
            take()
            return ("not", negation())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise Failure(f"unbalanced function: {text}")
            return node
        if token in ("0", "1"):
            return ("const", token)
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise Failure(f"cannot read function: {text}")
        return ("var", token)

    tree = disjunction()
    if position != len(tokens):
        raise Failure(f"cannot read function: {text}")
    return tree


def variables_of(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables_of(node) for node in tree[1:]))


def substitute(tree, signal):
    if tree[0] == "var":
        return signal(tree[1])
    if tree[0] == "const":
        return tree
    return (tree[0], *(substitute(node, signal) for node in tree[1:]))


class Blif:
    def __init__(self):
        self.lines = []
        self.temporaries = 0

    def fresh(self):
        self.temporaries += 1
        return f"$t{self.temporaries}"

    def literal(self, node):
        if node[0] == "var":
            return node[1], "1"
        if node[0] == "not" and node[1][0] == "var":
            return node[1][1], "0"
        if node[0] == "const":
            return ("$one" if node[1] == "1" else "$zero"), "1"
        name = self.fresh()
        self.emit(node, name)
        return name, "1"

    def literals(self, nodes):
        found = {}
        for node in nodes:
            name, polarity = self.literal(node)
            if found.get(name, polarity) != polarity:
                return None
            found[name] = polarity
        return found

    def emit(self, tree, target):
        operator = tree[0]
        if operator in ("var", "const") or (operator == "not" and tree[1][0] == "var"):
            name, polarity = self.literal(tree)
            self.lines.append(f".names {name} {target}\n{polarity} 1")
        elif operator == "not":
            name, _ = self.literal(tree[1])
            self.lines.append(f".names {name} {target}\n0 1")
        elif operator == "and":
            found = self.literals(tree[1:])
            if found is None:
                self.lines.append(f".names {target}")
            else:
                self.lines.append(f".names {' '.join(found)} {target}\n{''.join(found.values())} 1")
        elif operator == "or":
            found = self.literals(tree[1:])
            if found is None:
                self.lines.append(f".names {target}\n1")
            else:
                rows = []
                for index, polarity in enumerate(found.values()):
                    rows.append("-" * index + polarity + "-" * (len(found) - index - 1) + " 1")
                self.lines.append(f".names {' '.join(found)} {target}\n" + "\n".join(rows))
        elif operator == "xor":
            first = tree[1]
            for index, node in enumerate(tree[2:]):
                output = target if index == len(tree) - 3 else self.fresh()
                (left, left_polarity), (right, right_polarity) = self.literal(first), self.literal(node)
                odd = left_polarity != right_polarity
                if left == right:
                    self.lines.append(f".names {output}" + ("\n1" if odd else ""))
                else:
                    rows = "11 1\n00 1" if odd else "10 1\n01 1"
                    self.lines.append(f".names {left} {right} {output}\n{rows}")
                first = ("var", output)
        else:
            raise Failure(f"cannot write operator {operator}")


NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*$")


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        tokens = [token for token in NETLIST_TOKEN.findall(Path(path).read_text())
                  if not token.startswith(("//", "/*"))]
        self.tokens = tokens
        self.position = 0
        self.parse(top)
        del self.tokens

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise Failure(f"{self.path}: ends inside module")
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            raise Failure(f"{self.path}: expected '{expected}' near token {self.position}, found '{token}'")
        return token

    def peek(self):
        if self.position >= len(self.tokens):
            raise Failure(f"{self.path}: ends inside module")
        return self.tokens[self.position]

    @staticmethod
    def name(token):
        if token.startswith("\\"):
            bare = token[1:]
            return bare if SIMPLE_NAME.match(bare) else token
        return token

    def parse(self, top):
        while self.take() != "module":
            pass
        module = self.name(self.take())
        if module != top:
            raise Failure(f"{self.path}: first module is {module}, not {top}")
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                self.ports.append(self.name(token))
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(target) != len(source):
                    raise Failure(f"{self.path}: assign of {len(source)} bits to {len(target)}")
                self.assigns.extend(zip(target, source))
            else:
                self.instance(token)

    def declaration(self, kind):
        bits = None
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            self.take(":")
            last = int(self.take())
            self.take("]")
            bits = (first, last)
        while True:
            name = self.name(self.take())
            if bits:
                self.ranges[name] = bits
            if kind != "wire":
                self.directions[name] = kind
            if self.take() == ";":
                return

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        first, last = self.ranges[name]
        step = -1 if first >= last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        constant = re.match(r"(\d+)'([bBdDhHoO])([0-9a-fA-FxXzZ_]+)$", token)
        if constant:
            width, base, digits = constant.groups()
            digits = digits.replace("_", "")
            if re.search(r"[xXzZ]", digits):
                raise Failure(f"{self.path}: unknown constant {token}")
            value = int(digits, {"b": 2, "d": 10, "h": 16, "o": 8}[base.lower()])
            return [str((value >> bit) & 1) for bit in reversed(range(int(width)))]
        name = self.name(token)
        if self.peek() == "[":
            self.take()
            index = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if index >= low else 1
                return [f"{name}[{bit}]" for bit in range(index, low + step, step)]
            self.take("]")
            return [f"{name}[{index}]"]
        return self.bits_of(name)

    def instance(self, master):
        name = self.name(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            token = self.take()
            if token == ",":
                continue
            if token != ".":
                raise Failure(f"{self.path}: {name} is connected by position, not by pin name")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
        self.take(")")
        self.take(";")
        self.instances.append((master, name, pins))


# one netlist as logic between cut points: ports, register and latch states, and macro pins
class Model:
    def __init__(self, netlist, cells, removed, held=None, dropped=()):
        self.netlist = netlist
        self.inputs = []
        self.outputs = {}
        self.logic = []
        self.drivers = {}
        self.registers = {}
        self.macros = {}
        self.counts = {}
        self.instance_pins = {}
        self.nets = {}
        self.readers = {}

        for port in netlist.ports:
            direction = netlist.directions.get(port)
            if direction not in ("input", "output"):
                raise Failure(f"{netlist.path}: port {port} is {direction or 'undeclared'}")
            for bit in netlist.bits_of(port):
                if direction == "input":
                    self.drive(bit, ("port", bit))
                    if held and port in held:
                        self.logic.append((bit, ("const", held[port])))
                    else:
                        self.inputs.append(bit)
                        self.logic.append((bit, ("var", bit)))

        for target, source in netlist.assigns:
            self.drive(target, ("assign", source))
            self.logic.append((target, self.signal(source)))

        for master, name, pins in netlist.instances:
            if any(fnmatch.fnmatchcase(master, pattern) for pattern in removed):
                self.counts["removed"] = self.counts.get("removed", 0) + 1
                continue
            cell = cells.get(master)
            if cell is None:
                raise Failure(f"{netlist.path}: no library cell {master} for {name}")
            self.add_instance(cell, name, self.pin_bits(cell, name, pins))

        for port in netlist.ports:
            if netlist.directions[port] == "output" and port not in dropped:
                for bit in netlist.bits_of(port):
                    self.outputs[bit] = self.signal(bit)

    def pin_bits(self, cell, name, pins):
        bits = {}
        for pin, nets in pins.items():
            if pin not in cell.pins:
                raise Failure(f"{self.netlist.path}: {cell.name} has no pin {pin} ({name})")
            if pin in cell.widths:
                indices = bus_indices(cell.widths[pin])
                if nets and len(nets) != len(indices):
                    raise Failure(f"{self.netlist.path}: {name}.{pin} has {len(nets)} bits, not {len(indices)}")
                for index, net in zip(indices, nets):
                    bits[f"{pin}[{index}]"] = net
            elif len(nets) == 1:
                bits[pin] = nets[0]
            elif nets:
                raise Failure(f"{self.netlist.path}: {name}.{pin} has {len(nets)} bits")
        return bits

    def drive(self, net, source):
        if net in ("0", "1"):
            raise Failure(f"{self.netlist.path}: a constant is driven by {source}")
        if net in self.drivers:
            raise Failure(f"{self.netlist.path}: net {net} has two drivers")
        self.drivers[net] = source

    def signal(self, net):
        if net in ("0", "1"):
            return ("const", net)
        if net not in self.nets:
            self.nets[net] = f"$n{len(self.nets)}"
        return ("var", self.nets[net])

    @staticmethod
    def direction(cell, pin):
        return cell.pins[pin.split("[")[0]].get("direction")

    def add_instance(self, cell, name, bits):
        kind = cell.kind()
        self.counts[kind] = self.counts.get(kind, 0) + 1
        self.instance_pins[name] = (cell, bits)

        def pin_signal(pin):
            if pin not in bits:
                raise Failure(f"{self.netlist.path}: input {pin} of {name} ({cell.name}) is not connected")
            return self.signal(bits[pin])

        def function(text, signal=pin_signal):
            return substitute(parse_function(text), signal)

        outputs = [pin for pin in bits if self.direction(cell, pin) == "output"]
        for pin in outputs:
            self.drive(bits[pin], (name, pin))
        for pin in bits:
            if self.direction(cell, pin) == "input":
                self.readers.setdefault(bits[pin], []).append((name, pin))

        if kind == "logic":
            for pin in outputs:
                self.logic.append((bits[pin], function(cell.pins[pin]["function"])))
        elif kind == "gate":
            roles = gate_roles(cell)
            if not cell.gating["type"].startswith("latch_posedge") or set(roles) != {"enable", "test", "clock", "out"}:
                raise Failure(f"{cell.name}: clock gate of type {cell.gating['type']} is not modelled")
            # The gate's latch holds the enable while the clock is high, so at each rising edge the gated clock
            # follows the clock and the enable of that edge. Both netlists are compared with this model.
            if roles["out"] in bits:
                enable = ("or", pin_signal(roles["enable"]), pin_signal(roles["test"]))
                self.logic.append((bits[roles["out"]], ("and", pin_signal(roles["clock"]), enable)))
        elif kind in ("ff", "latch"):
            variables = cell.state["variables"]
            state = name + "/" + variables[0]
            self.inputs.append(state)
            self.registers[name] = (cell.name, kind, variables[0])

            def state_signal(variable):
                if variable == variables[0]:
                    return ("var", state)
                if len(variables) > 1 and variable == variables[1]:
                    return ("not", ("var", state))
                return pin_signal(variable)

            for pin in outputs:
                self.logic.append((bits[pin], function(cell.pins[pin]["function"], state_signal)))
            points = {"ff": ("next_state", "clocked_on", "clear", "preset"),
                      "latch": ("data_in", "enable", "clear", "preset")}[kind]
            for point in points:
                if point in cell.state:
                    self.outputs[f"{name}/{point}"] = function(cell.state[point])
        else:
            self.macros[name] = cell.name
            for pin, data in cell.pins.items():
                names = [pin]
                if pin in cell.widths:
                    names = [f"{pin}[{index}]" for index in bus_indices(cell.widths[pin])]
                for bit in names:
                    point = f"{name}/{bit}"
                    if data.get("direction") == "output":
                        self.inputs.append(point)
                        if bit in bits:
                            self.logic.append((bits[bit], ("var", point)))
                    elif data.get("direction") == "input":
                        self.outputs[point] = pin_signal(bit)

    def readers_of(self, name):
        # the input pins on the nets that an instance drives, through buffers and inverters, and 'port' for a net that is
        # an output port; the placer may buffer a lockup latch's output on its way to the next flop's scan input
        found = []
        pending = [name]
        seen = set()
        while pending:
            instance = pending.pop()
            if instance in seen:
                continue
            seen.add(instance)
            cell, bits = self.instance_pins[instance]
            for pin in bits:
                if self.direction(cell, pin) != "output":
                    continue
                if bits[pin] in self.outputs:
                    found.append("port")
                for reader, reader_pin in self.readers.get(bits[pin], []):
                    reader_cell, reader_bits = self.instance_pins[reader]
                    reader_outputs = [other for other in reader_bits if self.direction(reader_cell, other) == "output"]
                    if reader_cell.kind() == "logic" and len(reader_bits) == 2 and len(reader_outputs) == 1 \
                            and parse_function(reader_cell.pins[reader_outputs[0]]["function"]) in (
                                ("var", reader_pin), ("not", ("var", reader_pin))):
                        pending.append(reader)
                    else:
                        found.append(reader_pin)
        return found

    def check_drivers(self):
        floating = sorted(net for net in self.nets if net not in self.drivers)
        if floating:
            shown = ", ".join(floating[:10])
            raise Failure(f"{self.netlist.path}: {len(floating)} nets have no driver ({shown})")

    # A clock gate is compared as an AND of clock and enable, so every clock pin must also be reached from a port
    # through buffers, inverters and library clock gates alone, which a gate rebuilt from plain logic would fail.
    def clock_roots(self):
        roots = {}
        gates = set()

        def trace(net, seen):
            if net in roots:
                return roots[net]
            source = self.drivers.get(net)
            if source is None:
                raise Failure(f"{self.netlist.path}: clock net {net} has no driver")
            if source[0] == "port":
                root = source[1]
            elif source[0] == "assign":
                root = trace(source[1], seen)
            else:
                instance, pin = source
                if instance in seen:
                    raise Failure(f"{self.netlist.path}: clock loop through {instance}")
                cell, bits = self.instance_pins[instance]
                kind = cell.kind()
                if kind == "gate":
                    gates.add(instance)
                    root = trace(bits[gate_roles(cell)["clock"]], seen | {instance})
                elif kind == "logic" and parse_function(cell.pins[pin]["function"])[0] == "const":
                    # a tie cell: the register never clocks, as the spare flops' clock pins are tied low
                    root = "constant " + cell.pins[pin]["function"].strip()
                elif kind == "logic":
                    inputs = [name for name in bits if self.direction(cell, name) == "input"]
                    function = parse_function(cell.pins[pin]["function"])
                    if len(inputs) != 1 or function not in (("var", inputs[0]), ("not", ("var", inputs[0]))):
                        raise Failure(f"{self.netlist.path}: clock net {net} is driven by {cell.name} {instance}, "
                                      "which is neither a buffer, an inverter nor a clock gate")
                    root = trace(bits[inputs[0]], seen | {instance})
                else:
                    raise Failure(f"{self.netlist.path}: clock net {net} is driven by {cell.name} {instance}")
            roots[net] = root
            return root

        found = set()
        for name, (cell, bits) in self.instance_pins.items():
            kind = cell.kind()
            pins = set()
            if kind == "ff":
                pins = variables_of(parse_function(cell.state["clocked_on"]))
            elif kind == "latch":
                pins = variables_of(parse_function(cell.state["enable"]))
            elif kind == "macro":
                pins = {pin for pin, data in cell.pins.items() if data.get("clock") == "true"}
            for pin in pins:
                if pin in bits:
                    found.add(trace(bits[pin], {name}))
        return found, gates

    def write(self, path, top):
        public = self.inputs + list(self.outputs)
        bad = [name for name in public if name.startswith("$") or "#" in name or re.search(r"\s", name)]
        if bad:
            raise Failure(f"{self.netlist.path}: name {bad[0]} cannot be written as BLIF")
        blif = Blif()
        blif.lines.append(f".model {top}")
        blif.lines.append(".inputs " + " ".join(self.inputs))
        blif.lines.append(".outputs " + " ".join(self.outputs))
        blif.lines.append(".names $zero")
        blif.lines.append(".names $one\n1")
        for net, tree in self.logic:
            if net in self.nets:
                blif.emit(tree, self.nets[net])
        for name, tree in self.outputs.items():
            blif.emit(tree, name)
        blif.lines.append(".end\n")
        Path(path).write_text("\n".join(blif.lines))


def bus_indices(bounds):
    first, last = bounds
    step = -1 if first >= last else 1
    return list(range(first, last + step, step))


def gate_roles(cell):
    roles = {}
    for pin, data in cell.pins.items():
        for role in ("enable", "test", "clock", "out"):
            if data.get(f"clock_gate_{role}_pin") == "true":
                roles[role] = pin
    return roles


def compare_sets(title, reference, revised, limit=10):
    missing = sorted(set(reference) - set(revised))
    added = sorted(set(revised) - set(reference))
    if missing or added:
        lines = [f"{title} differ: {len(missing)} only in the reference, {len(added)} only in the revised netlist"]
        lines += [f"  only in the reference: {item}" for item in missing[:limit]]
        lines += [f"  only in the revised netlist: {item}" for item in added[:limit]]
        raise Failure("\n".join(lines))


def run(command, log, timeout):
    started = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise Failure(f"{command[0]} exited with {result.returncode}, see {log}")
    return time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--reference", required=True, help="netlist taken as proved")
    parser.add_argument("--revised", required=True, help="netlist to prove against the reference")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--remove-cells", nargs="*", default=[], metavar="PATTERN",
                        help="physical cells to drop from both, such as TAPCELL*")
    parser.add_argument("--budget", type=int, default=600, help="seconds for the proof")
    parser.add_argument("--hold", nargs="*", default=[], metavar="PORT=VALUE",
                        help="input ports held at 0 or 1 on both sides, such as scan_en=0 for functional mode")
    parser.add_argument("--remove-port", nargs="*", default=[], metavar="PORT",
                        help="output ports left out of the comparison on both sides, such as scan_out")
    parser.add_argument("--scan-only", nargs="*", default=[], metavar="PATTERN",
                        help="registers or latches that only scan reads, such as lockup latches: their inputs are "
                             "not compared, and the proof fails if anything but a scan input reads them")
    arguments = parser.parse_args()
    held = {}
    for item in arguments.hold:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            print(f"equivalence: FAIL, --hold {item} is not PORT=0 or PORT=1")
            return 1
        held[port] = value

    if shutil.which("yosys-abc") is None:
        print("equivalence: FAIL, yosys-abc is not installed")
        return 1

    arguments.work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        cells = read_liberty(arguments.liberty)
        models = {}
        for side, path in (("reference", arguments.reference), ("revised", arguments.revised)):
            netlist = Netlist(path, arguments.top)
            unknown = [port for port in list(held) + arguments.remove_port if port not in netlist.directions]
            if unknown:
                raise Failure(f"{path}: no port {unknown[0]} to hold or remove")
            model = Model(netlist, cells, arguments.remove_cells, held, arguments.remove_port)
            model.check_drivers()
            roots, gates = model.clock_roots()
            models[side] = model
            counts = ", ".join(f"{count} {kind}" for kind, count in sorted(model.counts.items()))
            print(f"{side}: {path}: {counts}; clock roots {' '.join(sorted(roots))}, {len(gates)} clock gates on clock paths")

        reference, revised = models["reference"], models["revised"]
        for side, model in models.items():
            for pattern in arguments.scan_only:
                matched = [name for name in model.registers if fnmatch.fnmatchcase(name, pattern)]
                if not matched:
                    raise Failure(f"{side}: --scan-only {pattern} matches no register or latch")
                for name in matched:
                    readers = model.readers_of(name)
                    if any(pin != "SI" for pin in readers):
                        raise Failure(f"{side}: {name} is read by pins other than scan inputs: {sorted(set(readers))}")
                    for point in [key for key in model.outputs if key.startswith(name + "/")]:
                        del model.outputs[point]
        compare_sets("registers", reference.registers, revised.registers)
        kinds = [name for name in reference.registers
                 if reference.registers[name][1:] != revised.registers[name][1:]]
        if kinds:
            raise Failure(f"{len(kinds)} registers change their kind of state, such as {kinds[0]}")
        compare_sets("macros", reference.macros, revised.macros)
        changed = [name for name in reference.macros if reference.macros[name] != revised.macros[name]]
        if changed:
            raise Failure(f"{len(changed)} macros change their cell, such as {changed[0]}")
        compare_sets("inputs", reference.inputs, revised.inputs)
        compare_sets("compared points", reference.outputs, revised.outputs)
        print(f"compared: {len(reference.outputs)} points, {len(reference.registers)} registers and latches, "
              f"{len(reference.macros)} macros, {len(reference.inputs)} inputs and cut points")

        for side, model in models.items():
            model.write(arguments.work / f"{side}.blif", arguments.top)
        print(f"models written in {time.time() - started:.0f} s")

        # a conflict limit per output leaves a hard output undecided, which fails below
        command = f"cec -T {arguments.budget} -C 100000 {arguments.work / 'reference.blif'} " \
                  f"{arguments.work / 'revised.blif'}"
        log = arguments.work / "abc.log"
        seconds = run(["yosys-abc", "-c", command], log, arguments.budget + 60)
        text = log.read_text(errors="replace")
        for line in text.splitlines():
            if re.search(r"equivalent|UNDECIDED|^Output |failed", line, re.I):
                print("abc: " + line.strip()[:300])
        if "Networks are equivalent" not in text or re.search(r"NOT EQUIVALENT|UNDECIDED|not equivalent", text):
            raise Failure(f"the proof did not pass, see {log}")
    except (Failure, OSError) as failure:
        print(f"equivalence: FAIL after {time.time() - started:.0f} s")
        print(failure)
        return 1
    print(f"equivalence: PASS in {time.time() - started:.0f} s (proof {seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
