#!/usr/bin/env python3
import argparse
import collections
import pathlib
import sys

CHAIN_COUNT = 16


def read_chains(path):
    chains = collections.defaultdict(list)
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        chain, position, instance, cell, clock = line.split()
        chains[int(chain)].append((int(position), instance.replace("\\", ""), cell, clock))
    for members in chains.values():
        members.sort()
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain order written by the stitch step")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    if sorted(chains) != list(range(CHAIN_COUNT)):
        sys.exit(f"expected chains 0 to {CHAIN_COUNT - 1}, found {sorted(chains)}")

    # A scan flop has only the inverting output, so it adds a cycle and an
    # inversion. A lockup latch adds neither, because it passes the bit on in the
    # low phase of the same cycle.
    words = []
    for chain in range(CHAIN_COUNT):
        flops = 0
        latches = 0
        for position, instance, cell, clock in chains[chain]:
            if cell.startswith("SDF"):
                flops += 1
            elif cell.startswith(("DLL", "DHL")):
                latches += 1
            else:
                sys.exit(f"chain {chain} position {position}: {instance} is a {cell}, neither scan flop nor latch")
        words.append(f"{flops:08x} {flops % 2:x} {latches:x}")
        print(f"chain {chain:2d}: {len(chains[chain])} positions, {flops} flops, {latches} lockup latches")

    pathlib.Path(args.output).write_text("\n".join(words) + "\n")


if __name__ == "__main__":
    main()
