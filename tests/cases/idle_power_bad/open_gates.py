#!/usr/bin/env python3
"""Write a copy of a net activity file in which every clock gate passes clk, for the idle power check to reject."""

import re
import sys


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name.lstrip("\\"))


def main():
    if len(sys.argv) != 4:
        print("usage: open_gates.py NETLIST SAIF TARGET")
        return 2
    netlist, saif, target = sys.argv[1:]

    # Find the gated clock nets
    with open(netlist) as handle:
        text = handle.read()
    gated = set()
    for cell in re.finditer(r"^\s*sg13g2_s?lgcp_1\s+\S+\s*\((.*?)\);", text, re.M | re.S):
        output = re.search(r"\.GCLK\(\s*(\S+?)\s*\)", cell.group(1))
        if output:
            gated.add(saif_name(output.group(1)))
    if not gated:
        print(f"open_gates: no clock gates in {netlist}")
        return 1

    # Give each of them the activity of clk
    with open(saif) as handle:
        lines = handle.read().splitlines()
    clock = next((line.strip()[len("(clk "):] for line in lines if line.strip().startswith("(clk ")), None)
    if clock is None:
        print(f"open_gates: no net clk in {saif}")
        return 1
    changed = 0
    for index, line in enumerate(lines):
        stripped = line.strip()
        name = stripped[1:].split(" ", 1)[0] if stripped.startswith("(") else ""
        if name in gated:
            lines[index] = f"({name} {clock}"
            changed += 1
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"open_gates: {changed} of {len(gated)} gated clock nets toggle with clk in {target}")
    return 0 if changed else 1


if __name__ == "__main__":
    sys.exit(main())
