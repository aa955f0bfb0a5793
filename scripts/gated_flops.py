#!/usr/bin/env python3
"""Share of flops behind clock gates in a flat netlist."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


class ParseError(Exception):
    pass


def fail(message):
    print(f"gated_flops: FAIL: {message}")
    sys.exit(1)


# Liberty

def read_liberty(paths):
    cells = {}
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", re.M)
    pin_pattern = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", re.M)
    for path in paths:
        if not path.is_file():
            fail(f"no Liberty file {path}")
        text = path.read_text()
        starts = [(match.start(), match.group(1)) for match in cell_pattern.finditer(text)]
        if not starts:
            fail(f"no cells in {path}")
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = {}
            functions = {}
            pin_starts = list(pin_pattern.finditer(body))
            for pin_index, pin in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(2)] = direction.group(1) if direction else "input"
                if function:
                    functions[pin.group(2)] = function.group(1).replace(" ", "")
            inputs = [pin for pin, direction in pins.items() if direction == "input"]
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            kind = "logic"
            if "clock_gating_integrated_cell" in body:
                kind = "gate"
            elif re.search(r"^\s*ff\s*\(", body, re.M):
                kind = "flop"
            elif re.search(r"^\s*latch\s*\(", body, re.M):
                kind = "latch"
            elif len(inputs) == 1 and len(outputs) == 1:
                function = functions.get(outputs[0], "")
                if function in (inputs[0], f"({inputs[0]})"):
                    kind = "buffer"
                elif function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"{inputs[0]}'"):
                    kind = "inverter"
            cells[name] = {"pins": pins, "kind": kind}
    return cells


# Verilog

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=\#])
""", re.X)


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            snippet = text[position:position + 40].split("\n")[0]
            raise ParseError(f"line {line}: cannot read '{snippet}'")
        kind = match.lastgroup
        value = match.group(0)
        if kind != "space":
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def constant_bits(value):
    if "'" not in value:
        return [f"1'b{bit}" for bit in format(int(value), "032b")]
    width_text, rest = value.split("'", 1)
    width = int(width_text) if width_text else 32
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    if base == "d":
        bits = format(int(digits), "b") if digits.isdigit() else "x" * width
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        bits = "".join(digit * size if digit in "xz?" else format(int(digit, 16), f"0{size}b") for digit in digits)
    bits = bits.replace("?", "z").rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Netlist:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0
        self.modules = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def peek(self):
        if self.index >= len(self.tokens):
            raise ParseError("unexpected end of file")
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise ParseError(f"line {token[2]}: expected '{expected}', found '{token[1]}'")
        self.index += 1
        return token

    def identifier(self):
        kind, value, line = self.take()
        if kind not in ("name", "escaped"):
            raise ParseError(f"line {line}: expected a name, found '{value}'")
        return value

    def parse(self):
        while self.index < len(self.tokens):
            self.module()
        if len(self.modules) != 1:
            raise ParseError(f"{len(self.modules)} modules; a flat netlist has exactly one")

    def module(self):
        self.take("module")
        self.modules.append(self.identifier())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    raise ParseError(f"line {self.peek()[2]}: port declarations in the header are not read")
                self.identifier()
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return
            if value in ("input", "output", "inout", "wire"):
                self.declaration()
            elif value == "assign":
                self.assign()
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                raise ParseError(f"line {line}: cannot read a statement starting with '{value}'")

    def bit_range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def declaration(self):
        direction = self.take()[1]
        bits = self.bit_range() if self.peek()[1] == "[" else None
        while True:
            name = self.identifier()
            self.ranges[name] = bits
            if direction != "wire":
                self.ports[name] = direction
            if self.peek()[1] == "=":
                self.take("=")
                self.assigns.append((self.expand_name(name), self.expression()))
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise ParseError(f"line {self.tokens[self.index - 1][2]}: expected ',' or ';'")

    def assign(self):
        self.take("assign")
        while True:
            left = self.expression()
            self.take("=")
            right = self.expression()
            self.assigns.append((left, right))
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise ParseError(f"line {self.tokens[self.index - 1][2]}: expected ',' or ';'")

    def instance(self):
        cell = self.identifier()
        line = self.peek()[2]
        if self.peek()[1] == "#":
            raise ParseError(f"line {line}: parameters on instance of {cell} are not read")
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((cell, name, pins, line))

    def expand_name(self, name):
        bits = self.ranges.get(name)
        if bits is None:
            return [name]
        msb, lsb = bits
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.tokens[self.index + 1][1] == "{":
                count = int(self.take()[1])
                self.take("{")
                inner = self.expression()
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise ParseError(f"line {line}: expected ',' or '}}' in a concatenation")
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return self.expand_name(name)


# Clock tracing

def build_drivers(netlist, cells):
    drivers = {}
    for name, direction in netlist.ports.items():
        if direction == "input":
            for bit in netlist.expand_name(name):
                drivers[bit] = ("port", bit)
    for left, right in netlist.assigns:
        if len(left) != len(right):
            right = right[-len(left):] if len(right) > len(left) else ["1'b0"] * (len(left) - len(right)) + right
        for target, source in zip(left, right):
            drivers[target] = ("alias", source)
    for cell, name, pins, line in netlist.instances:
        library = cells.get(cell)
        if library is None:
            raise ParseError(f"line {line}: cell {cell} of {name} is in no Liberty file")
        for pin, bits in pins.items():
            direction = library["pins"].get(pin)
            if direction is None and not re.sub(r"\[\d+\]$", "", pin) in library["pins"]:
                raise ParseError(f"line {line}: {cell} has no pin {pin}")
            if direction == "output":
                for bit in bits:
                    drivers[bit] = ("cell", name)
    return drivers


