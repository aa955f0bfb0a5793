#!/usr/bin/env python3
"""Insertion delay and skew of clk at every corner"""

import argparse
import re
import sys


def fail(message):
    print(f"clock_tree: FAIL: {message}")
    sys.exit(1)


def read_sinks(path):
    corner = None
    tied_spares = None
    sinks = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("# corner "):
            corner = line.split()[2]
            continue
        tied = re.fullmatch(r"# spare flops with a tied clock (\d+)", line)
        if tied:
            tied_spares = int(tied.group(1))
            continue
        fields = line.split()
        if len(fields) != 3 or fields[1] not in ("register", "macro"):
            fail(f"{path}:{number}: cannot parse '{line}'")
        try:
            sinks.append((float(fields[0]), fields[1], fields[2]))
        except ValueError:
            fail(f"{path}:{number}: cannot parse '{line}'")
    if corner is None:
        fail(f"{path}: no corner line")
    if tied_spares is None:
        fail(f"{path}: no count of spare flops with a tied clock")
    if not sinks:
        fail(f"{path}: no clock sinks")
    return corner, tied_spares, sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sinks", nargs="+", help="one sink list a corner")
    parser.add_argument("--insertion", type=float, default=2.7)
    parser.add_argument("--skew", type=float, default=0.6)
    parser.add_argument("--corners", default="slow,fast")
    arguments = parser.parse_args()

    # Judge each corner
    seen = set()
    missed = 0
    for path in arguments.sinks:
        corner, tied_spares, sinks = read_sinks(path)
        seen.add(corner)
        sinks.sort()
        early, late = sinks[0], sinks[-1]
        skew = late[0] - early[0]
        macros = [sink for sink in sinks if sink[1] == "macro"]
        verdict = "pass" if late[0] <= arguments.insertion and skew <= arguments.skew else "MISS"
        missed += verdict == "MISS"
        print(f"clock_tree: {corner}: {len(sinks)} sinks ({len(macros)} SRAM clock pins), "
              f"insertion delay {late[0]:.3f} ns (limit {arguments.insertion}), skew {skew:.3f} ns "
              f"(limit {arguments.skew}): {verdict}")
        print(f"clock_tree: {corner}: earliest {early[2]} {early[0]:.3f} ns, latest {late[2]} {late[0]:.3f} ns")
        print(f"clock_tree: {corner}: {tied_spares} spare flops with a tied clock left out")

    # Require every corner
    wanted = set(arguments.corners.split(","))
    if not wanted <= seen:
        fail(f"no sink list for {', '.join(sorted(wanted - seen))}")
    if missed:
        fail(f"{missed} corner(s) over the limits")
    print("clock_tree: PASS")


if __name__ == "__main__":
    main()
