#!/usr/bin/env python3
"""Pin activity for the power check, from the net activity of a netlist run."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gated_flops import Netlist, ParseError, read_liberty, tokenize  # noqa: E402

SAIF_TOKEN = re.compile(r'\s*(?:(\()|(\))|("[^"]*")|((?:\\.|[^\s()\\])+))')
FIELDS = ("T0", "T1", "TX", "TZ", "TC", "IG")


def fail(message):
    print(f"idle_power: FAIL: {message}")
    sys.exit(1)


def read_saif(path):
    text = path.read_text()
    stack = [[]]
    position = 0
    while position < len(text):
        match = SAIF_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: cannot read '{text[position:position + 40].strip()}'")
        position = match.end()
        if match.group(1):
            stack.append([])
        elif match.group(2):
            if len(stack) < 2:
                fail(f"{path}: unbalanced parentheses")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(match.group(3) or match.group(4))
    if len(stack) != 1 or len(stack[0]) != 1 or stack[0][0][:1] != ["SAIFILE"]:
        fail(f"{path}: not a SAIF file")
    return stack[0][0]


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def find_scope(tree, scope):
    node = tree
    for part in scope.split("/"):
        children = [item for item in node if isinstance(item, list) and item[:1] == ["INSTANCE"]
                    and len(item) > 1 and plain(item[1]) == part]
        if not children:
            return None
        node = children[0]
    return node


def net_records(scope_node):
    records = {}
    for item in scope_node:
        if isinstance(item, list) and item[:1] in (["NET"], ["PORT"]):
            for entry in item[1:]:
                values = {}
                for field in entry[1:]:
                    if isinstance(field, list) and len(field) == 2 and field[0] in FIELDS:
                        values[field[0]] = int(field[1])
                records[plain(entry[0])] = values
    return records


def record_text(values):
    return " ".join(f"({field} {values[field]})" for field in FIELDS if field in values)


def figures(log):
    if not log.is_file():
        fail(f"no run log {log}")
    found = {}
    for line in log.read_text().splitlines():
        match = re.match(r"^FIGURE (\w+) (-?\d+)\s*$", line)
        if match:
            found[match.group(1)] = int(match.group(2))
    return found


def window(args):
    found = figures(args.log)
    for name in (args.start, args.end):
        if name not in found:
            fail(f"{args.log} prints no FIGURE {name}")
    start_ns, end_ns = found[args.start], found[args.end]
    if end_ns <= start_ns:
        fail(f"window from {start_ns} ns to {end_ns} ns is empty")

    # End the run just after the bench prints the end of the window
    args.module.parent.mkdir(parents=True, exist_ok=True)
    args.module.write_text(
        "// End of the power window\n\n"
        "`timescale 1ns/1ps\n\n"
        "module jtp_power_window;\n\n"
        "  initial begin\n"
        f"    #{end_ns + 1};\n"
        f"    $display(\"power window: {args.start} {start_ns} to {args.end} {end_ns}, run stopped\");\n"
        "    $finish;\n"
        "  end\n\n"
        "endmodule\n")
    args.start_file.write_text(f"{start_ns * 1000}\n")
    print(f"idle_power: window {start_ns} ns to {end_ns} ns from {args.log}, "
          f"run stops at {end_ns + 1} ns ({args.module})")
    return 0


def match(args):
    reference, run = figures(args.reference), figures(args.run)
    for name in args.names:
        if name not in reference or name not in run:
            fail(f"FIGURE {name} missing from {args.reference} or {args.run}")
        if reference[name] != run[name]:
            fail(f"FIGURE {name} is {run[name]} in {args.run} and {reference[name]} in {args.reference}")
        print(f"idle_power: {name} {run[name]} in both runs")
    return 0


def pins(args):
    for path in (args.netlist, args.saif):
        if not path.is_file():
            fail(f"no file {path}")

    # Read the net activity
    tree = read_saif(args.saif)
    header = {item[0]: item[1:] for item in tree[1:] if isinstance(item, list) and item[0] != "INSTANCE"}
    if "DURATION" not in header:
        fail(f"{args.saif}: no DURATION")
    duration = int(header["DURATION"][0])
    scope_node = find_scope(tree, args.scope)
    if scope_node is None:
        fail(f"{args.saif}: no scope {args.scope}")
    nets = net_records(scope_node)
    print(f"idle_power: {len(nets)} nets over {duration} time units in {args.saif}")

    # Read the netlist
    cells = read_liberty(args.liberty)
    try:
        netlist = Netlist(tokenize(args.netlist.read_text()))
        netlist.parse()
    except ParseError as error:
        fail(f"{args.netlist}: {error}")

    # Give every cell pin the activity of its net
    def net_key(bit):
        return bit[1:] if bit.startswith("\\") else bit

    constant = {"1'b0": {"T0": duration, "T1": 0, "TX": 0, "TC": 0},
                "1'b1": {"T0": 0, "T1": duration, "TX": 0, "TC": 0}}
    lines = []
    pins = 0
    missing = []
    for cell, name, connections, line in netlist.instances:
        library = cells.get(cell)
        if library is None:
            fail(f"{args.netlist}:{line}: cell {cell} is in no Liberty file")
        entries = []
        for pin, bits in connections.items():
            if len(bits) == 1:
                targets = [(pin, bits[0])]
            else:
                targets = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
            for pin_name, bit in targets:
                pins += 1
                values = constant.get(bit) or nets.get(net_key(bit))
                if values is None:
                    missing.append(f"{name.lstrip(chr(92))}/{pin_name} ({net_key(bit)})")
                    continue
                entries.append(f"   ({saif_name(pin_name)} {record_text(values)})")
        if entries:
            lines.append(f"  (INSTANCE {saif_name(name.lstrip(chr(92)))}\n   (NET\n" + "\n".join(entries) + "\n   )\n  )")

    share = 100.0 * (pins - len(missing)) / pins if pins else 0.0
    print(f"idle_power: {pins - len(missing)} of {pins} cell pins have activity ({share:.1f}%)")
    for text in missing[:5]:
        print(f"idle_power: no activity for {text}")

    # Write the pin activity under the same scope
    ports = [f"   ({saif_name(name)} {record_text(values)})" for name, values in sorted(nets.items())
             if name.split("[")[0] in netlist.ports]
    scope_parts = args.scope.split("/")
    with args.output.open("w") as handle:
        handle.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )\n")
        handle.write(f"(TIMESCALE {' '.join(header.get('TIMESCALE', ['1', 'ps']))})\n(DURATION {duration})\n")
        for part in scope_parts:
            handle.write(f"(INSTANCE {saif_name(part)}\n")
        handle.write("  (NET\n" + "\n".join(ports) + "\n  )\n")
        handle.write("\n".join(lines) + "\n")
        handle.write(")\n" * len(scope_parts) + ")\n")
    print(f"idle_power: wrote {args.output}")
    print(f"FIGURE activity_pin_pct {share:.1f}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    window_parser = commands.add_parser("window")
    window_parser.add_argument("log", type=Path)
    window_parser.add_argument("start")
    window_parser.add_argument("end")
    window_parser.add_argument("--module", type=Path, required=True)
    window_parser.add_argument("--start-file", type=Path, required=True)

    match_parser = commands.add_parser("match")
    match_parser.add_argument("reference", type=Path)
    match_parser.add_argument("run", type=Path)
    match_parser.add_argument("names", nargs="+")

    pins_parser = commands.add_parser("pins")
    pins_parser.add_argument("netlist", type=Path)
    pins_parser.add_argument("saif", type=Path)
    pins_parser.add_argument("output", type=Path)
    pins_parser.add_argument("--scope", default="jtp_tb/dut")
    pins_parser.add_argument("--liberty", type=Path, nargs="+", required=True)

    args = parser.parse_args()
    return {"window": window, "match": match, "pins": pins}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
