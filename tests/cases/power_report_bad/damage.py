#!/usr/bin/env python3
"""Damaged copies of a power run"""

import json
import shutil
import sys
from pathlib import Path


def first_register_line(lines):
    # Take a register row, so that no rule for physical cells can excuse the change
    for index, line in enumerate(lines[1:], start=1):
        if "$_DFF" in line.split("\t")[0]:
            return index
    sys.exit("damage: FAIL: no register row in instances.tsv")


case, source, target = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
(target / "power").mkdir(parents=True, exist_ok=True)
shutil.copyfile(source / "report.json", target / "report.json")
lines = (source / "power" / "instances.tsv").read_text().splitlines(keepends=True)

if case == "drop-line":
    index = first_register_line(lines)
    print(f"damage: {case}: removed the row of {lines[index].split(chr(9))[0]}")
    del lines[index]
elif case == "bad-number":
    index = first_register_line(lines)
    fields = lines[index].rstrip("\n").split("\t")
    fields[5] = fields[5].replace(".", "..", 1)
    lines[index] = "\t".join(fields) + "\n"
    print(f"damage: {case}: total_w of {fields[0]} written as {fields[5]}")
elif case == "drop-figure":
    report = json.loads((source / "report.json").read_text())
    del report["figures"]["macro_power_mw"]
    (target / "report.json").write_text(json.dumps(report, indent=1))
    print(f"damage: {case}: macro_power_mw removed from report.json")
elif case == "raise-total":
    report = json.loads((source / "report.json").read_text())
    report["figures"]["power_mw"] *= 1.01
    (target / "report.json").write_text(json.dumps(report, indent=1))
    print(f"damage: {case}: power_mw in report.json raised by 1% to {report['figures']['power_mw']:.3f}")
else:
    sys.exit(f"damage: FAIL: unknown case {case}")

(target / "power" / "instances.tsv").write_text("".join(lines))
