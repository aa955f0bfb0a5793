#!/usr/bin/env python3
"""Write a copy of a placed DEF with one macro flipped, for the floorplan check to reject."""

import re
import sys

FLIPS = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}


def main():
    source, target = sys.argv[1], sys.argv[2]
    wrapper = sys.argv[3] if len(sys.argv) > 3 else "u_est1"
    with open(source) as handle:
        text = handle.read()
    pattern = re.compile(rf"^(\s*-\s+{wrapper}[./\\]\S*\s+RM_IHPSG13\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\w+)", re.M)
    match = pattern.search(text)
    if not match:
        print(f"flip_macro: no macro under {wrapper} in {source}")
        return 1
    flipped = FLIPS[match.group(2)]
    text = text[:match.start(2)] + flipped + text[match.end(2):]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"flip_macro: {wrapper} turned from {match.group(2)} to {flipped} in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
