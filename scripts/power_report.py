#!/usr/bin/env python3
"""Power of a sign-off run by class, unit and kind."""

import argparse
import json
import math
import re
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gated_flops import Netlist, ParseError, build_drivers, read_liberty, tokenize  # noqa: E402

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "workload_energy_nj")
CLASSES = (("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
           ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"),
           ("leakage", "leakage_power_mw"), ("internal", "internal_power_mw"), ("switching", "switching_power_mw"))
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SUM_TOLERANCE = 0.005
WIDTH = 100

# Multiplier groups: name, register pattern and the multiplies behind it
DEFAULT_MULTIPLIERS = (
    ("spreader first", r"u_spreader\.u_mult_first\..*_product", 3),
    ("spreader second", r"u_spreader\.u_mult_second\..*_product", 3),
    ("lane 0", r"u_proc\.lane\[0\]\.u_lane\.product_(re|im)", 3),
    ("lane 1", r"u_proc\.lane\[1\]\.u_lane\.product_(re|im)", 3),
    ("rsqrt", r"u_proc\.u_rsqrt\.(gain_product|q|operand_b)\[", 1),
)

DATA_PINS = ("D", "SCD", "SCE")
STOP_KINDS = ("flop", "latch", "gate", "macro")
UNNAMED = re.compile(r"_\d+_|(rebuffer|split|fanout|max_cap|load_slew|wire|hold|input|output)\d+")
REPAIR = re.compile(r"(rebuffer|split|fanout|max_cap|load_slew|wire|input|output)\d+")
HOLD = re.compile(r"hold\d+")
CLOCK_NAME = re.compile(r"clkbuf|clkload|cts")
DELAY_CELL = re.compile(r"sg13g2_dlygate")

KINDS = ("clock-tree buffers", "clock gates", "flops and latches", "repair buffers", "hold-repair delay cells",
         "the multipliers", "SRAMs", "other logic", "spare groups", "physical")


def fail(message):
    print(f"FAIL: power_report: {message}")
    sys.exit(1)


def progress(message):
    print(f"power_report: {message}", flush=True)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def counted(count, noun):
    return f"{count:,} {noun}" + ("" if count == 1 else "s")


def milliwatts(watts):
    return watts * 1e3


# Inputs

def read_figures(path):
    if not path.is_file():
        fail(f"no {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"{path} lacks the figure{'s' if len(missing) > 1 else ''} {', '.join(missing)}")
    for name in FIGURES:
        value = figures[name]
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{path}: figure {name} is not a number ({value!r})")
    if figures["power_mw"] <= 0:
        fail(f"{path}: power_mw is {figures['power_mw']}")
    return {name: float(figures[name]) for name in FIGURES}


def snippet(line):
    return line.strip().replace("\t", " ")[:80]


def read_table(path):
    if not path.is_file():
        fail(f"no {path}")
    rows = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            fail(f"{path}: header is '{' '.join(header)}', not '{' '.join(TABLE_HEADER)}'")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TABLE_HEADER) or not fields[0] or not fields[1]:
                fail(f"{path} line {number}: cannot read '{snippet(line)}'")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: cannot read a number in '{snippet(line)}'")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path} line {number}: a power is not finite in '{snippet(line)}'")
            if fields[0] in rows:
                fail(f"{path} line {number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], values[3])
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_cell_roles(paths, cells):
    """Clock pins, macros and physical cells, which read_liberty leaves out."""
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", re.M)
    pin_pattern = re.compile(r"^\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", re.M)
    roles = {}
    for path in paths:
        text = path.read_text()
        starts = [(match.start(), match.group(1)) for match in cell_pattern.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = list(pin_pattern.finditer(body))
            clock_pins = set()
            for pin_index, pin in enumerate(pins):
                pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
                if re.search(r"\bclock\s*:\s*\"?true", body[pin.end():pin_end]):
                    clock_pins.add(pin.group(1))
            outputs = [pin for pin, direction in cells[name]["pins"].items() if direction == "output"]
            roles[name] = {
                "clock_pins": clock_pins,
                "macro": bool(re.search(r"^\s*memory\s*\(|is_macro_cell\s*:\s*true", body, re.M)),
                "physical": not outputs or bool(re.search(r"is_(filler|decap|tap)_cell\s*:\s*true", body)),
            }
    return roles


def cell_kind(cell, cells, roles):
    if roles[cell]["physical"]:
        return "physical"
    if roles[cell]["macro"]:
        return "macro"
    return cells[cell]["kind"]


# Netlist graph

class Graph:
    def __init__(self, netlist, cells, roles):
        self.cells = cells
        self.roles = roles
        self.instances = {}
        for cell, name, pins, line in netlist.instances:
            self.instances[plain(name)] = (cell, pins)
        self.drivers = build_drivers(netlist, cells)
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin in self.input_pins(cell, pins):
                for bit in pins[pin]:
                    self.loads[self.resolve(bit)].append((name, pin))
        for port, direction in netlist.ports.items():
            if direction != "input":
                for bit in netlist.expand_name(port):
                    self.loads[self.resolve(bit)].append((None, bit))

    def input_pins(self, cell, pins):
        directions = self.cells[cell]["pins"]
        return [pin for pin in pins if directions.get(pin, directions.get(re.sub(r"\[\d+\]$", "", pin))) == "input"]

    def output_bits(self, name):
        cell, pins = self.instances[name]
        directions = self.cells[cell]["pins"]
        return [bit for pin, bits in pins.items() if directions.get(pin) == "output" for bit in bits]

    def resolve(self, net):
        for _ in range(100):
            driver = self.drivers.get(net)
            if driver is None or driver[0] != "alias":
                return net
            net = driver[1]
        return net

    def driver_cell(self, net):
        driver = self.drivers.get(self.resolve(net))
        return plain(driver[1]) if driver and driver[0] == "cell" else None

    def kind(self, name):
        return cell_kind(self.instances[name][0], self.cells, self.roles)

    def clock_only_buffers(self):
        # Drop buffers with a load other than a clock pin or another such buffer, until none is left to drop
        candidates = {name for name, (cell, pins) in self.instances.items()
                      if self.kind(name) in ("buffer", "inverter")}
        changed = True
        while changed:
            changed = False
            for name in sorted(candidates):
                loads = [load for bit in self.output_bits(name) for load in self.loads.get(self.resolve(bit), [])]
                keep = bool(loads)
                for load, pin in loads:
                    if load is None:
                        keep = False
                    elif load not in candidates and pin not in self.roles[self.instances[load][0]]["clock_pins"]:
                        keep = False
                    if not keep:
                        break
                if not keep:
                    candidates.discard(name)
                    changed = True
        return candidates

    def claim_cones(self, registers, claims, tag):
        """Mark the combinational cells behind the data pins of registers with tag, where unclaimed."""
        count = 0
        for register in registers:
            cell, pins = self.instances[register]
            stack = [bit for pin in DATA_PINS for bit in pins.get(pin, [])]
            while stack:
                source = self.driver_cell(stack.pop())
                if source is None or source in claims or self.kind(source) in STOP_KINDS:
                    continue
                claims[source] = tag
                count += 1
                source_cell, source_pins = self.instances[source]
                for pin in self.input_pins(source_cell, source_pins):
                    stack.extend(source_pins[pin])
        return count


# Naming

def unit_prefix(name):
    return name.split(".", 1)[0] if "." in name else None


def register_group(name):
    return re.sub(r"\[\d+\]", "[]", name)


def parse_multipliers(options):
    if not options:
        return [(name, re.compile(pattern), multiplies) for name, pattern, multiplies in DEFAULT_MULTIPLIERS]
    counts = {name: multiplies for name, pattern, multiplies in DEFAULT_MULTIPLIERS}
    groups = []
    for option in options:
        name, separator, pattern = option.partition("=")
        if not separator or not name or not pattern:
            fail(f"--multiplier '{option}' is not NAME=REGEX")
        try:
            groups.append((name, re.compile(pattern), counts.get(name)))
        except re.error as error:
            fail(f"--multiplier {name}: {error}")
    return groups


# Report

def share(value, total):
    return f"{100.0 * value / total:5.1f}%"


def table(title, rows, total, count_label="cells"):
    width = max([len(title)] + [len(row[0]) for row in rows])
    lines = [f"{title:<{width}}  {count_label:>7}  {'mW':>8}  {'share':>6}"]
    for name, count, power in rows:
        count_text = "" if count is None else f"{count:,}"
        lines.append(f"{name:<{width}}  {count_text:>7}  {power:8.3f}  {share(power, total):>6}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", type=Path, required=True, help="sign-off power run folder")
    parser.add_argument("--netlist", type=Path, required=True, help="flat netlist of the layout")
    parser.add_argument("--liberty", type=Path, nargs="+", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--multiplier", action="append", metavar="NAME=REGEX",
                        help="register group of a multiplier, matched from the start of the register name")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    # Remove the last report so that a failed run leaves none
    if args.output.exists():
        args.output.unlink()
    multipliers = parse_multipliers(args.multiplier)

    # Read the run
    progress(f"reading {args.run / 'report.json'}")
    figures = read_figures(args.run / "report.json")
    table_path = args.run / "power" / "instances.tsv"
    progress(f"reading {table_path}")
    rows = read_table(table_path)
    instance_sum = milliwatts(sum(total for cell, total in rows.values()))
    progress(f"{len(rows):,} instances, {instance_sum:.3f} mW in all")

    # Read the cell kinds
    for path in args.liberty:
        if not path.is_file():
            fail(f"no Liberty file {path}")
    progress(f"reading {len(args.liberty)} Liberty files")
    try:
        cells = read_liberty(args.liberty)
    except SystemExit:
        fail("a Liberty file could not be read")
    roles = read_cell_roles(args.liberty, cells)
    unknown = sorted({cell for cell, total in rows.values() if cell not in cells})
    if unknown:
        fail(f"cells of instances.tsv in no Liberty file: {' '.join(unknown[:8])}")

    # Match the multiplier patterns before the long netlist read
    registers = sorted(name for name, (cell, total) in rows.items()
                       if cell_kind(cell, cells, roles) in ("flop", "latch"))
    group_registers = {}
    for name, pattern, multiplies in multipliers:
        group_registers[name] = [register for register in registers if pattern.match(register)]
        if not group_registers[name]:
            fail(f"multiplier pattern {name}={pattern.pattern} matches no register of {table_path}")
        progress(f"multiplier {name}: {len(group_registers[name])} registers")

    # Read the netlist
    if not args.netlist.is_file():
        fail(f"no netlist {args.netlist}")
    progress(f"reading {args.netlist}, which takes a while")
    try:
        netlist = Netlist(tokenize(args.netlist.read_text()))
        netlist.parse()
        progress(f"module {netlist.modules[0]}, {len(netlist.instances):,} instances")
        graph = Graph(netlist, cells, roles)
    except ParseError as error:
        fail(f"{args.netlist}: {error}")

    # Match the instances of the run and the netlist
    absent = sorted(name for name in rows if name not in graph.instances)
    absent_physical = [name for name in absent if cell_kind(rows[name][0], cells, roles) == "physical"]
    absent_other = [name for name in absent if cell_kind(rows[name][0], cells, roles) != "physical"]
    if absent_other:
        fail(f"the netlist {args.netlist} lacks {counted(len(absent_other), 'instance')} of {table_path}, "
             f"first {' '.join(absent_other[:5])}")
    unlisted = sorted(name for name in graph.instances if name not in rows)
    if unlisted:
        fail(f"{table_path} lacks {counted(len(unlisted), 'instance')} of the netlist {args.netlist}, "
             f"first {' '.join(unlisted[:5])}")
    differing = [name for name in graph.instances if graph.instances[name][0] != rows[name][0]]
    if differing:
        name = differing[0]
        fail(f"the cells of {counted(len(differing), 'instance')} differ between {table_path} and "
             f"{args.netlist}, first {name} ({rows[name][0]} against {graph.instances[name][0]})")
    if absent_physical:
        absent_cells = Counter(rows[name][0] for name in absent_physical)
        netlist_note = (f"The netlist leaves out {len(absent_physical):,} physical cells of instances.tsv ("
                        + ", ".join(f"{count:,} {cell}" for cell, count in sorted(absent_cells.items())) + ").")
    else:
        netlist_note = "The netlist holds every instance of instances.tsv, physical cells included."
    progress(netlist_note)

    # Find the clock tree
    progress("tracing the clock tree")
    clock_only = graph.clock_only_buffers()
    by_name = {name for name in graph.instances if CLOCK_NAME.match(name)}
    clock_tree = {name for name in by_name | clock_only
                  if not name.startswith("spare_") and graph.kind(name) != "physical"}
    progress(f"clock tree: {len(by_name):,} cells by name, {len(clock_tree - by_name):,} more that drive only "
             "clock pins")

    # Walk the register cones
    progress(f"walking the data cones of {len(registers):,} registers")
    unit_claims = {}
    for register in registers:
        graph.claim_cones([register], unit_claims, register)
    progress(f"{len(unit_claims):,} combinational cells lie in a register cone")
    multiplier_claims = {}
    for name, pattern, multiplies in multipliers:
        count = graph.claim_cones(group_registers[name], multiplier_claims, name)
        progress(f"multiplier {name}: {count:,} cells in its cones")

    # Sort every instance by unit and kind
    units = defaultdict(lambda: [0, 0.0])
    kinds = defaultdict(lambda: [0, 0.0])
    groups = defaultdict(lambda: [0, 0.0])
    multiplier_power = defaultdict(lambda: [0, 0.0])
    multiplier_others = defaultdict(lambda: [0, 0.0])
    for name, (cell, total) in rows.items():
        power = milliwatts(total)
        kind = cell_kind(cell, cells, roles)
        spare = name.startswith("spare_")
        if kind == "physical":
            unit = "physical"
        elif spare:
            unit = "spare groups"
        elif name in clock_tree:
            unit = "clock tree"
        elif unit_prefix(name):
            unit = unit_prefix(name)
        elif UNNAMED.fullmatch(name):
            register = unit_claims.get(name)
            if register is None:
                unit = "ports"
            elif register.startswith("spare_"):
                unit = "spare groups"
            else:
                unit = unit_prefix(register) or "top level"
        else:
            unit = "top level"

        if kind == "physical":
            kind_name = "physical"
        elif spare:
            kind_name = "spare groups"
        elif name in clock_tree:
            kind_name = "clock-tree buffers"
        elif kind == "gate":
            kind_name = "clock gates"
        elif kind in ("flop", "latch"):
            kind_name = "flops and latches"
        elif kind == "macro":
            kind_name = "SRAMs"
        elif HOLD.fullmatch(name) or DELAY_CELL.match(cell):
            kind_name = "hold-repair delay cells"
        elif REPAIR.fullmatch(name):
            kind_name = "repair buffers"
        elif name in multiplier_claims:
            kind_name = "the multipliers"
        else:
            kind_name = "other logic"

        for bucket in (units[unit], kinds[kind_name]):
            bucket[0] += 1
            bucket[1] += power
        if kind in ("flop", "latch"):
            groups[register_group(name)][0] += 1
            groups[register_group(name)][1] += power
        if name in multiplier_claims:
            target = multiplier_power if kind_name == "the multipliers" else multiplier_others
            target[multiplier_claims[name]][0] += 1
            target[multiplier_claims[name]][1] += power

    # Write the report
    total = figures["power_mw"]
    deviation = (instance_sum - total) / total
    sum_verdict = "PASS" if abs(deviation) <= SUM_TOLERANCE else "FAIL"
    lines = [f"Power of {args.title}" if args.title else "Power report", ""]
    lines.append(f"Run      {args.run}")
    lines.append(f"Netlist  {args.netlist} ({len(graph.instances):,} instances)")
    lines.append(netlist_note)
    lines.append("")

    lines.append("1. Classes")
    lines.append("Shares are of the run's total.")
    class_rows = [("total", None, total)] + [(label, None, figures[key]) for label, key in CLASSES]
    class_rows.append(("sum of instances.tsv", len(rows), instance_sum))
    lines.extend(table("class", class_rows, total, "count"))
    lines.append(f"{sum_verdict}: the sum of instances.tsv is {100.0 * deviation:+.3f}% from the total "
                 f"(allowed {100.0 * SUM_TOLERANCE:.1f}%)")
    lines.append(f"Workload {figures['workload_ns']:,.2f} ns ({figures['workload_ns'] * 1e-6:.3f} ms), "
                 f"{figures['workload_energy_nj']:,.3f} nJ")
    lines.append("")

    lines.append("2. By unit")
    lines.extend(textwrap.wrap("Shares are of the sum of instances.tsv. Unnamed cells go to the unit of the first "
                               "register, in name order, whose data cone holds them. Those that no register cone "
                               "holds go to ports, which holds the output, reset, SRAM input and clock-gate enable "
                               "logic.", WIDTH))
    unit_rows = sorted(((unit, count, power) for unit, (count, power) in units.items()),
                       key=lambda row: (-row[2], row[0]))
    lines.extend(table("unit", unit_rows, instance_sum))
    lines.append("")

    lines.append("3. By kind")
    kind_rows = [(kind, kinds[kind][0], kinds[kind][1]) for kind in KINDS]
    lines.extend(table("kind", kind_rows, instance_sum))
    lines.append("")
    lines.append("Multipliers (combinational cells of the data cones of their registers)")
    width = max(len("group"), max(len(name) for name, pattern, multiplies in multipliers))
    lines.append(f"{'group':<{width}}  {'multiplies':>10}  {'registers':>9}  {'cells':>7}  {'mW':>8}  {'share':>6}")
    for name, pattern, multiplies in multipliers:
        count, power = multiplier_power[name]
        multiplies_text = "" if multiplies is None else str(multiplies)
        lines.append(f"{name:<{width}}  {multiplies_text:>10}  {len(group_registers[name]):>9}  {count:>7,}  "
                     f"{power:8.3f}  {share(power, instance_sum):>6}")
    all_multiplies = [multiplies for name, pattern, multiplies in multipliers]
    all_text = str(sum(all_multiplies)) if None not in all_multiplies else ""
    lines.append(f"{'all':<{width}}  {all_text:>10}  {sum(len(found) for found in group_registers.values()):>9}  "
                 f"{kinds['the multipliers'][0]:>7,}  {kinds['the multipliers'][1]:8.3f}  "
                 f"{share(kinds['the multipliers'][1], instance_sum):>6}")
    other_count = sum(count for count, power in multiplier_others.values())
    other_power = sum(power for count, power in multiplier_others.values())
    lines.extend(textwrap.wrap(f"A cone holds the adders in front of its register as well as the multiplies. A cell "
                               f"in two cones is counted once, in the first group listed. The cones also hold "
                               f"{other_count:,} repair and hold cells ({other_power:.3f} mW), which are counted "
                               f"under their own kinds.", WIDTH))
    lines.append("")

    lines.append("4. Top 25 register groups")
    group_rows = sorted(((group, count, power) for group, (count, power) in groups.items()),
                        key=lambda row: (-row[2], row[0]))[:25]
    lines.extend(table("register group", group_rows, instance_sum, "bits"))

    text = "\n".join(lines) + "\n"
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(text, end="")
    progress(f"report written to {args.output}")
    if sum_verdict != "PASS":
        print(f"FAIL: power_report: instances.tsv sums to {instance_sum:.3f} mW, {100.0 * deviation:+.3f}% "
              f"from power_mw {total:.3f} mW")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
