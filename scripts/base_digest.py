"""Digest of the cells of a routed DEF, fill included, which fix its base layers"""

import argparse
import hashlib
import re
import sys


def fail(message):
    print(f"base_digest: FAIL: {message}")
    sys.exit(1)


def placements(path):
    """Sorted lines of name, master, place and orientation of every component"""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        fail(f"no COMPONENTS section in {path}")
    declared = int(text[start:].split()[1])
    lines = []
    for statement in text[start:end].split(";")[1:]:
        statement = " ".join(statement.split())
        if not statement.startswith("- "):
            continue
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            fail(f"cannot parse the component '{statement[:80]}' in {path}")
        lines.append(" ".join(match.groups()))
    if len(lines) != declared:
        fail(f"{path} declares {declared} components and holds {len(lines)} placed ones")
    return sorted(lines)


def digest(path):
    lines = placements(path)
    fill = sum(1 for line in lines if " sg13g2_fill_" in line)
    value = hashlib.sha256("\n".join(lines).encode()).hexdigest()
    return value, len(lines), fill


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--write", help="write the digest to this file")
    parser.add_argument("--expect", help="compare with the digest in this file")
    args = parser.parse_args()

    value, count, fill = digest(args.def_path)
    line = f"{value} {count} components {fill} fill"
    print(f"base_digest: {args.def_path}: {line}")
    if args.write:
        with open(args.write, "w") as out:
            out.write(f"# Cells of the released layout with their places, fill included; written by make eco2-digest-commit\n{line}\n")
    if args.expect:
        try:
            expected = [entry for entry in open(args.expect).read().splitlines() if entry and not entry.startswith("#")]
        except OSError as error:
            fail(f"cannot read {args.expect}: {error}")
        if len(expected) != 1:
            fail(f"{args.expect} holds {len(expected)} digest lines, not one")
        if expected[0] != line:
            fail(f"the layout differs from the released one ({expected[0]})")
        print(f"base_digest: PASS: the cells and fill are those of the released layout")


if __name__ == "__main__":
    main()