def trace_clock(net, drivers, by_name, cells):
    gates = []
    for _ in range(200):
        if net.startswith("1'b"):
            return "constant", gates
        driver = drivers.get(net)
        if driver is None:
            return "undriven", gates
        kind, target = driver
        if kind == "port":
            return target, gates
        if kind == "alias":
            net = target
            continue
        cell, pins = by_name[target]
        cell_kind = cells[cell]["kind"]
        if cell_kind == "gate":
            gates.append(target)
            net = pins["CLK"][0]
        elif cell_kind in ("buffer", "inverter"):
            input_pin = next(pin for pin, direction in cells[cell]["pins"].items() if direction == "input")
            net = pins[input_pin][0]
        else:
            return f"logic:{target}", gates
    return "loop", gates


def tie_driven(net, drivers, by_name, cells):
    """Whether a net is driven by a tie cell, one with an output and no input."""
    driver = drivers.get(net)
    if driver is None or driver[0] != "cell":
        return False
    directions = cells[by_name[driver[1]][0]]["pins"].values()
    return "input" not in directions and list(directions).count("output") == 1


def group_of(name):
    name = name.lstrip("\\")
    return name.split(".")[0] if "." in name else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--liberty", type=Path, nargs="+", required=True)
    parser.add_argument("--core-clock", default="clk")
    parser.add_argument("--target", type=float, default=90.0)
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    if not args.netlist.is_file():
        fail(f"no netlist {args.netlist}")
    print(f"gated_flops: reading {len(args.liberty)} Liberty files")
    cells = read_liberty(args.liberty)
    gate_cells = sorted(name for name, cell in cells.items() if cell["kind"] == "gate")
    print(f"gated_flops: {len(cells)} cells, clock gates {' '.join(gate_cells)}")

    print(f"gated_flops: reading {args.netlist}")
    try:
        netlist = Netlist(tokenize(args.netlist.read_text()))
        netlist.parse()
        drivers = build_drivers(netlist, cells)
    except ParseError as error:
        fail(f"{args.netlist}: {error}")
    print(f"gated_flops: module {netlist.modules[0]}, {len(netlist.instances)} instances, "
          f"{len(netlist.assigns)} assignments")

    # Trace every flop clock pin back to a port
    # Spare flops with their clock pin on a tie cell are left out, since they are never clocked.
    by_name = {name: (cell, pins) for cell, name, pins, line in netlist.instances}
    domains = defaultdict(lambda: {"flops": 0, "gated": 0, "ungated": Counter()})
    gate_load = Counter()
    problems = []
    tied_spares = 0
    for cell, name, pins, line in netlist.instances:
        if cells[cell]["kind"] != "flop":
            continue
        clock_pins = [pin for pin in ("CLK", "CLK_N") if pin in pins]
        if not clock_pins or not pins[clock_pins[0]]:
            problems.append(f"{name}: no clock pin connected")
            continue
        if name.lstrip("\\").startswith("spare_") and tie_driven(pins[clock_pins[0]][0], drivers, by_name, cells):
            tied_spares += 1
            continue
        root, gates = trace_clock(pins[clock_pins[0]][0], drivers, by_name, cells)
        if root in ("undriven", "constant", "loop") or root.startswith("logic:"):
            problems.append(f"{name}: clock traces to {root}")
            continue
        domain = domains[root]
        domain["flops"] += 1
        if gates:
            domain["gated"] += 1
            gate_load[gates[0]] += 1
        else:
            domain["ungated"][group_of(name)] += 1

    print(f"gated_flops: {tied_spares} spare flops with a tied clock left out")
    if problems:
        for problem in problems[:10]:
            print(f"gated_flops: {problem}")
        fail(f"{len(problems)} flops whose clock does not come from a port")
    if args.core_clock not in domains:
        fail(f"no flop is clocked from {args.core_clock}")

    lines = []
    for root in sorted(domains, key=lambda root: (root != args.core_clock, root)):
        domain = domains[root]
        share = 100.0 * domain["gated"] / domain["flops"]
        label = "core" if root == args.core_clock else "other"
        lines.append(f"{label} clock {root}: {domain['gated']} of {domain['flops']} flops behind clock gates "
                     f"({share:.1f}%)")
        for group, count in domain["ungated"].most_common(12):
            lines.append(f"  ungated in {group}: {count}")
    lines.append(f"clock gates driving flops: {len(gate_load)}")
    for gate, count in gate_load.most_common(8):
        lines.append(f"  {gate.lstrip(chr(92))}: {count} flops")

    core = domains[args.core_clock]
    share = 100.0 * core["gated"] / core["flops"]
    verdict = "PASS" if share >= args.target else "MISS"
    lines.append(f"core flops gated {share:.1f}%, target at least {args.target:.0f}%: {verdict}")
    for text in lines:
        print(f"gated_flops: {text}")
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(f"netlist {args.netlist}\n{tied_spares} spare flops with a tied clock left out\n"
                               + "\n".join(lines) + "\n")
    print(f"FIGURE gated_flops_pct {share:.1f}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
