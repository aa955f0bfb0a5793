#!/usr/bin/env python3
"""Write a copy of the design in which reg_rdata[0] has lost its reset, for the reset check to reject."""

import re
import shutil
import sys
from pathlib import Path


def break_rtl(source_dir, target_dir):
    target_dir.mkdir(parents=True, exist_ok=True)
    for path in sorted(source_dir.glob("*.v")):
        shutil.copy(path, target_dir / path.name)
    port = target_dir / "jtp_regport.v"
    text = port.read_text()

    # Drop the reset value of reg_rdata and keep the clear after an access
    pattern = re.compile(r"(if \(!reg_rst_n\) begin[^\n]*\n(?:[^\n]*\n)*?)(\s*reg_rdata <= 32'd0;\n)")
    match = pattern.search(text)
    if not match:
        print(f"drop_reset: no reset of reg_rdata in {port}")
        return 1
    port.write_text(text[:match.start(2)] + "\n" + text[match.end(2):])
    print(f"drop_reset: reg_rdata keeps no reset in {port}")
    return 0


def break_netlist(source, target):
    text = source.read_text()

    # Tie the reset pin of the reg_rdata[0] register high
    pattern = re.compile(r"\\u_regport\.reg_rdata\\?\[0\\?\]\S*\s+\([^;]*?\.RESET_B\(([^)]*)\)")
    match = pattern.search(text)
    if not match:
        print(f"drop_reset: no reset pin on reg_rdata[0] in {source}")
        return 1
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text[:match.start(1)] + "1'b1" + text[match.end(1):])
    print(f"drop_reset: RESET_B of reg_rdata[0] tied high in {target}")
    return 0


def main():
    if len(sys.argv) != 3:
        print("usage: drop_reset.py RTL_DIR|NETLIST TARGET")
        return 2
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    if source.is_dir():
        return break_rtl(source, target)
    return break_netlist(source, target)


if __name__ == "__main__":
    sys.exit(main())
