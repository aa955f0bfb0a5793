#!/usr/bin/env python3
"""Write a copy of a layout DEF with one input of a used spare put back on a tie net, for the spare rules to reject."""

import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "L_LO"}
TIE_NET = re.compile(r"^spare_g\d+_low_\d+$")


def main():
    source, used, target = sys.argv[1], sys.argv[2], sys.argv[3]
    wanted = sys.argv[4] if len(sys.argv) > 4 else None

    # Take the first input of a logic spare that the list puts on a net of the design
    if wanted is None:
        with open(used) as handle:
            for line in handle:
                words = line.split()
                if len(words) != 3 or line.startswith("#") or re.search(r"_(flop|tie)_\d+$", words[0]):
                    continue
                if words[1] not in OUTPUT_PINS and words[2] != "-" and not TIE_NET.match(words[2]):
                    wanted = f"{words[0]}/{words[1]}"
                    break
    if wanted is None:
        print(f"retie_used_spare: no input of a used logic spare on a net of the design in {used}")
        return 1
    cell, pin = wanted.split("/")
    group = re.match(r"^spare_(g\d+)_", cell).group(1)

    with open(source) as handle:
        text = handle.read()
    nets = re.search(r"^NETS\s+\d+\s*;.*?^END NETS", text, re.S | re.M)
    if not nets:
        print(f"retie_used_spare: no NETS section in {source}")
        return 1

    # Find the pin and the group's tie net with the fewest loads
    term = re.compile(rf"\(\s+{re.escape(cell)}\s+{re.escape(pin)}\s+\)\s*")
    found = list(term.finditer(text, nets.start(), nets.end()))
    if len(found) != 1:
        print(f"retie_used_spare: {cell}/{pin} is on {len(found)} nets in {source}, expected one")
        return 1
    ties = []
    for match in re.finditer(rf"^\s*-\s+(spare_{group}_low_\d+)\s(.*?);", text[nets.start():nets.end()], re.S | re.M):
        ties.append((match.group(2).split("+")[0].count("("), match.group(1)))
    if not ties:
        print(f"retie_used_spare: no tie net of group {group} in {source}")
        return 1
    tie = min(ties)[1]

    # Take the pin off its net and put it on the tie net
    text = text[:found[0].start()] + text[found[0].end():]
    header = re.compile(rf"^(\s*-\s+{re.escape(tie)})(\s)", re.M)
    text, count = header.subn(rf"\1 ( {cell} {pin} )\2", text, count=1)
    if count != 1:
        print(f"retie_used_spare: cannot find {tie} in {source}")
        return 1
    with open(target, "w") as handle:
        handle.write(text)
    print(f"retie_used_spare: {cell}/{pin} put back on {tie} in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
