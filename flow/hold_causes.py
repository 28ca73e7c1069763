#!/usr/bin/env python3
"""Sorts the hold buffers of a DEF by the pins that they finally drive: a chain of hold buffers counts with the first pin
past it that is no hold buffer's. Prints the counts by kind of pin and by the class of the register or SRAM driven."""

import argparse
import collections
import re
import sys

HOLD = re.compile(r"^(hold|eco_hold)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    text = open(args.def_file).read()
    try:
        nets = text[text.index("\nNETS "):text.index("END NETS")]
    except ValueError:
        sys.exit(f"{args.def_file}: no NETS section")
    driven = {}
    for item in nets.split(";"):
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])]
        for inst, pin in pins:
            if HOLD.match(inst) and pin == "Y":
                driven[inst] = [(i, p) for i, p in pins if (i, p) != (inst, pin)]
    if not driven:
        sys.exit(f"{args.def_file}: no hold buffers found")

    def ends(inst, seen):
        found = []
        for load, pin in driven.get(inst, []):
            if load in driven and load not in seen:
                found += ends(load, seen | {load})
            elif load not in driven:
                found.append((load, pin))
        return found

    kinds = collections.Counter()
    classes = collections.Counter()
    for inst in driven:
        targets = ends(inst, {inst})
        load, pin = targets[0] if targets else ("none", "none")
        kind = ("scan input (SI)" if pin == "SI" else "data input (D)" if pin == "D" else
                "output port" if load == "PIN" else "SRAM pin" if "u_sram" in load else f"other ({pin})")
        kinds[kind] += 1
        classes[re.sub(r"\[\d+\]", "[]", load) + "/" + re.sub(r"\[\d+\]", "[]", pin)] += 1
    print(f"{len(driven)} hold buffers")
    for kind, count in kinds.most_common():
        print(f"  {count:6d}  {kind}")
    for name, count in classes.most_common(8):
        print(f"  {count:6d}  {name}")


if __name__ == "__main__":
    main()
