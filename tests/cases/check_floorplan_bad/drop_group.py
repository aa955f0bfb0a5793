#!/usr/bin/env python3
"""Write a copy of a layout DEF without one spare group, for the spare rules to reject."""

import re
import sys

# Group g45 is the first that the stage added in a gap, where a row point lay 263.8 um from its nearest group, so
# without it some row points lie beyond 200 um.
GROUP = "g45"


def drop(text, section, prefix):
    """Remove the statements of a section whose name starts with the prefix, and the terms of the removed cells."""
    match = re.search(rf"^({section}\s+)(\d+)(\s*;)(.*?)(^END {section})", text, re.S | re.M)
    if not match:
        return text, 0
    kept = []
    removed = 0
    for statement in match.group(4).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if name and name.group(1).startswith(prefix):
            removed += 1
            continue
        kept.append(re.sub(rf"\(\s+{re.escape(prefix)}\S+\s+\S+\s+\)\s*", "", statement))
    count = int(match.group(2)) - removed
    body = ";".join(kept)
    text = text[:match.start()] + match.group(1) + str(count) + match.group(3) + body + match.group(5) + text[match.end():]
    return text, removed


def main():
    source, target = sys.argv[1], sys.argv[2]
    group = sys.argv[3] if len(sys.argv) > 3 else GROUP
    with open(source) as handle:
        text = handle.read()

    # Remove the cells and the tie nets of the group
    text, cells = drop(text, "COMPONENTS", f"spare_{group}_")
    text, nets = drop(text, "NETS", f"spare_{group}_")
    if not cells:
        print(f"drop_group: no cells of group {group} in {source}")
        return 1
    with open(target, "w") as handle:
        handle.write(text)
    print(f"drop_group: {cells} cells and {nets} nets of group {group} removed in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
