#!/usr/bin/env python3
import argparse
import re
import sys


def remove_port(text, top, port):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"module {top} not found")

    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{top} has no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

    # the port becomes an inner wire, so the cells that drove it stay connected
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Take an output port off the top module of a netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("input")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.input) as source:
        text = source.read()
    for port in arguments.port:
        text = remove_port(text, arguments.top, port)
    with open(arguments.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
