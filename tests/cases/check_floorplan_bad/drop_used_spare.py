#!/usr/bin/env python3
"""Write a copy of a used-spare list without one of the spares, for the spare rules to reject."""

import re
import sys

# Output pins of the spare masters
OUTPUT_PINS = {"X", "Y", "Q", "L_LO"}
TIE_NET = re.compile(r"^spare_g\d+_low_\d+$")


def main():
    source, target = sys.argv[1], sys.argv[2]
    wanted = sys.argv[3] if len(sys.argv) > 3 else None
    with open(source) as handle:
        lines = handle.read().splitlines()

    # Gather the pins of each listed spare in file order
    spares = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and not line.startswith("#"):
            spares.setdefault(words[0], {})[words[1]] = words[2]

    # Take the first logic spare that drives a net and has an input off its ties
    # A flop or a tie cell would also fail other rules, which would blur the expected lines.
    if wanted is None:
        for name, pins in spares.items():
            if re.search(r"_(flop|tie)_\d+$", name):
                continue
            driven = any(pin in OUTPUT_PINS and net != "-" for pin, net in pins.items())
            untied = any(pin not in OUTPUT_PINS and net != "-" and not TIE_NET.match(net) for pin, net in pins.items())
            if driven and untied:
                wanted = name
                break
    if wanted not in spares:
        print(f"drop_used_spare: no used logic spare with a load and a connected input in {source}")
        return 1

    # Leave out its lines
    kept = [line for line in lines if line.startswith("#") or not line.split() or line.split()[0] != wanted]
    with open(target, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    print(f"drop_used_spare: {wanted} and its {len(spares[wanted])} pins left out of {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
