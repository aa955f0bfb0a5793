#!/usr/bin/env python3
"""Write a copy of the stitched netlist in which one chain bypasses a flop, for the shift check to reject."""

import re
import sys


def instance_span(text, name):
    escaped = re.escape(name)
    match = re.search(rf"^\s*sg13g2_\w+\s+\\?{escaped}\s*\(.*?\);", text, re.M | re.S)
    if not match:
        raise SystemExit(f"skip_flop: no instance {name}")
    return match


def main():
    if len(sys.argv) not in (4, 5):
        print("usage: skip_flop.py NETLIST CHAINS TARGET [CHAIN]")
        return 2
    netlist, chains, target = sys.argv[1:4]
    chain = sys.argv[4] if len(sys.argv) == 5 else "3"

    # Pick two neighbouring flops in the middle of the chain
    flops = []
    with open(chains) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[0] == chain and fields[2] == "flop":
                flops.append(fields[4].replace("\\", ""))
    if len(flops) < 3:
        print(f"skip_flop: chain {chain} has too few flops in {chains}")
        return 1
    middle = len(flops) // 2
    skipped, next_flop = flops[middle], flops[middle + 1]

    # Feed the next flop from the input of the skipped one
    with open(netlist) as handle:
        text = handle.read()
    skipped_cell = instance_span(text, skipped).group(0)
    scan_input = re.search(r"\.SCD\(([^()]*)\)", skipped_cell).group(1)
    found = instance_span(text, next_flop)
    next_cell = re.sub(r"\.SCD\([^()]*\)", lambda match: f".SCD({scan_input})", found.group(0))
    text = text[:found.start()] + next_cell + text[found.end():]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"skip_flop: chain {chain} now bypasses {skipped}, one flop short of its report, in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
