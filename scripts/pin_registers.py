#!/usr/bin/env python3
"""Checks that every ring and strobe output port of a gate-level netlist is driven by a register at its pin.

The requirement "Ring and strobe ports are registered at the pin" holds when the driver of each output port named
``ring_*`` or ``strobe_*``, followed back through buffers and inverters only, is the output of a flop. The inverter is
there because the kit's flops give only an inverted output; the buffers set the pin's drive. Any other cell on the way
(a gate with a second input, a clock gate, a latch, a tie cell) or a net whose driver is not found fails the port.

A netlist statement that the parser does not recognise fails the check, as does a module without such ports.
"""

import argparse
import re
import sys
from pathlib import Path

PREFIXES = ("ring_", "strobe_")
# the kit's cells by name: flops (plain and scan), and the single-input cells that only buffer or invert
FLOP = re.compile(r"^(ASYNC_)?S?DFF[HL]|^SDF[HL]")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MAX_DEPTH = 16

STATEMENT = re.compile(r"\s*(.*?);", re.S)
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\b(.*)$", re.S)
ASSIGN = re.compile(r"^assign\s+(\S+)\s*=\s*(\S+)$", re.S)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def parse(path, module):
    text = strip_comments(Path(path).read_text())
    match = re.search(r"\bmodule\s+%s\b" % re.escape(module), text)
    if not match:
        raise SystemExit(f"pin registers: FAIL, module {module} not found in {path}")
    end = text.find("endmodule", match.start())
    if end < 0:
        raise SystemExit(f"pin registers: FAIL, module {module} in {path} has no endmodule")
    body = text[match.start():end]
    outputs = {}
    drivers = {}
    cells = {}
    for number, statement in enumerate(STATEMENT.findall(body)):
        statement = " ".join(statement.split())
        if number == 0:
            continue  # the module header
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, rest = declaration.groups()
            width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)$", rest)
            names = (width.group(3) if width else rest).split(",")
            for name in (n.strip() for n in names if n.strip()):
                if kind == "output":
                    if width:
                        high, low = int(width.group(1)), int(width.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            outputs[f"{name}[{bit}]"] = True
                    else:
                        outputs[name] = True
            continue
        assign = ASSIGN.match(statement)
        if assign:
            drivers[assign.group(1)] = ("assign", assign.group(2))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise SystemExit(f"pin registers: FAIL, statement not recognised in {path}: {statement[:120]}")
        cell, name, connections = instance.groups()
        pins = dict(CONNECTION.findall(connections))
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    return outputs, drivers, cells


def trace(port, drivers, cells):
    """Returns (passed, path) for one port."""
    net = port
    path = []
    for _ in range(MAX_DEPTH):
        if net not in drivers:
            path.append(f"no driver of {net}")
            return False, path
        source, pin = drivers[net]
        if source == "assign":
            path.append(f"assign {pin}")
            net = pin
            continue
        cell, pins = cells[source]
        path.append(f"{cell} {source}.{pin}")
        if FLOP.match(cell):
            return True, path
        if PASS_THROUGH.match(cell) and set(pins) - OUTPUT_PINS == {"A"}:
            net = pins["A"]
            continue
        return False, path
    path.append(f"more than {MAX_DEPTH} buffers")
    return False, path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--module", default="mdet")
    args = parser.parse_args()

    outputs, drivers, cells = parse(args.netlist, args.module)
    ports = sorted(port for port in outputs if port.startswith(PREFIXES))
    if not ports:
        print(f"pin registers: FAIL, {args.module} in {args.netlist} has no ring or strobe output port")
        return 1
    misses = 0
    for port in ports:
        passed, path = trace(port, drivers, cells)
        misses += not passed
        print(f"{'pass' if passed else 'FAIL'} {port}: " + " <- ".join(path))
    print(f"pin registers: {len(ports)} ports, {misses} not driven by a register at the pin ({args.netlist})")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
