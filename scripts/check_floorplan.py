#!/usr/bin/env python3
"""Floorplan and scan check of jtp."""

import argparse
import collections
import math
import os
import re
import sys

# Targets of the specification
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
ASPECT_RATIO = 1.4
ASPECT_TOLERANCE = 0.01
CORE_MARGIN = 10.0
MACRO_HALO = 10.0
CHAIN_COUNT = 8
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
MACROS = {
    "u_est0": ("N", "west", "north"),
    "u_est1": ("FS", "west", None),
    "u_sym0": ("N", "west", None),
    "u_sym1": ("FS", "west", "south"),
    "u_factor": ("N", "east", "north"),
    "u_resp0": ("N", "east", None),
    "u_resp1": ("FS", "east", "south"),
}
PIN_SIDES = [
    ("est_*", "west"), ("sym_*", "west"),
    ("chip_*", "east"), ("fe_*", "east"),
    ("reg_*", "north"), ("scan_*", "north"),
    ("clk", "north"), ("rst_n", "north"), ("test_mode", "north"),
]
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
TIE = re.compile(r"^sg13g2_tie")
FLOP = re.compile(r"^sg13g2_s?df")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LATCH = re.compile(r"^sg13g2_dl[hl]")

# Spare cell groups of release 1.2: role, then master and count in each group
SPARE_NAME = re.compile(r"^spare_(g\d{2,})_([a-z]+)_(\d+)$")
SPARE_GROUP = {
    "flop": ("sg13g2_sdfrbpq_1", 2),
    "mux": ("sg13g2_mux2_1", 1),
    "nand": ("sg13g2_nand2_1", 2),
    "nor": ("sg13g2_nor2_1", 2),
    "aoi": ("sg13g2_a21oi_1", 1),
    "oai": ("sg13g2_o21ai_1", 1),
    "xor": ("sg13g2_xor2_1", 1),
    "inv": ("sg13g2_inv_2", 2),
    "buf": ("sg13g2_buf_4", 1),
    "tap": ("sg13g2_buf_2", 2),
    "clock": ("sg13g2_buf_2", 1),
    "delay": ("sg13g2_dlygate4sd3_1", 1),
    "tie": ("sg13g2_tielo", 5),
}
SPARE_TIE_PIN = "L_LO"
SPARE_TIE_FANOUT = 8
SPARE_SAMPLE_STEP = 10.0


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


