#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from chain_table import read_chains


def scan_input(text, instance):
    match = re.search(r"\s" + re.escape("\\" + instance) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"{instance} is not in the netlist")
    pin = re.search(r"\.SI\(([^()]*)\)", match.group(1))
    return match.start(1) + pin.start(1), match.start(1) + pin.end(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--positions", type=int, nargs=2, default=[100, 500])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    members = read_chains(args.chains)[args.chain]
    names = [members[position][1] for position in args.positions]
    text = pathlib.Path(args.netlist).read_text()

    # swap the scan inputs of two flops, later span first
    spans = sorted((scan_input(text, name) for name in names), reverse=True)
    nets = [text[start:end] for start, end in spans]
    for (start, end), net in zip(spans, reversed(nets)):
        text = text[:start] + net + text[end:]

    pathlib.Path(args.output).write_text(text)
    print(f"chain {args.chain}: scan inputs of positions {args.positions[0]} and {args.positions[1]} swapped")


if __name__ == "__main__":
    main()
