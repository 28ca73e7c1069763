#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.M | re.S)
MODULE_NAMES = re.compile(r"^\s*module\s+(\w+)", re.M)
PRIMITIVE = re.compile(r"^primitive\s+(\w+)\b.*?^endprimitive\b", re.M | re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL_OUTPUT = re.compile(r"^(\s*)(buf|not)\s*\(\s*(Q|QN)\s*,", re.M)
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", required=True, help="folder of the platform's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="models that take precedence over the kit's")
    parser.add_argument("--clock-to-output", default="0.05", help="ns")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    netlist = pathlib.Path(args.netlist).read_text()
    used = sorted({match.group(1) for match in INSTANCE.finditer(netlist)} - {"module", "input", "output", "wire", "inout"})

    own = set()
    for path in args.models:
        own.update(MODULE_NAMES.findall(pathlib.Path(path).read_text()))

    kit = {}
    primitives = {}
    for path in sorted(pathlib.Path(args.kit).glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            kit[match.group(1)] = match.group(0)

    # copies for each threshold flavour
    # The kit models the RVT cells only. The LVT and SLVT cells are logically
    # the same, so they are given the RVT model under their own name.
    lines = ["`timescale 1ns/10ps", ""]
    lines.extend(primitives.values())
    missing = []
    for master in used:
        if master in own:
            continue
        rvt = VT_SUFFIX.sub("_ASAP7_75t_R", master)
        if rvt in kit:
            text = kit[rvt].replace(rvt, master, 1)
            if "altos_dff" in text or "altos_latch" in text:
                # Every flop and latch output is delayed, so that a register behind a
                # clock gate, which sees the edge a few zero-delay steps later than one
                # on the bare clock, never captures the new value of its neighbour.
                text = SEQUENTIAL_OUTPUT.sub(rf"\1\2 #({args.clock_to_output}) (\3,", text)
            lines.append(text)
        elif master.startswith(PHYSICAL_ONLY):
            lines.append(f"module {master};\nendmodule")
        else:
            missing.append(master)

    if missing:
        sys.exit("no model for " + " ".join(missing))
    pathlib.Path(args.output).write_text("\n\n".join(lines) + "\n")
    print(f"cell models: {len(used)} masters, {len(own & set(used))} from our own models")


if __name__ == "__main__":
    main()