# LEF: sizes, classes, pin directions and signal pin boxes
def read_lef(path, masters):
    text = read_text(path)
    for site in re.finditer(r"^SITE\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        masters.setdefault("_sites", {})[site.group(1)] = float(site.group(3))
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
        pins = {}
        supply = set()
        boxes = []
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            use = re.search(r"USE\s+(\w+)", pin.group(2))
            pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            if use and use.group(1) in ("POWER", "GROUND"):
                supply.add(pin.group(1))
                continue
            for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
                boxes.append(tuple(float(value) for value in rect.groups()))
        if not size:
            continue
        masters[name] = {
            "width": float(size.group(1)),
            "height": float(size.group(2)),
            "class": kind.group(1) if kind else "CORE",
            "pins": pins,
            "supply": supply,
            "pin_boxes": boxes,
        }


# DEF: die, rows, components, pins, nets, supply shapes, blockages
def statements(section):
    for statement in section.split(";"):
        words = statement.split()
        if words and words[0] == "-":
            yield words[1:]


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise InputError(f"{path} has no units or die area")
    scale = float(units.group(1))
    design = {"path": path, "scale": scale}
    design["die"] = tuple(int(value) / scale for value in die.groups())
    design["rows"] = []
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))
    design["components"] = {}
    for words in statements(section(text, "COMPONENTS")):
        name, master = unescape(words[0]), words[1]
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
        entry = {"master": master, "status": status}
        if status != "UNPLACED":
            index = words.index(status)
            entry["x"] = int(words[index + 2]) / scale
            entry["y"] = int(words[index + 3]) / scale
            entry["orient"] = words[index + 5]
        design["components"][name] = entry
    design["pins"] = {}
    for words in statements(section(text, "PINS")):
        name = unescape(words[0])
        entry = {"layers": [], "use": "SIGNAL", "boxes": []}
        for index, word in enumerate(words):
            if word == "USE":
                entry["use"] = words[index + 1]
            if word == "DIRECTION":
                entry["direction"] = words[index + 1]
            if word == "LAYER":
                entry["layers"].append(words[index + 1])
                entry["boxes"].append(tuple(int(words[index + offset]) / scale for offset in (3, 4, 7, 8)))
            if word in ("PLACED", "FIXED"):
                entry["place"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                entry["orient"] = words[index + 5]
        design["pins"][name] = entry
    design["nets"] = {}
    for words in statements(section(text, "NETS")):
        name = unescape(words[0])
        terms = []
        index = 1
        while index + 3 < len(words) and words[index] == "(":
            terms.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        design["nets"][name] = terms
    design["supply"] = collections.defaultdict(list)
    special = section(text, "SPECIALNETS")
    for words in statements(special):
        net = words[0]
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 2 < len(words):
                layer, width = words[index + 1], words[index + 2]
                points = []
                cursor = index + 3
                while cursor < len(words) and words[cursor] != "NEW":
                    if words[cursor] == "(":
                        points.append(words[cursor + 1:cursor + 3])
                        cursor += 4
                    else:
                        cursor += 1
                design["supply"][net].append((layer, int(width) / scale, points))
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\w+)", special))
    design["routed_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", section(text, "NETS")))
    design["blockages"] = []
    for words in statements(section(text, "BLOCKAGES")):
        if words[0] != "PLACEMENT":
            continue
        kind = "hard"
        if "+" in words and "SOFT" in words:
            kind = "soft"
        if "PARTIAL" in words:
            kind = "partial"
        numbers = [int(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
        design["blockages"].append((kind, tuple(numbers[-4:])))
    return design


# Spare cells of the database: name, master and dont_touch mark
def read_spare_cells(path):
    marks = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3 or words[2] not in ("dont_touch", "free"):
            raise InputError(f"{path}:{number}: cannot read '{line}'")
        marks[unescape(words[0])] = (words[1], words[2] == "dont_touch")
    return marks


# Spares that a metal-only fix connected: name, pin and net a line, "-" for an open pin
def read_spare_used(path):
    used = collections.defaultdict(dict)
    repeated = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
        name, pin, net = unescape(words[0]), words[1], words[2]
        if pin in used[name]:
            repeated.append(f"{name}/{pin} is listed twice")
        used[name][pin] = net if net == "-" else unescape(net)
    return dict(used), repeated


# Tcl settings: plain "set name value" lines
def read_settings(path):
    values = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", read_text(path), re.M):
        values[match.group(1)] = match.group(2).strip("{}")
    return values


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, good, name, detail):
        print(f"{'PASS' if good else 'FAIL'}  {name}: {detail}", flush=True)
        if not good:
            self.failures += 1


def box_of(component, master):
    x, y = component["x"], component["y"]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_edge(component, master):
    """Edge of the placed macro on which its signal pins lie."""
    boxes = master["pin_boxes"]
    if not boxes:
        return None
    low = min(box[1] for box in boxes)
    high = max(box[3] for box in boxes)
    left = min(box[0] for box in boxes)
    right = max(box[2] for box in boxes)
    edges = {
        "south": low <= 0.5 and high <= 0.5 * master["height"],
        "north": high >= master["height"] - 0.5 and low >= 0.5 * master["height"],
        "west": left <= 0.5 and right <= 0.5 * master["width"],
        "east": right >= master["width"] - 0.5 and left >= 0.5 * master["width"],
    }
    found = [edge for edge, good in edges.items() if good]
    if len(found) != 1:
        return None
    flips = {
        "N": {}, "FS": {"south": "north", "north": "south"},
        "FN": {"west": "east", "east": "west"},
        "S": {"south": "north", "north": "south", "west": "east", "east": "west"},
    }
    if component["orient"] not in flips:
        return None
    return flips[component["orient"]].get(found[0], found[0])


def pin_span(pin):
    """Lowest and highest y of a placed pin's shapes."""
    orient = pin.get("orient", "N")
    spans = []
    for x1, y1, x2, y2 in pin["boxes"]:
        if orient in ("N", "FN"):
            spans.append((y1, y2))
        elif orient in ("S", "FS"):
            spans.append((-y2, -y1))
        elif orient in ("W", "FW"):
            spans.append((x1, x2))
        else:
            spans.append((-x2, -x1))
    y = pin["place"][1]
    return y + min(span[0] for span in spans), y + max(span[1] for span in spans)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", default="build/floorplan/jtp.def")
    parser.add_argument("--placed", default="build/place/jtp_placed.def")
    parser.add_argument("--chains", default="build/place/chains.txt")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--level-settings", action="append", default=[],
                        help="settings of a derived level, read after --settings, whose values replace the base ones and "
                             "whose target_utilization becomes the utilization target; given again, each file replaces "
                             "the values of the one before, and a fixed_core_size replaces the utilization target")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("TECH_DIR", "build/tech"), "tech.tcl"))
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef"))
    parser.add_argument("--spare-groups", type=int, help="number of spare cell groups, which turns the spare rules on")
    parser.add_argument("--spare-radius", type=float, default=200.0,
                        help="farthest a row point may lie from the centre of its nearest spare group, in um")
    parser.add_argument("--spare-cells", help="spare cells of the layout database with their dont_touch marks")
    parser.add_argument("--spare-used", help="spares connected by a metal-only fix, one 'NAME PIN NET' line a signal pin")
    args = parser.parse_args()
    if (args.spare_groups is None) != (args.spare_cells is None):
        parser.error("--spare-groups and --spare-cells go together")
    if args.spare_used and args.spare_groups is None:
        parser.error("--spare-used needs the spare rules (--spare-groups and --spare-cells)")
    report = Report()

    try:
        print(f"check_floorplan: reading {args.lef_dir}", flush=True)
        masters = {}
        for name in ("sg13g2_stdcell.lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
                     "RM_IHPSG13_1P_512x64_c2_bm_bist.lef", "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"):
            read_lef(os.path.join(args.lef_dir, name), masters)
        print(f"check_floorplan: reading {args.floorplan}", flush=True)
        floorplan = read_def(args.floorplan)
        print(f"check_floorplan: reading {args.placed}", flush=True)
        placed = read_def(args.placed)
        settings = read_settings(args.settings)
        target = UTILIZATION
        level = {}
        for path in args.level_settings:
            print(f"check_floorplan: reading {path}", flush=True)
            level.update(read_settings(path))
        level_files = " and ".join(args.level_settings)
        fixed_core = None
        if args.level_settings:
            try:
                target = float(level["target_utilization"])
            except KeyError:
                raise InputError(f"{level_files} set no target_utilization")
            except ValueError:
                raise InputError(f"{level_files} set target_utilization to '{level['target_utilization']}'")
            if "fixed_core_size" in level:
                try:
                    fixed_core = [float(value) for value in level["fixed_core_size"].split()]
                except ValueError:
                    fixed_core = []
                if len(fixed_core) != 2:
                    raise InputError(f"{level_files} set fixed_core_size to '{level['fixed_core_size']}'")
            settings.update(level)
        tech = read_settings(args.tech)
        chain_text = read_text(args.chains)
        spare_marks = None
        if args.spare_cells:
            print(f"check_floorplan: reading {args.spare_cells}", flush=True)
            spare_marks = read_spare_cells(args.spare_cells)
        spare_used = None
        if args.spare_used:
            print(f"check_floorplan: reading {args.spare_used}", flush=True)
            spare_used = read_spare_used(args.spare_used)
        for design in (floorplan, placed):
            unknown = {entry["master"] for entry in design["components"].values()} - set(masters)
            if unknown:
                raise InputError(f"{design['path']} uses cells without LEF: {sorted(unknown)[:5]}")
            if not design["components"] or not design["rows"]:
                raise InputError(f"{design['path']} has no components or no rows")
    except InputError as error:
        print(f"FAIL  input: {error}")
        return 1

    sites = masters.pop("_sites", {})
    if "CoreSite" not in sites:
        print("FAIL  input: no CoreSite in the cell LEF")
        return 1
    row_height = sites["CoreSite"]

    # Settings against the targets
    def number(name):
        try:
            return float(settings[name])
        except (KeyError, ValueError):
            return None
    if args.level_settings:
        report.item(number("target_utilization") == target, "settings utilization",
                    f"target_utilization {settings.get('target_utilization')} in {level_files}, level target {target:g}")
    else:
        report.item(number("target_utilization") == UTILIZATION, "settings utilization",
                    f"target_utilization {settings.get('target_utilization')}")
    report.item(number("aspect_ratio") == ASPECT_RATIO, "settings aspect ratio", f"aspect_ratio {settings.get('aspect_ratio')}")
    report.item(number("core_margin") == CORE_MARGIN, "settings core margin", f"core_margin {settings.get('core_margin')}")
    report.item(number("macro_halo") == MACRO_HALO, "settings halo", f"macro_halo {settings.get('macro_halo')}")
    report.item(number("chain_count") == CHAIN_COUNT, "settings chains", f"chain_count {settings.get('chain_count')}")
    signal = tech.get("tech_signal_layers", "").split()
    good = len(signal) == 2 and all(layer in SIGNAL_LAYERS for layer in signal) and signal[1] == SIGNAL_LAYERS[-1]
    report.item(good, "settings signal layers", f"tech_signal_layers {signal}")
    pin_layers = [settings.get("pin_hor_layer"), settings.get("pin_ver_layer")]
    report.item(all(layer in SIGNAL_LAYERS for layer in pin_layers), "settings pin layers", f"{pin_layers}")
    power = tech.get("tech_power_layers", "").split()
    report.item(bool(power) and CHIP_LAYER not in power and SUPPLY_PIN_LAYER in power, "settings supply layers", f"tech_power_layers {power}")

    # Outline and utilization at the floorplan
    die = placed["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    ratio = die_width / die_height
    report.item(abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE, "outline",
                f"die {die_width:.2f} x {die_height:.2f} um, {ratio:.3f}:1 east to west")
    row_box = (min(row[0] for row in placed["rows"]), min(row[1] for row in placed["rows"]),
               max(row[2] for row in placed["rows"]), max(row[1] for row in placed["rows"]) + row_height)
    core = (die[0] + CORE_MARGIN, die[1] + CORE_MARGIN, die[2] - CORE_MARGIN, die[3] - CORE_MARGIN)
    good = all(abs(row_box[index] - core[index]) < 0.01 for index in range(4))
    report.item(good, "core margin", f"rows span {row_box[0]:.2f} {row_box[1]:.2f} {row_box[2]:.2f} {row_box[3]:.2f}, "
                f"die less {CORE_MARGIN:g} um is {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(masters[entry["master"]]["width"] * masters[entry["master"]]["height"]
               for entry in floorplan["components"].values())
    utilization = used / core_area
    low, high = round(target - UTILIZATION_TOLERANCE, 6), round(target + UTILIZATION_TOLERANCE, 6)
    source = f" from {level_files}" if args.level_settings else ""
    if fixed_core:
        # A level that holds an earlier outline is judged by its core, and its utilization is what its netlist gives
        core_width, core_height = core[2] - core[0], core[3] - core[1]
        good = abs(core_width - fixed_core[0]) < 0.005 and abs(core_height - fixed_core[1]) < 0.005
        report.item(good, "core size", f"core {core_width:.2f} x {core_height:.2f} um, fixed at "
                    f"{fixed_core[0]:.2f} x {fixed_core[1]:.2f} um{source}")
        print(f"INFO  utilization at the floorplan: {100 * utilization:.2f}% of {core_area:.0f} um2, against "
              f"{100 * target:g}% for the outline's own release")
    else:
        report.item(low <= utilization <= high, "utilization at the floorplan",
                    f"{100 * utilization:.2f}% of {core_area:.0f} um2 (target {100 * target:g} +- {100 * UTILIZATION_TOLERANCE:g}%{source})")
    placed_used = sum(masters[entry["master"]]["width"] * masters[entry["master"]]["height"]
                      for entry in placed["components"].values())
    print(f"INFO  utilization after placement: {100 * placed_used / core_area:.2f}%")

    # Macros: orientation, corners, channels, pin edges
    macros = {}
    for wrapper in MACROS:
        found = [name for name, entry in placed["components"].items()
                 if re.match(rf"^{wrapper}[./]", name) and masters[entry["master"]]["class"] == "BLOCK"]
        if len(found) != 1:
            report.item(False, f"macro {wrapper}", f"{len(found)} macros found under {wrapper}")
            continue
        entry = placed["components"][found[0]]
        macros[wrapper] = (found[0], entry, box_of(entry, masters[entry["master"]]))
    all_blocks = [box_of(entry, masters[entry["master"]]) for entry in placed["components"].values()
                  if masters[entry["master"]]["class"] == "BLOCK" and entry["status"] != "UNPLACED"]
    grid = 0.005
    for wrapper, (orient, column, corner) in MACROS.items():
        if wrapper not in macros:
            continue
        name, entry, box = macros[wrapper]
        problems = []
        if entry["orient"] != orient:
            problems.append(f"orientation {entry['orient']}, expected {orient}")
        if entry["status"] not in ("FIXED", "COVER"):
            problems.append(f"status {entry['status']}")
        if any(abs(value / grid - round(value / grid)) > 1e-6 for value in box):
            problems.append("off the manufacturing grid")
        if column == "west" and abs(box[0] - core[0]) > 0.001:
            problems.append(f"west edge {box[0]:.3f}, core {core[0]:.3f}")
        if column == "east" and abs(box[2] - core[2]) > 0.001:
            problems.append(f"east edge {box[2]:.3f}, core {core[2]:.3f}")
        if corner == "north" and abs(box[3] - core[3]) > 0.001:
            problems.append(f"top {box[3]:.3f}, core {core[3]:.3f}")
        if corner == "south" and abs(box[1] - core[1]) > 0.001:
            problems.append(f"bottom {box[1]:.3f}, core {core[1]:.3f}")
        if box[0] < core[0] - 0.001 or box[1] < core[1] - 0.001 or box[2] > core[2] + 0.001 or box[3] > core[3] + 0.001:
            problems.append("outside the core")
        if sum(1 for other in all_blocks if overlap(box, other)) > 1:
            problems.append("overlaps another macro")
        edge = pin_edge(entry, masters[entry["master"]])
        facing = None
        if edge == "south":
            facing = (box[0], box[1] - MACRO_HALO - 20.0, box[2], box[1] - MACRO_HALO)
        elif edge == "north":
            facing = (box[0], box[3] + MACRO_HALO, box[2], box[3] + MACRO_HALO + 20.0)
        if facing is None:
            problems.append(f"pins on the {edge} edge")
        elif facing[1] < core[1] or facing[3] > core[3]:
            problems.append(f"pins face the die edge ({edge})")
        elif any(overlap(facing, other) for other in all_blocks):
            problems.append(f"pins face another macro ({edge})")
        elif not any(row[1] >= facing[1] - row_height and row[1] < facing[3] and row[0] < facing[2] and row[2] > facing[0]
                     for row in placed["rows"]):
            problems.append(f"no rows in front of the pins ({edge})")
        report.item(not problems, f"macro {wrapper}",
                    f"{name} {entry['orient']} at {box[0]:.2f} {box[1]:.2f}, pins face {edge}"
                    + (f"; {'; '.join(problems)}" if problems else ""))

    # Channels between the macro pairs
    channels = {}
    for upper, lower, name, setting in (("u_est0", "u_est1", "estimate channel", "est_channel"),
                                        ("u_sym0", "u_sym1", "symbol channel", "sym_channel"),
                                        ("u_factor", "u_resp0", "factor band", None),
                                        ("u_resp0", "u_resp1", "response channel", None)):
        if upper not in macros or lower not in macros:
            continue
        top_box, bottom_box = macros[upper][2], macros[lower][2]
        height = top_box[1] - bottom_box[3]
        channels[name] = (bottom_box[0], bottom_box[3], bottom_box[2], top_box[1])
        wanted = number(setting) if setting else None
        good = height > 2 * MACRO_HALO and (wanted is None or abs(height - wanted) < 0.01)
        report.item(good, name, f"{height:.2f} um between {upper} and {lower}" + (f" (setting {wanted:g})" if wanted else ""))

    # Halos and blockages
    cells = [(name, entry) for name, entry in placed["components"].items()
             if masters[entry["master"]]["class"] != "BLOCK"]
    for wrapper, (name, entry, box) in macros.items():
        halo = (max(box[0] - MACRO_HALO, core[0]), max(box[1] - MACRO_HALO, core[1]),
                min(box[2] + MACRO_HALO, core[2]), min(box[3] + MACRO_HALO, core[3]))
        inside = [cell for cell, cell_entry in cells
                  if cell_entry["status"] != "UNPLACED" and overlap(halo, box_of(cell_entry, masters[cell_entry["master"]]))]
        rows = [row for row in placed["rows"] if overlap(halo, (row[0], row[1], row[2], row[1] + row_height))]
        report.item(not inside and not rows, f"halo {wrapper}",
                    f"{len(inside)} cells and {len(rows)} rows within {MACRO_HALO:g} um" + (f", such as {inside[0]}" if inside else ""))
    blocking = [(kind, box, channel) for kind, box in placed["blockages"] for channel, area in channels.items()
                if kind != "partial" and overlap(box, area)]
    report.item(not blocking, "channel blockages",
                f"{len(placed['blockages'])} placement blockages, {len(blocking)} full ones over channels"
                + (f", such as {blocking[0][0]} over the {blocking[0][2]}" if blocking else ""))
    unplaced = [name for name, entry in cells if entry["status"] == "UNPLACED"]
    report.item(not unplaced, "placement", f"{len(cells)} cells, {len(unplaced)} unplaced")

    # Pins by side and layer
    sides = collections.Counter()
    wrong = []
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if set(pin["layers"]) != {SUPPLY_PIN_LAYER}:
                wrong.append(f"{name} on {sorted(set(pin['layers']))}")
            continue
        side = next((wanted for pattern, wanted in PIN_SIDES if re.fullmatch(pattern.replace("*", ".*"), name)), None)
        if "place" not in pin:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["place"]
        actual = {abs(x - die[0]) < 1.0: "west", abs(x - die[2]) < 1.0: "east",
                  abs(y - die[3]) < 1.0: "north", abs(y - die[1]) < 1.0: "south"}.get(True)
        if side is None or actual != side:
            wrong.append(f"{name} on the {actual} edge, expected {side}")
        if any(layer not in SIGNAL_LAYERS for layer in pin["layers"]):
            wrong.append(f"{name} on {pin['layers']}")
        for _, _, block in macros.values():
            if actual in ("west", "east") and block[1] - MACRO_HALO < y < block[3] + MACRO_HALO \
                    and (block[0] <= core[0] + 0.001 if actual == "west" else block[2] >= core[2] - 0.001):
                wrong.append(f"{name} behind a macro")
            if actual == "north" and block[0] - MACRO_HALO < x < block[2] + MACRO_HALO and block[3] >= core[3] - 0.001:
                wrong.append(f"{name} behind a macro")
        sides[actual] += 1
    report.item(not wrong, "pins", f"{dict(sides)} signal pins" + (f"; {len(wrong)} wrong, such as {wrong[0]}" if wrong else ""))

    # Stream pins in the channels of their memories
    for pattern, channel, label in (("est_*", "estimate channel", "estimate pins"),
                                    ("sym_*", "symbol channel", "symbol pins")):
        names = sorted(name for name in placed["pins"] if re.fullmatch(pattern.replace("*", ".*"), name))
        if channel not in channels or not names:
            report.item(False, label, f"{len(names)} {pattern} pins, {channel} {'found' if channel in channels else 'missing'}")
            continue
        low, high = channels[channel][1] + MACRO_HALO, channels[channel][3] - MACRO_HALO
        outside = []
        for name in names:
            pin = placed["pins"][name]
            if "place" not in pin or not pin["boxes"]:
                outside.append(f"{name} unplaced")
                continue
            bottom, top = pin_span(pin)
            if abs(pin["place"][0] - die[0]) >= 1.0:
                outside.append(f"{name} off the west edge")
            elif bottom < low - 0.001 or top > high + 0.001:
                outside.append(f"{name} at {bottom:.2f} to {top:.2f} um")
        report.item(not outside, label, f"{len(names)} {pattern} pins, window {low:.2f} to {high:.2f} um on the west edge"
                    + (f"; {len(outside)} outside, such as {outside[0]}" if outside else ""))

    # Layers
    above = placed["routed_layers"] - set(SIGNAL_LAYERS)
    report.item(CHIP_LAYER not in placed["special_layers"] | placed["routed_layers"] and not above,
                "routing layers", f"supply wires on {sorted(layer for layer in placed['special_layers'] if not layer.startswith(('Via', 'via', 'TopVia')))}, "
                f"signal wires on {sorted(placed['routed_layers']) or 'none yet'}, nothing on {CHIP_LAYER}")
    for wrapper, (name, entry, box) in macros.items():
        over = collections.Counter()
        for net, shapes in placed["supply"].items():
            for layer, width, points in shapes:
                if layer != "Metal5" or width == 0 or len(points) < 2 or "*" in sum(points, []):
                    continue
                (x1, y1), (x2, y2) = [(int(a) / placed["scale"], int(b) / placed["scale"]) for a, b in points[:2]]
                if y1 == y2 and box[1] < y1 < box[3] and min(x1, x2) < box[2] and max(x1, x2) > box[0]:
                    over[net] += 1
        report.item(over["VDD"] > 0 and over["VSS"] > 0, f"grid {wrapper}", f"Metal5 straps over the macro: {dict(over)}")

    # Chains
    # A spare flop that the fix used is a core flop from then on, and must be on a chain like any other.
    spare_flops = set()
    used_flops = set()
    if spare_marks is not None:
        spare_flops = {name for name, entry in placed["components"].items()
                       if name.startswith("spare_") and FLOP.match(entry["master"])}
    if spare_used is not None:
        used_flops = spare_flops & set(spare_used[0])
        spare_flops -= used_flops
    check_chains(report, placed, masters, chain_text, spare_flops, used_flops)

    # Spare cell groups
    if spare_marks is not None:
        check_spares(report, placed, masters, row_height, args.spare_groups, args.spare_radius, spare_marks,
                     spare_used, args.spare_used)

    print(f"check_floorplan: {'FAIL' if report.failures else 'PASS'} ({report.failures} failed)")
    return 1 if report.failures else 0


def check_chains(report, design, masters, chain_text, spare_flops=frozenset(), used_flops=frozenset()):
    components = design["components"]
    # Pin to net, and net to its terms
    pin_net = {}
    for net, terms in design["nets"].items():
        for term in terms:
            pin_net[term] = net

    def kind(name):
        return components[name]["master"] if name in components else ""

    def output_pin(inst):
        pins = masters[kind(inst)]["pins"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        return outputs[0] if len(outputs) == 1 else None

    def reach(net, target):
        """Whether a net reaches a pin in its own polarity, directly or through buffers and inverter pairs."""
        seen = set()
        pending = [(net, 0)]
        while pending:
            net, inverted = pending.pop()
            if net is None or (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            for term in design["nets"].get(net, []):
                if term == target and not inverted:
                    return True
                if term[1] != "A" or term[0] == "PIN":
                    continue
                cell = kind(term[0])
                if BUFFER.match(cell) or INVERTER.match(cell):
                    flip = 1 if INVERTER.match(cell) else 0
                    pending.append((pin_net.get((term[0], output_pin(term[0]))), inverted ^ flip))
        return False

    def source(net):
        """Driver of a net, looking through buffers and inverters."""
        for _ in range(16):
            found = driver(net)
            if found is None or found[0] == "PIN":
                return found
            cell = kind(found[0])
            if not (BUFFER.match(cell) or INVERTER.match(cell)):
                return found
            net = pin_net.get((found[0], "A"))
        return None

    def driver(net):
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                port = design["pins"].get(pin, {})
                if port.get("direction") == "INPUT":
                    return inst, pin
            elif masters.get(kind(inst), {}).get("pins", {}).get(pin) == "OUTPUT":
                return inst, pin
        return None

    def clock_root(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            cell = kind(source[0])
            inputs = [pin for pin, direction in masters[cell]["pins"].items() if direction == "INPUT"]
            follow = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
            if follow is None:
                return f"{source[0]}/{source[1]}"
            net = pin_net.get((source[0], follow))
        return None

    flops = {name for name, entry in components.items() if FLOP.match(entry["master"])} - spare_flops
    plain = sorted(name for name in flops if not SCAN_FLOP.match(components[name]["master"]))
    latches = {name for name, entry in components.items() if LATCH.match(entry["master"])}

    chains = collections.defaultdict(list)
    for line in chain_text.splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 5:
            report.item(False, "chain file", f"bad line: {line}")
            return
        chains[int(words[0])].append((int(words[1]), words[2], words[3], unescape(words[4])))
    report.item(sorted(chains) == list(range(CHAIN_COUNT)), "chain count", f"{len(chains)} chains")
    lengths = {}
    listed = collections.Counter()
    used_latches = set()
    scan_enable = pin_net.get(("PIN", "scan_en"))
    for chain, items in sorted(chains.items()):
        items.sort()
        problems = []
        if items[0][1] != "in" or items[0][3] != f"scan_in[{chain}]":
            problems.append("does not start at its scan_in")
        if items[-1][1] != "out" or items[-1][3] != f"scan_out[{chain}]":
            problems.append("does not end at its scan_out")
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        previous_clock = None
        count = 0
        last_flop = None
        for position, item_kind, clock, name in items[1:]:
            if item_kind == "out":
                if not reach(net, ("PIN", name)):
                    problems.append(f"{name} is not driven by the chain")
                break
            if name not in components:
                problems.append(f"{name} is not in the design")
                break
            if item_kind == "flop":
                count += 1
                listed[name] += 1
                last_flop = name
                actual = clock_root(name)
                if actual != clock:
                    problems.append(f"{name} is clocked from {actual}, listed as {clock}")
                if previous_clock is not None and actual != previous_clock:
                    problems.append(f"{name} changes clock trees without a lockup latch")
                if not reach(net, (name, "SCD")):
                    problems.append(f"{name}/SCD is not on the chain")
                if not reach(scan_enable, (name, "SCE")):
                    problems.append(f"{name}/SCE is not on scan_en")
                net = pin_net.get((name, "Q"))
                previous_clock = actual
            elif item_kind == "lockup":
                used_latches.add(name)
                if not LATCH.match(kind(name)):
                    problems.append(f"{name} is no latch")
                if not reach(net, (name, "D")):
                    problems.append(f"{name}/D is not on the chain")
                net = pin_net.get((name, "Q"))
                previous_clock = None
            else:
                problems.append(f"unknown entry {item_kind}")
        if last_flop is not None:
            origin = source(pin_net.get((last_flop, "D")))
            first_stage = origin is None or origin[0] == "PIN" or TIE.match(kind(origin[0])) or (
                FLOP.match(kind(origin[0])) and clock_root(origin[0]) != clock_root(last_flop))
            if first_stage:
                problems.append(f"ends on {last_flop}, the first stage of a synchronizer")
        lengths[chain] = count
        report.item(not problems, f"chain {chain}", f"{count} flops" + (f"; {problems[0]}" + (f" (+{len(problems) - 1} more)" if len(problems) > 1 else "") if problems else ""))
    spread = max(lengths.values()) - min(lengths.values()) if lengths else 0
    report.item(bool(lengths) and spread <= 1, "chain balance", f"lengths {min(lengths.values(), default=0)} to {max(lengths.values(), default=0)}")
    missing = sorted(flops - set(listed))
    twice = sorted(name for name, times in listed.items() if times > 1)
    chained_spares = sorted(spare_flops & set(listed))
    spare_text = f", {len(spare_flops)} spare flops left out ({len(chained_spares)} on a chain)" if spare_flops else ""
    if used_flops:
        spare_text += f", {len(used_flops)} used spare flops among the {len(flops)}"
    uncovered = missing + twice + plain + chained_spares
    report.item(not uncovered, "chain cover",
                f"{len(flops)} flops, {len(missing)} on no chain, {len(twice)} on two, {len(plain)} without scan"
                + spare_text + (f", such as {uncovered[0]}" if uncovered else ""))
    stray = sorted(latches - used_latches)
    report.item(not stray, "latches", f"{len(used_latches)} lockup latches, {len(stray)} other latches")


def check_spares(report, design, masters, row_height, wanted_groups, radius, marks, used=None, used_path=None):
    components = design["components"]
    spares = {name: entry for name, entry in components.items() if name.startswith("spare_")}
    # The free rules hold every spare that the fix did not list, and the list rule holds the others.
    listed, repeated = used if used is not None else ({}, [])
    free = {name: entry for name, entry in spares.items() if name not in listed}
    pin_net = {}
    for net, terms in design["nets"].items():
        for term in terms:
            pin_net[term] = net

    def pin_direction(inst, pin):
        return masters.get(components.get(inst, {}).get("master"), {}).get("pins", {}).get(pin)

    def drivers(net):
        found = []
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    found.append((inst, pin))
            elif pin_direction(inst, pin) == "OUTPUT":
                found.append((inst, pin))
        return found

    # Sort the cells into their groups
    groups = collections.defaultdict(dict)
    roles = {}
    wrong = []
    for name in sorted(spares):
        match = SPARE_NAME.match(name)
        if not match:
            wrong.append(f"{name} belongs to no group")
            continue
        groups[match.group(1)][(match.group(2), int(match.group(3)))] = name
        roles[name] = match.group(2)

    # Group count and contents
    names = sorted(groups)
    report.item(len(groups) == wanted_groups, "spare groups",
                f"{len(groups)} groups" + (f" ({names[0]} to {names[-1]})" if names else "") + f", {wanted_groups} wanted")
    for group in names:
        cells = groups[group]
        for role, (master, count) in SPARE_GROUP.items():
            for index in range(count):
                name = cells.get((role, index))
                if name is None:
                    wrong.append(f"spare_{group}_{role}_{index} is missing")
                elif components[name]["master"] != master:
                    wrong.append(f"{name} is {components[name]['master']}, not {master}")
        for (role, index), name in sorted(cells.items()):
            if role not in SPARE_GROUP or index >= SPARE_GROUP[role][1]:
                wrong.append(f"{name} is not a cell of a group")
    ties = SPARE_GROUP["tie"][1]
    logic = sum(count for role, (master, count) in SPARE_GROUP.items() if role != "tie")
    report.item(not wrong, "spare contents",
                f"{len(spares)} spare cells, {logic} logic and {ties} tie cells in each group"
                + (f"; {len(wrong)} wrong, such as {wrong[0]}" if wrong else ""))
    by_master = collections.Counter(entry["master"] for entry in spares.values())
    print("INFO  spare cells by master: " + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())))

    # Every input on a net driven by a tie-low cell
    # With a fix, the tie cell must be of the spare's own group, and a free tie cell may feed spares alone.
    tie_master = SPARE_GROUP["tie"][0]

    def group_of(name):
        match = SPARE_NAME.match(name)
        return match.group(1) if match else None

    def tie_of(net):
        found = drivers(net)
        if len(found) == 1 and found[0][1] == SPARE_TIE_PIN and components.get(found[0][0], {}).get("master") == tie_master:
            return found[0][0]
        return None

    inputs = 0
    tie_nets = set()
    untied = []
    for name, entry in sorted(free.items()):
        for pin, direction in masters[entry["master"]]["pins"].items():
            if direction != "INPUT":
                continue
            inputs += 1
            net = pin_net.get((name, pin))
            if net is None:
                untied.append(f"{name}/{pin} is on no net")
                continue
            tie = tie_of(net)
            if tie is None:
                found = drivers(net)
                untied.append(f"{name}/{pin} is on {net}, driven by {' '.join('/'.join(term) for term in found) or 'nothing'}")
                continue
            if used is not None and group_of(tie) != group_of(name):
                untied.append(f"{name}/{pin} is on {net}, tied by {tie} of another group")
                continue
            tie_nets.add(net)
    if used is not None:
        for name, pins in listed.items():
            for pin, net in pins.items():
                if net in design["nets"] and tie_of(net) is not None and pin_direction(name, pin) == "INPUT":
                    tie_nets.add(net)
        for name in sorted(free):
            if roles.get(name) != "tie":
                continue
            net = pin_net.get((name, SPARE_TIE_PIN))
            strangers = [term for term in design["nets"].get(net, []) if term != (name, SPARE_TIE_PIN) and term[0] not in spares]
            if strangers:
                untied.append(f"{net} of the free {name} feeds {'/'.join(strangers[0])}, which is no spare")
    loads = {net: len(design["nets"][net]) - 1 for net in tie_nets}
    crowded = sorted(net for net, count in loads.items() if count > SPARE_TIE_FANOUT)
    untied.extend(f"{net} has {loads[net]} loads" for net in crowded)
    report.item(not untied, "spare ties",
                f"{inputs} inputs on {len(tie_nets)} nets of {tie_master}/{SPARE_TIE_PIN}, "
                f"at most {max(loads.values(), default=0)} loads a net (limit {SPARE_TIE_FANOUT})"
                + (f"; {len(untied)} wrong, such as {untied[0]}" if untied else ""))

    # No load on an output of a logic cell
    outputs = 0
    loaded = []
    for name, entry in sorted(free.items()):
        if roles.get(name) == "tie":
            continue
        for pin, direction in masters[entry["master"]]["pins"].items():
            if direction != "OUTPUT":
                continue
            outputs += 1
            net = pin_net.get((name, pin))
            others = [term for term in design["nets"].get(net, []) if term != (name, pin)]
            if others:
                loaded.append(f"{name}/{pin} drives {len(others)} loads on {net}, such as {'/'.join(others[0])}")
    report.item(not loaded, "spare outputs",
                f"{outputs} outputs of spare logic cells, {len(loaded)} with a load"
                + (f", such as {loaded[0]}" if loaded else ""))

    # Every used spare connected exactly as listed, each signal pin once
    # A net that holds the pin alone counts as open, like a pin on no net.
    if used is not None:
        wrong = list(repeated)
        pins_checked = 0
        for name, pins in sorted(listed.items()):
            entry = spares.get(name)
            if entry is None or name not in roles:
                wrong.append(f"{name} is no spare cell of {design['path']}")
                continue
            master = masters[entry["master"]]
            signal = {pin for pin, direction in master["pins"].items()
                      if pin not in master["supply"] and direction in ("INPUT", "OUTPUT")}
            wrong.extend(f"{name}/{pin} is no signal pin of {entry['master']}" for pin in sorted(set(pins) - signal))
            wrong.extend(f"{name}/{pin} is missing from the list" for pin in sorted(signal - set(pins)))
            for pin in sorted(signal & set(pins)):
                pins_checked += 1
                net = pin_net.get((name, pin))
                if net is not None and len(design["nets"].get(net, [])) < 2:
                    net = None
                if (net or "-") != pins[pin]:
                    listed_on = "open" if pins[pin] == "-" else f"on {pins[pin]}"
                    wrong.append(f"{name}/{pin} is {'open' if net is None else 'on ' + net}, listed {listed_on}")
        by_role = collections.Counter(roles[name] for name in listed if name in roles)
        report.item(not wrong, "spare used",
                    f"{len(listed)} spares listed in {used_path} "
                    f"({', '.join(f'{count} {role}' for role, count in sorted(by_role.items())) or 'none'}), "
                    f"{pins_checked} pins compared with the layout"
                    + (f"; {len(wrong)} wrong, such as {wrong[0]}" if wrong else ""))

    # Every spare cell dont_touch in the database
    unmarked = []
    for name, entry in sorted(spares.items()):
        found = marks.get(name)
        if found is None:
            unmarked.append(f"{name} is not in the database")
        elif found[0] != entry["master"]:
            unmarked.append(f"{name} is {found[0]} in the database")
        elif not found[1]:
            unmarked.append(f"{name} is not dont_touch")
    report.item(not unmarked, "spare dont_touch",
                f"{len(spares) - len(unmarked)} of {len(spares)} spare cells dont_touch in the database"
                + (f"; {len(unmarked)} not, such as {unmarked[0]}" if unmarked else ""))
    absent = sorted(set(marks) - set(spares))
    if absent:
        print(f"INFO  {len(absent)} spare cells of the database are not in {design['path']}, such as {absent[0]}")

    # Group centres, each the mean of its cells' centres
    centres = {}
    for group in names:
        points = []
        for name in groups[group].values():
            entry = components[name]
            if entry["status"] == "UNPLACED":
                continue
            box = box_of(entry, masters[entry["master"]])
            points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        if points:
            centres[group] = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    # Row points along each centre line, both ends included
    # Points under a full placement blockage are no standard-cell sites and are skipped.
    blocked = [box for kind, box in design["blockages"] if kind == "hard"]
    samples = []
    for x1, y, x2 in design["rows"]:
        middle = y + row_height / 2
        steps = int(math.floor((x2 - x1) / SPARE_SAMPLE_STEP + 1e-9))
        points = [x1 + step * SPARE_SAMPLE_STEP for step in range(steps + 1)]
        if points[-1] < x2 - 1e-6:
            points.append(x2)
        samples.extend((x, middle) for x in points
                       if not any(box[0] <= x <= box[2] and box[1] <= middle <= box[3] for box in blocked))

    # Worst distance from a row point to its nearest group centre
    if not centres or not samples:
        report.item(False, "spare distance", f"{len(centres)} placed groups, {len(samples)} row points")
        return
    worst = None
    for x, y in samples:
        distance, group = min((math.hypot(x - centre[0], y - centre[1]), group) for group, centre in centres.items())
        if worst is None or distance > worst[0]:
            worst = (distance, (x, y), group)
    distance, (x, y), group = worst
    report.item(distance <= radius, "spare distance",
                f"worst {distance:.1f} um, from the row point {x:.1f} {y:.1f} to the centre of {group} at "
                f"{centres[group][0]:.1f} {centres[group][1]:.1f}, limit {radius:g} um over {len(samples)} row points "
                f"every {SPARE_SAMPLE_STEP:g} um")


if __name__ == "__main__":
    sys.exit(main())
