#!/usr/bin/env python3
"""Chain lengths from the stitching report."""

import argparse
import re
import sys
from pathlib import Path

KINDS = ("in", "flop", "lockup", "out")


def fail(message):
    print(f"scan_chains: FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    line_pattern = re.compile(r"^(\d+)\s+(\d+)\s+(\w+)\s+(\S+)\s+(\S+)$")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = line_pattern.match(line)
        if not match or match.group(3) not in KINDS:
            fail(f"{path}:{number}: cannot read '{line}'")
        chain, position, kind, clock, name = match.groups()
        chains.setdefault(int(chain), []).append((int(position), kind, clock, name, number))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", type=Path)
    parser.add_argument("lengths", type=Path)
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--netlist", type=Path)
    args = parser.parse_args()

    if not args.chains.is_file():
        fail(f"no chain report {args.chains}")
    chains = read_chains(args.chains)
    if sorted(chains) != list(range(args.count)):
        fail(f"chains {sorted(chains)} in {args.chains}, expected 0 to {args.count - 1}")

    # Check each chain runs from its input port to its output port without gaps
    lengths = {}
    names = []
    for chain, items in sorted(chains.items()):
        items.sort()
        positions = [item[0] for item in items]
        if positions != list(range(len(items))):
            fail(f"chain {chain}: positions are not 0 to {len(items) - 1}")
        kinds = [item[1] for item in items]
        if kinds[0] != "in" or kinds[-1] != "out" or "in" in kinds[1:] or "out" in kinds[:-1]:
            fail(f"chain {chain}: does not start at a scan input and end at a scan output")
        if items[0][3] != f"scan_in[{chain}]" or items[-1][3] != f"scan_out[{chain}]":
            fail(f"chain {chain}: runs from {items[0][3]} to {items[-1][3]}")
        flops = kinds.count("flop")
        lockups = kinds.count("lockup")
        clocks = sorted({item[2] for item in items if item[1] == "flop"})
        if flops == 0:
            fail(f"chain {chain}: no flops")
        lengths[chain] = flops
        names.extend(item[3] for item in items[1:-1])
        print(f"scan_chains: chain {chain}: {flops} flops, {lockups} lockup latches, clocks {' '.join(clocks)}")

    # Check the netlist holds every cell of the report
    if args.netlist:
        if not args.netlist.is_file():
            fail(f"no netlist {args.netlist}")
        instances = set(re.findall(r"^\s*sg13g2_\w+\s+(\\\S+|\S+)\s*\(", args.netlist.read_text(), re.M))
        instances = {name.lstrip("\\") for name in instances}
        missing = [name for name in names if name.replace("\\", "") not in instances]
        if missing:
            fail(f"{len(missing)} cells of the report are not in {args.netlist}, such as {missing[0]}")
        print(f"scan_chains: all {len(names)} chain cells found in {args.netlist}")

    spread = max(lengths.values()) - min(lengths.values())
    print(f"scan_chains: {sum(lengths.values())} flops on {len(lengths)} chains, lengths "
          f"{min(lengths.values())} to {max(lengths.values())} (spread {spread})")
    args.lengths.parent.mkdir(parents=True, exist_ok=True)
    args.lengths.write_text("".join(f"{chain} {length}\n" for chain, length in sorted(lengths.items())))
    print(f"scan_chains: wrote {args.lengths}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
