#!/usr/bin/env python3
"""Write a copy of a layout DEF with one spare input off its tie net, for the spare rules to reject."""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    cell, pin = (sys.argv[3] if len(sys.argv) > 3 else "spare_g07_xor_0/A").split("/")
    with open(source) as handle:
        text = handle.read()

    # Find the tie net in the NETS section
    nets = re.search(r"^NETS\s+\d+\s*;.*?^END NETS", text, re.S | re.M)
    if not nets:
        print(f"untie_spare: no NETS section in {source}")
        return 1
    term = re.compile(rf"\(\s+{re.escape(cell)}\s+{re.escape(pin)}\s+\)\s*")
    found = list(term.finditer(text, nets.start(), nets.end()))
    if len(found) != 1:
        print(f"untie_spare: {cell}/{pin} is on {len(found)} nets in {source}, expected one")
        return 1
    match = found[0]
    net = re.findall(r"^\s*-\s+(\S+)", text[nets.start():match.start()], re.M)[-1]

    # Take the pin off the net
    text = text[:match.start()] + text[match.end():]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"untie_spare: {cell}/{pin} taken off {net} in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
