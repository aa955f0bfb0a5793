"""Nets whose routing differs between two routed DEFs of the same block"""

import argparse
import re
import sys


def read_nets(path):
    """Net name -> (wiring text, clock net)"""
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"rerouted_nets: FAIL: no NETS section in {path}")
    nets = {}
    for statement in text[start:end].split(";\n")[1:]:
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = statement.split()[1]
        routed = statement.find("+ ROUTED")
        wiring = statement[routed:] if routed >= 0 else ""
        nets[name] = (re.sub(r"\s+", " ", wiring), "+ USE CLOCK" in statement)
    if not nets:
        sys.exit(f"rerouted_nets: FAIL: no net read from {path}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--report")
    args = parser.parse_args()

    before = read_nets(args.before)
    after = read_nets(args.after)
    print(f"rerouted_nets: {len(before)} nets before, {len(after)} after")
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    clocks = [name for name in changed if after[name][1] or before[name][1]]
    print(f"rerouted_nets: {len(added)} nets added, {len(removed)} removed, {len(changed)} routed again, "
          f"{len(clocks)} of them clock nets")
    for name in clocks:
        print(f"rerouted_nets: clock net routed again: {name}")
    if args.report:
        with open(args.report, "w") as out:
            for name in changed:
                out.write(f"{name} {'clock' if name in clocks else 'signal'}\n")


if __name__ == "__main__":
    main()
