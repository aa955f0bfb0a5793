#!/usr/bin/env python3
"""Clock gate and SRAM activity of a netlist run."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gated_flops import (Netlist, ParseError, build_drivers, read_liberty, tie_driven, tokenize,  # noqa: E402
                         trace_clock)

MACRO_PINS = ("A_CLK", "A_MEN", "A_WEN", "A_REN", "A_ADDR")
EXPECTED_MACROS = ("u_est0", "u_est1", "u_resp0", "u_resp1", "u_factor", "u_sym0", "u_sym1")
PROGRESS_CYCLES = 50000


def fail(message):
    print(f"FAIL: activity_report: {message}")
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def pin_reference(scope, instance, pin):
    # An escaped name must end in a space before the next dot
    separator = " ." if instance.startswith("\\") else "."
    return f"{scope}.{instance}{separator}{pin}"


def net_reference(scope, net):
    return f"{scope}.{net} " if net.startswith("\\") else f"{scope}.{net}"


# Netlist

def read_design(netlist_path, liberty, clock):
    if not netlist_path.is_file():
        fail(f"no netlist {netlist_path}")
    print(f"activity_report: reading {len(liberty)} Liberty files")
    cells = read_liberty(liberty)
    print(f"activity_report: reading {netlist_path}")
    try:
        netlist = Netlist(tokenize(netlist_path.read_text()))
        netlist.parse()
        drivers = build_drivers(netlist, cells)
    except ParseError as error:
        fail(f"{netlist_path}: {error}")
    by_name = {name: (cell, pins) for cell, name, pins, line in netlist.instances}
    print(f"activity_report: module {netlist.modules[0]}, {len(netlist.instances)} instances")

    # Clock gates and their roots
    gates = {}
    outside_gates = defaultdict(int)
    for cell, name, pins, line in netlist.instances:
        if cells[cell]["kind"] != "gate":
            continue
        root, _ = trace_clock(pins["CLK"][0], drivers, by_name, cells)
        if root == clock:
            gates[name] = {"cell": cell, "flops": []}
        else:
            outside_gates[root] += 1

    # Flops by their nearest gate
    # Spare flops whose clock pin is on a tie cell are never clocked and are only counted.
    ungated = []
    outside_flops = defaultdict(int)
    tied_spares = 0
    problems = []
    for cell, name, pins, line in netlist.instances:
        if cells[cell]["kind"] != "flop":
            continue
        clock_pins = [pin for pin in ("CLK", "CLK_N") if pin in pins and pins[pin]]
        if not clock_pins:
            problems.append(f"{plain(name)}: no clock pin connected")
            continue
        if "Q" not in cells[cell]["pins"]:
            problems.append(f"{plain(name)}: cell {cell} has no pin Q")
            continue
        if plain(name).startswith("spare_") and tie_driven(pins[clock_pins[0]][0], drivers, by_name, cells):
            tied_spares += 1
            continue
        root, path = trace_clock(pins[clock_pins[0]][0], drivers, by_name, cells)
        if root in ("undriven", "constant", "loop") or root.startswith("logic:"):
            problems.append(f"{plain(name)}: clock traces to {root}")
        elif root != clock:
            outside_flops[root] += 1
        elif path:
            gates[path[0]]["flops"].append(name)
        else:
            ungated.append(name)
    if problems:
        for problem in problems[:10]:
            print(f"activity_report: {problem}")
        fail(f"{len(problems)} flops that cannot be monitored")

    # SRAM macros on the clock
    macros = {}
    for cell, name, pins, line in netlist.instances:
        if not all(pin in pins for pin in MACRO_PINS):
            continue
        root, _ = trace_clock(pins["A_CLK"][0], drivers, by_name, cells)
        if root != clock:
            fail(f"macro {plain(name)} is clocked from {root}, not {clock}")
        words = 2 ** len(pins["A_ADDR"])
        size = re.search(r"_(\d+)x\d+_", cell)
        if size and int(size.group(1)) != words:
            fail(f"macro {plain(name)} of {cell} has {len(pins['A_ADDR'])} address bits")
        macros[name] = {"cell": cell, "words": words}

    return {
        "gates": gates,
        "ungated": ungated,
        "macros": macros,
        "outside_gates": dict(outside_gates),
        "outside_flops": dict(outside_flops),
        "tied_spares": tied_spares,
    }


# Monitor

def monitor_text(design, scope, clock, reset, scan_enable):
    gates = sorted(design["gates"].items(), key=lambda item: plain(item[0]))
    groups = [(f"g{index}", plain(name), name, entry["flops"]) for index, (name, entry) in enumerate(gates)]
    groups.append(("ungated", clock, None, design["ungated"]))
    groups = [group for group in groups if group[3]]
    macros = sorted(design["macros"].items(), key=lambda item: plain(item[0]))
    macros = [(f"m{index}", name, entry["words"]) for index, (name, entry) in enumerate(macros)]

    lines = [
        "// Activity monitor",
        "",
        "`timescale 1ns/1ps",
        "",
        "module jtp_activity_monitor;",
        "",
        f"  wire clock = {net_reference(scope, clock)};",
        f"  wire reset_n = {net_reference(scope, reset)};",
        f"  wire scan_enable = {net_reference(scope, scan_enable)};",
        "",
        "  bit     reset_seen = 1'b0;",
        "  bit     counting = 1'b0;",
        "  longint cycles = 0;",
        "  longint reset_cycles = 0;",
        "  longint scan_cycles = 0;",
        "  realtime start_ns = 0.0;",
        "  realtime last_edge_ns = 0.0;",
        "",
    ]

    # Flop groups
    for label, title, gate, flops in groups:
        width = len(flops)
        lines.append(f"  // Flops of {title}" if gate is not None else f"  // Ungated flops on {title}")
        if gate is not None:
            lines.append(f"  wire {label}_enable = {pin_reference(scope, gate, 'GATE')};")
        lines.append(f"  wire [{width - 1}:0] {label}_q = {{")
        references = [f"    {pin_reference(scope, flop, 'Q')}" for flop in flops]
        lines.append(",\n".join(references))
        lines.append("  };")
        lines.append(f"  logic [{width - 1}:0] {label}_now, {label}_before;")
        lines.append(f"  longint {label}_enabled = 0, {label}_unknown_enable = 0, {label}_changed = 0, "
                     f"{label}_toggles = 0, {label}_unknown_start = 0;")
        lines.append("")

    # Macros
    for label, name, words in macros:
        bits = words.bit_length() - 1
        lines += [
            f"  // {plain(name)}",
            f"  wire {label}_men = {pin_reference(scope, name, 'A_MEN')};",
            f"  wire {label}_wen = {pin_reference(scope, name, 'A_WEN')};",
            f"  wire {label}_ren = {pin_reference(scope, name, 'A_REN')};",
            f"  wire [{bits - 1}:0] {label}_addr = {pin_reference(scope, name, 'A_ADDR')};",
            f"  bit  {label}_pending [{words}];",
            f"  bit  {label}_read_seen = 1'b0;",
            f"  bit  {label}_written = 1'b0;",
            f"  logic [{bits - 1}:0] {label}_last_read;",
            f"  longint {label}_enabled = 0, {label}_writes = 0, {label}_reads = 0, {label}_used_writes = 0, "
            f"{label}_used_reads = 0, {label}_unknown = 0;",
            "",
        ]

    # Changes of the previous edge
    lines.append("  // Count the changes that the previous edge made")
    lines.append("  function automatic void tally();")
    for label, title, gate, flops in groups:
        lines.append(f"    {label}_changed += ((|({label}_now ^ {label}_before)) === 1'b1);")
        lines.append(f"    {label}_toggles += $countones({label}_now ^ {label}_before);")
        lines.append(f"    {label}_before = {label}_now;")
    lines.append("  endfunction")
    lines.append("")

    # Edge
    lines += [
        "  // Sample every pin as it was just before the edge",
        "  always @(posedge clock) begin",
        "    if (!counting) begin",
        "      if ($sampled(reset_n) === 1'b0)",
        "        reset_seen = 1'b1;",
        "      else if (reset_seen && $sampled(reset_n) === 1'b1) begin",
        "        counting = 1'b1;",
        "        start_ns = $realtime;",
        "        $display(\"activity monitor: window opens at %0.1f ns\", start_ns);",
        "      end",
        "    end",
        "    if (counting) begin",
    ]
    for label, title, gate, flops in groups:
        lines.append(f"      {label}_now = $sampled({label}_q);")
    lines += [
        "      if (cycles == 0) begin",
    ]
    for label, title, gate, flops in groups:
        lines.append(f"        {label}_before = {label}_now;")
        lines.append(f"        {label}_unknown_start = $countbits({label}_now, 1'bx, 1'bz);")
    lines += [
        "      end else begin",
        "        tally();",
        "      end",
        "      cycles++;",
        "      last_edge_ns = $realtime;",
        "      if ($sampled(reset_n) !== 1'b1)",
        "        reset_cycles++;",
        "      if ($sampled(scan_enable) !== 1'b0)",
        "        scan_cycles++;",
    ]
    for label, title, gate, flops in groups:
        if gate is None:
            continue
        lines.append(f"      if ($sampled({label}_enable) === 1'b1)")
        lines.append(f"        {label}_enabled++;")
        lines.append(f"      else if ($sampled({label}_enable) !== 1'b0)")
        lines.append(f"        {label}_unknown_enable++;")
    for label, name, words in macros:
        lines += [
            f"      sample_{label}($sampled({label}_men), $sampled({label}_wen), $sampled({label}_ren), "
            f"$sampled({label}_addr));",
        ]
    lines += [
        f"      if (cycles % {PROGRESS_CYCLES} == 0)",
        "        $display(\"activity monitor: %0d cycles counted at %0.1f ns\", cycles, $realtime);",
        "    end",
        "  end",
        "",
    ]

    # Macro accesses
    for label, name, words in macros:
        bits = words.bit_length() - 1
        lines += [
            f"  // Count the accesses of {plain(name)}",
            f"  function automatic void sample_{label}(logic men, logic wen, logic ren, logic [{bits - 1}:0] addr);",
            "    if (men === 1'b0)",
            "      return;",
            "    if (men !== 1'b1 || $isunknown(wen) || $isunknown(ren) || ((wen || ren) && $isunknown(addr))) begin",
            f"      {label}_unknown++;",
            "      return;",
            "    end",
            f"    {label}_enabled++;",
            "    if (wen) begin",
            f"      {label}_writes++;",
            f"      {label}_pending[addr] = 1'b1;",
            f"      {label}_written = 1'b1;",
            "    end else if (ren) begin",
            f"      {label}_reads++;",
            f"      if ({label}_pending[addr])",
            f"        {label}_used_writes++;",
            f"      {label}_pending[addr] = 1'b0;",
            f"      if (!{label}_read_seen || {label}_written || {label}_last_read != addr)",
            f"        {label}_used_reads++;",
            f"      {label}_read_seen = 1'b1;",
            f"      {label}_written = 1'b0;",
            f"      {label}_last_read = addr;",
            "    end",
            "  endfunction",
            "",
        ]

    # Summary
    lines += [
        "  // Take the last edge's changes and print one line an item",
        "  final begin",
        "    if (cycles > 0) begin",
    ]
    for label, title, gate, flops in groups:
        lines.append(f"      {label}_now = {label}_q;")
    lines += [
        "      tally();",
        "    end",
        "    $display(\"ACTIVITY window start_ns %0.3f end_ns %0.3f cycles %0d reset_cycles %0d scan_cycles %0d\",",
        "             start_ns, last_edge_ns, cycles, reset_cycles, scan_cycles);",
    ]
    for label, title, gate, flops in groups:
        kind = "gate" if gate is not None else "ungated"
        enabled = f"{label}_enabled" if gate is not None else "cycles"
        unknown_enable = f"{label}_unknown_enable" if gate is not None else "0"
        lines += [
            f"    $display(\"ACTIVITY {kind} {title} flops {len(flops)} enabled %0d unknown_enable %0d changed %0d "
            f"toggles %0d unknown_start %0d unknown_end %0d\",",
            f"             {enabled}, {unknown_enable}, {label}_changed, {label}_toggles, {label}_unknown_start, "
            f"$countbits({label}_q, 1'bx, 1'bz));",
        ]
    for label, name, words in macros:
        lines += [
            f"    $display(\"ACTIVITY macro {plain(name)} words {words} enabled %0d writes %0d reads %0d "
            f"used_writes %0d used_reads %0d unknown %0d\",",
            f"             {label}_enabled, {label}_writes, {label}_reads, {label}_used_writes, {label}_used_reads, "
            f"{label}_unknown);",
        ]
    lines += [
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def monitor(args):
    design = read_design(args.netlist, args.liberty, args.clock)
    if not design["gates"] and not design["ungated"]:
        fail(f"no flop is clocked from {args.clock}")
    flop_count = sum(len(entry["flops"]) for entry in design["gates"].values())
    print(f"activity_report: {len(design['gates'])} clock gates on {args.clock} with {flop_count} flops, "
          f"{len(design['ungated'])} ungated flops, {len(design['macros'])} SRAM macros")
    for root, count in sorted(design["outside_flops"].items()):
        print(f"activity_report: {count} flops on {root} left out")

    # Write the module and the list of items that its log must hold
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(monitor_text(design, args.scope, args.clock, args.reset, args.scan_enable))
    items = {
        "netlist": str(args.netlist),
        "clock": args.clock,
        "gates": {plain(name): {"cell": entry["cell"], "flops": len(entry["flops"])}
                  for name, entry in sorted(design["gates"].items())},
        "ungated": len(design["ungated"]),
        "macros": {plain(name): entry for name, entry in sorted(design["macros"].items())},
        "outside_gates": design["outside_gates"],
        "outside_flops": design["outside_flops"],
        "tied_spares": design["tied_spares"],
    }
    args.items.write_text(json.dumps(items, indent=2) + "\n")
    print(f"activity_report: wrote {args.output} and {args.items}")
    return 0


# Report

LINE = re.compile(r"^ACTIVITY (window|gate|ungated|macro)((?: \S+)*)\s*$")
FIELDS = {
    "window": ("start_ns", "end_ns", "cycles", "reset_cycles", "scan_cycles"),
    "gate": ("flops", "enabled", "unknown_enable", "changed", "toggles", "unknown_start", "unknown_end"),
    "ungated": ("flops", "enabled", "unknown_enable", "changed", "toggles", "unknown_start", "unknown_end"),
    "macro": ("words", "enabled", "writes", "reads", "used_writes", "used_reads", "unknown"),
}


def read_log(path):
    if not path.is_file():
        fail(f"no simulation log {path}")
    text = path.read_text(errors="replace").splitlines()
    if "BENCH PASS" not in (line.strip() for line in text):
        fail(f"{path}: the simulation did not print BENCH PASS")
    records = {}
    for number, line in enumerate(text, 1):
        if not line.startswith("ACTIVITY"):
            continue
        match = LINE.match(line)
        if not match:
            fail(f"{path}:{number}: cannot parse '{line.strip()}'")
        kind = match.group(1)
        words = match.group(2).split()
        name = None
        if kind != "window":
            if not words:
                fail(f"{path}:{number}: no item name")
            name = words.pop(0)
        if len(words) != 2 * len(FIELDS[kind]) or words[0::2] != list(FIELDS[kind]):
            fail(f"{path}:{number}: cannot parse '{line.strip()}'")
        values = {}
        for field, value in zip(words[0::2], words[1::2]):
            try:
                values[field] = float(value) if field.endswith("_ns") else int(value)
            except ValueError:
                fail(f"{path}:{number}: {field} '{value}' is not a number")
            if values[field] < 0:
                fail(f"{path}:{number}: {field} is negative")
        key = (kind, name)
        if key in records:
            fail(f"{path}:{number}: second line for {kind} {name or ''}".rstrip())
        records[key] = values
    return records


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def table(headers, rows, aligns):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) if align == "<" else str(cell).rjust(width)
                         for cell, width, align in zip(cells, widths, aligns)).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule]


def report(args):
    if not args.items.is_file():
        fail(f"no item list {args.items}")
    items = json.loads(args.items.read_text())
    records = read_log(args.log)
    clock = items["clock"]

    # Every item once, with the netlist's sizes
    problems = []
    window = records.get(("window", None))
    if window is None:
        problems.append("no window line")
    elif window["cycles"] == 0:
        problems.append("the window holds no cycle")
    expected = {("gate", name): ("flops", entry["flops"]) for name, entry in items["gates"].items()
                if entry["flops"]}
    if items["ungated"]:
        expected[("ungated", clock)] = ("flops", items["ungated"])
    expected.update({("macro", name): ("words", entry["words"]) for name, entry in items["macros"].items()})
    for wrapper in args.macros:
        if f"{wrapper}.gen_macro.u_macro" not in items["macros"]:
            problems.append(f"the netlist has no macro {wrapper}.gen_macro.u_macro")
    for key, (field, size) in expected.items():
        if key not in records:
            problems.append(f"no line for {key[0]} {key[1]}")
        elif records[key][field] != size:
            problems.append(f"{key[0]} {key[1]}: {field} {records[key][field]} in the log, {size} in the netlist")
    for key in records:
        if key not in expected and key[0] != "window":
            problems.append(f"{key[0]} {key[1]} is not in the netlist")

    # Values that no clean run gives
    for key, values in records.items():
        if key[0] in ("gate", "ungated"):
            if values["unknown_enable"]:
                problems.append(f"{key[1]}: enable unknown in {values['unknown_enable']} cycles")
            limit = window["cycles"] if window else 0
            if values["enabled"] > limit or values["changed"] > limit:
                problems.append(f"{key[1]}: more enabled or changed cycles than the window has")
            # Without a reset in the window only an enabled edge can change Q. More changed cycles than enabled
            # ones mean that the monitor sampled on the wrong side of the edge.
            if window and not window["reset_cycles"] and values["changed"] > values["enabled"]:
                problems.append(f"{key[1]}: changed in {values['changed']} cycles, enabled in {values['enabled']}")
        if key[0] == "macro":
            if values["unknown"]:
                problems.append(f"{key[1]}: controls or address unknown in {values['unknown']} cycles")
            if values["used_writes"] > values["writes"] or values["used_reads"] > values["reads"]:
                problems.append(f"{key[1]}: more used accesses than accesses")
    if problems:
        for problem in problems[:20]:
            print(f"activity_report: {problem}")
        count = f"{len(problems)} problems" if len(problems) > 1 else "1 problem"
        fail(f"{count} in {args.log}, the first: {problems[0]}")

    cycles = window["cycles"]

    # Gate rows, the ungated flops as if enabled in every cycle
    rows = []
    for (kind, name), values in records.items():
        if kind not in ("gate", "ungated"):
            continue
        flops = values["flops"]
        enabled = percent(values["enabled"], cycles)
        rows.append((flops * enabled, kind == "ungated", [
            name if kind == "gate" else f"(ungated on {name})",
            flops,
            values["enabled"] if kind == "gate" else "-",
            f"{enabled:.3f}" if kind == "gate" else "-",
            values["changed"],
            f"{percent(values['changed'], cycles):.3f}",
            values["toggles"],
            f"{values['toggles'] / (flops * cycles):.6f}",
        ], values))
    rows.sort(key=lambda row: (-row[0], row[1], row[2][0]))
    gate_table = table(["Clock gate (u_cell)", "Flops", "Enabled", "Enabled %", "Changed", "Changed %", "Toggles",
                        "Toggles/flop/cycle"], [row[2] for row in rows], "<>>>>>>>")
    unknown_start = sum(row[3]["unknown_start"] for row in rows)
    unknown_end = sum(row[3]["unknown_end"] for row in rows)
    gated_flops = sum(row[3]["flops"] for row in rows if not row[1])

    macro_rows = []
    order = {wrapper: index for index, wrapper in enumerate(args.macros)}
    macro_records = [(name, values) for (kind, name), values in records.items() if kind == "macro"]
    macro_records.sort(key=lambda item: (order.get(item[0].split(".")[0], len(order)), item[0]))
    for name, values in macro_records:
        macro_rows.append([
            name.replace(".gen_macro.u_macro", ""),
            values["words"],
            values["enabled"],
            f"{percent(values['enabled'], cycles):.2f}",
            values["writes"],
            values["reads"],
            values["used_writes"],
            values["used_reads"],
        ])
    macro_table = table(["Macro", "Words", "A_MEN cycles", "A_MEN %", "Writes", "Reads", "Used writes", "Used reads"],
                        macro_rows, "<>>>>>>>")

    # Document
    out = [
        "Clock gate and SRAM activity of the workload run",
        "================================================",
        "",
        f"The netlist {items['netlist']} was simulated with the testbench {args.testbench} and the kit's cell "
        f"and SRAM models, in run +{args.run}, which ended with BENCH PASS.",
    ]
    if args.elapsed is not None:
        out.append(f"The simulation took {args.elapsed} s of wall time ({args.elapsed / 60:.1f} minutes).")
    out += [
        "",
        "Window",
        "------",
        "",
        f"Every rising edge of {clock} is counted from the first one after rst_n is released "
        f"({window['start_ns']:.3f} ns) to the last one before the run ends ({window['end_ns']:.3f} ns). "
        f"The window holds {cycles} cycles. rst_n is low in {window['reset_cycles']} of them and scan_en is high "
        f"in {window['scan_cycles']}.",
    ]
    out += [
        "",
        "Clock gates",
        "-----------",
        "",
        "A gate is enabled in a cycle when its GATE pin is 1 just before the rising edge of the cycle. A cycle "
        "counts as changed when the edge changes Q of at least one flop of the gate. Toggles are the changes "
        "of Q summed over the gate's flops, and the last column is their mean per flop and cycle (toggles / "
        "(flops x cycles)). A change from X is no toggle. Rows are sorted by flops times the enabled share. "
        "The ungated flops are clocked in every cycle and are sorted as if enabled in all of them.",
        "",
    ]
    out += gate_table
    out += [
        "",
        f"The {len(rows) - (1 if items['ungated'] else 0)} gates clock {gated_flops} flops and "
        f"{items['ungated']} flops take {clock} with no gate. {unknown_start} flops hold X at the start of the "
        f"window and {unknown_end} at its end.",
    ]
    outside = [f"{count} flops on {root}" for root, count in sorted(items["outside_flops"].items())]
    outside += [f"{count} clock gates on {root}" for root, count in sorted(items["outside_gates"].items())]
    idle_gates = sum(1 for entry in items["gates"].values() if not entry["flops"])
    if idle_gates:
        outside.append(f"{idle_gates} clock gates that clock no flop")
    if items["tied_spares"]:
        outside.append(f"{items['tied_spares']} spare flops with a tied clock")
    if outside:
        out.append(f"Only the {clock} domain is counted. Out of scope: {', '.join(outside)}.")
    out += [
        "",
        "SRAM macros",
        "-----------",
        "",
        "A cycle counts as a write when A_MEN and A_WEN are 1 at the rising edge, and as a read when A_MEN and "
        "A_REN are 1 and A_WEN is 0. A write is used when its address is read later in the window before it "
        "is written again. A read is used unless it repeats the previous read of the same macro at the same "
        "address with no write to that macro in between. That is the whole definition, so a read whose data "
        "the unit ignores is not detected by it and counts as used.",
        "",
    ]
    out += macro_table
    out.append("")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(out))
    print("\n".join(out))
    print(f"activity_report: PASS, wrote {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("monitor")
    command.add_argument("netlist", type=Path)
    command.add_argument("--liberty", type=Path, nargs="+", required=True)
    command.add_argument("-o", "--output", type=Path, required=True)
    command.add_argument("--items", type=Path, required=True)
    command.add_argument("--scope", default="jtp_tb.dut")
    command.add_argument("--clock", default="clk")
    command.add_argument("--reset", default="rst_n")
    command.add_argument("--scan-enable", default="scan_en")
    command.set_defaults(handler=monitor)

    command = commands.add_parser("report")
    command.add_argument("log", type=Path)
    command.add_argument("--items", type=Path, required=True)
    command.add_argument("-o", "--output", type=Path, required=True)
    command.add_argument("--macros", nargs="*", default=list(EXPECTED_MACROS))
    command.add_argument("--testbench", default="build/eco3/src/tb/jtp_tb.sv")
    command.add_argument("--run", default="test=workload")
    command.add_argument("--elapsed", type=int)
    command.set_defaults(handler=report)

    args = parser.parse_args()
    return args.handler(args)


if __name__ == "__main__":
    sys.exit(main())
