#!/usr/bin/env python3
# Layer RC fit

import argparse
import re
import sys

import numpy

ROUTING_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CUT_LAYERS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
FIT_MIN_LENGTH = 100.0


class InputError(Exception):
    pass


def plain_name(name):
    return name.replace("\\", "")


def open_text(path):
    try:
        return open(path, encoding="ascii", errors="replace")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_lef_cuts(path):
    """Resistance of one cut on each cut layer, in ohms."""
    cuts = {}
    layer = None
    kind = None
    with open_text(path) as lef:
        for line in lef:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, kind = words[1], None
            elif words[0] == "TYPE" and layer:
                kind = words[1].rstrip(";")
            elif words[0] == "RESISTANCE" and kind == "CUT" and len(words) >= 2:
                cuts[layer] = float(words[1].rstrip(";"))
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    missing = [cut for cut in CUT_LAYERS if cut not in cuts]
    if missing:
        raise InputError(f"{path}: no cut resistance for {' '.join(missing)}")
    return cuts


def read_def_nets(path):
    """Routed length per layer (um) and via count per cut layer of every net in a DEF."""
    units = None
    via_cuts = {}
    nets = {}
    section = None
    statement = []

    with open_text(path) as deffile:
        for line in deffile:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "VIAS":
                    section = "VIAS"
                elif words[0] == "NETS":
                    section = "NETS"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "VIAS":
                name = statement[1]
                for index, word in enumerate(statement):
                    if word in ("LAYERS", "RECT", "POLYGON") and index + 2 < len(statement):
                        for candidate in statement[index + 1:index + 4]:
                            if candidate in CUT_LAYERS or candidate == "TopVia2":
                                via_cuts[name] = candidate
            else:
                name = plain_name(statement[1])
                nets[name] = parse_net(statement, via_cuts)
            statement = []

    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not nets:
        raise InputError(f"{path}: no NETS section")
    for net in nets.values():
        for layer in net["lengths"]:
            net["lengths"][layer] /= units
    return nets


def via_cut(name, via_cuts):
    if name in via_cuts:
        return via_cuts[name]
    match = re.match(r"(TopVia\d|Via\d)_", name)
    return match.group(1) if match else None


def parse_net(words, via_cuts):
    net = {"use": "SIGNAL", "lengths": {}, "vias": {}, "pins": 0}
    index = 2
    layer = None
    last = None
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            if keyword == "USE":
                net["use"] = words[index + 2]
                index += 3
                continue
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer, last = words[index + 2], None
                index += 3
                continue
            index += 2
            continue
        if word == "NEW":
            layer, last = words[index + 1], None
            index += 2
            continue
        if word == "(" and layer is None:
            net["pins"] += 1
            index = words.index(")", index) + 1
            continue
        if word == "(":
            end = words.index(")", index)
            point = words[index + 1:end]
            x = last[0] if point[0] == "*" else int(point[0])
            y = last[1] if point[1] == "*" else int(point[1])
            if last is not None and layer is not None:
                net["lengths"][layer] = net["lengths"].get(layer, 0.0) + abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index = end + 1
            continue
        if word == "RECT":
            index = words.index(")", index) + 1
            continue
        if word in ("TAPER", "MASK", "STYLE", "TAPERRULE", "VIRTUAL", ";"):
            index += 2 if word in ("MASK", "STYLE", "TAPERRULE") else 1
            continue
        cut = via_cut(word, via_cuts)
        if cut and last is not None:
            net["vias"][cut] = net["vias"].get(cut, 0) + 1
        index += 1
    return net


def read_spef(path, names=None):
    """Capacitance (pF, pins excluded), summed resistance (ohm) and pin count of every net in a SPEF."""
    scale_cap = None
    scale_res = None
    name_map = {}
    nets = {}
    net = None
    section = None

    with open_text(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale_cap = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                scale_res = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*DESIGN_FLOW") and "PIN_CAP NONE" not in line:
                raise InputError(f"{path}: pin capacitance is included (PIN_CAP)")
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and line[1:2].isdigit():
                key, value = line.split(None, 1)
                name_map[key] = plain_name(value.strip())
            elif line.startswith("*D_NET"):
                key, total = line.split()[1:3]
                name = name_map.get(key, plain_name(key))
                section = None
                if names is not None and name not in names:
                    net = None
                    continue
                if scale_cap is None:
                    raise InputError(f"{path}: no C_UNIT line before the nets")
                net = nets[name] = {"cap": float(total) * scale_cap, "res": 0.0, "pins": 0}
            elif net is None:
                continue
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "conn" and line.startswith(("*I", "*P")):
                net["pins"] += 1
            elif section == "res":
                words = line.split()
                if len(words) >= 4:
                    net["res"] += float(words[3]) * scale_res

    if scale_cap is None or scale_res is None:
        raise InputError(f"{path}: no C_UNIT or R_UNIT line")
    if not nets:
        raise InputError(f"{path}: no D_NET section")
    return nets


def check_one_layout(layout, extracted, what):
    """Fail unless nearly every net of the DEF is in the SPEF with the same number of pins."""
    paired = [name for name in layout if name in extracted]
    matched = [name for name in paired if layout[name]["pins"] == extracted[name]["pins"]]
    print(f"{what}: {len(layout)} nets in the DEF, {len(extracted)} in the SPEF, {len(paired)} paired, "
          f"{len(matched)} with the same pins")
    if len(matched) < 0.99 * len(layout):
        raise InputError("the DEF and the extracted SPEF are not of one layout")


def least_squares(rows, targets, weights):
    """Least squares with every coefficient kept at or above zero (active set)."""
    matrix = numpy.asarray(rows, dtype=float)
    target = numpy.asarray(targets, dtype=float)
    root = numpy.sqrt(numpy.asarray(weights, dtype=float))
    matrix = matrix * root[:, None]
    target = target * root
    free = list(range(matrix.shape[1]))
    coefficients = numpy.zeros(matrix.shape[1])
    while free:
        solution, *_ = numpy.linalg.lstsq(matrix[:, free], target, rcond=None)
        if (solution >= 0).all():
            coefficients[free] = solution
            break
        free.pop(int(numpy.argmin(solution)))
    return coefficients


def fit_nets(nets, columns, value):
    """Per-length values over the columns, with the error of each net relative to its target."""
    rows = numpy.asarray([[net["lengths"].get(column, 0.0) for column in columns] for net in nets])
    targets = numpy.asarray([value(net) for net in nets])
    coefficients = least_squares(rows, targets, 1.0 / targets ** 2)

    # Scale the values so that the median net is estimated exactly
    # Least squares on relative errors settles a few percent low, since an estimate can be far over but never
    # more than 100% under.
    coefficients /= numpy.median(rows @ coefficients / targets)
    errors = rows @ coefficients / targets - 1.0
    return coefficients, errors


def share_within(errors, bound=0.1):
    return float((numpy.abs(numpy.asarray(errors)) <= bound).mean() * 100.0)


def main():
    parser = argparse.ArgumentParser(description="Fit per-layer wire R and C to an extracted SPEF.")
    parser.add_argument("--def", dest="routed_def", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="extracted SPEF of the corner that setup is timed at")
    parser.add_argument("--placement-spef", required=True, help="placement estimate of the same layout at unit values")
    parser.add_argument("--lef", required=True, help="technology LEF, for the cut resistances")
    parser.add_argument("--run", required=True, help="name of the run the DEF and SPEF come from")
    parser.add_argument("--out", required=True, help="Tcl file of set_layer_rc and set_wire_rc lines")
    parser.add_argument("--report", help="fit report")
    args = parser.parse_args()

    try:
        print(f"fit_layer_rc: reading {args.lef}")
        cuts = read_lef_cuts(args.lef)
        print(f"fit_layer_rc: reading {args.routed_def}")
        layout = read_def_nets(args.routed_def)
        print(f"fit_layer_rc: reading {args.spef}")
        extracted = read_spef(args.spef, set(layout))
        print(f"fit_layer_rc: reading {args.placement_spef}")
        placement = read_spef(args.placement_spef, set(layout))
    except InputError as error:
        print(f"fit_layer_rc: FAIL: {error}")
        return 1

    # Pair the nets
    try:
        check_one_layout(layout, extracted, "fit_layer_rc")
    except InputError as error:
        print(f"fit_layer_rc: FAIL: {error}")
        return 1
    nets = []
    for name, net in layout.items():
        if name not in extracted or net["use"] in ("POWER", "GROUND"):
            continue
        net["name"] = name
        net["length"] = sum(net["lengths"].values())
        net["cap"] = extracted[name]["cap"]
        net["res"] = extracted[name]["res"]
        net["wire_res"] = net["res"] - sum(count * cuts[cut] for cut, count in net["vias"].items() if cut in cuts)
        if name in placement:
            length = placement[name]["cap"] * 1e3
            net["placement"] = {"length": length}
            net["placement_via_res"] = placement[name]["res"] - length
        nets.append(net)

    # Keep the long nets
    # Below 100 um a net's wire capacitance is mostly pin access and vias, which no value per length represents.
    signal = [net for net in nets if net["length"] >= FIT_MIN_LENGTH and net["use"] != "CLOCK" and net["cap"] > 0]
    clock = [net for net in nets if net["length"] >= FIT_MIN_LENGTH and net["use"] == "CLOCK" and net["cap"] > 0]
    unplaced = [net["name"] for net in signal + clock if "placement" not in net]
    if unplaced:
        print(f"fit_layer_rc: FAIL: {len(unplaced)} long nets, such as {unplaced[0]}, have no placement estimate")
        return 1
    print(f"fit_layer_rc: fitting over {len(signal)} signal and {len(clock)} clock nets of "
          f"{FIT_MIN_LENGTH:.0f} um or more")
    if len(signal) < 100 or not clock:
        print("fit_layer_rc: FAIL: too few long nets to fit")
        return 1

    # Fit each layer on the routed wires
    layer_cap, layer_cap_errors = fit_nets(signal, ROUTING_LAYERS, lambda net: net["cap"])
    layer_res, _ = fit_nets(signal, ROUTING_LAYERS, lambda net: net["wire_res"])

    # Fit signal and clock wires on the placement estimate's lengths
    # That estimate adds its own vias at the pins, so the wires are fitted to what extraction has beyond those.
    placed_signal = [dict(net, lengths=net["placement"]) for net in signal]
    placed_clock = [dict(net, lengths=net["placement"]) for net in clock]

    def beyond_vias(net):
        return max(net["res"] - net["placement_via_res"], 1e-3)

    signal_cap, signal_cap_errors = fit_nets(placed_signal, ["length"], lambda net: net["cap"])
    signal_res, _ = fit_nets(placed_signal, ["length"], beyond_vias)
    clock_cap, clock_cap_errors = fit_nets(placed_clock, ["length"], lambda net: net["cap"])
    clock_res, _ = fit_nets(placed_clock, ["length"], beyond_vias)

    if (layer_cap <= 0).any() or (layer_res <= 0).any():
        print("fit_layer_rc: FAIL: a layer has no positive fit")
        return 1

    # Report the fit
    lines = [f"Fit of {args.run}: {len(signal)} signal and {len(clock)} clock nets of {FIT_MIN_LENGTH:.0f} um or more",
             "",
             f"{'wire':<10}{'length um':>12}{'R ohm/um':>10}{'C fF/um':>10}{'C within 10%':>14}"]
    for index, layer in enumerate(ROUTING_LAYERS):
        length = sum(net["lengths"].get(layer, 0.0) for net in signal)
        lines.append(f"{layer:<10}{length:>12.0f}{layer_res[index]:>10.4f}{layer_cap[index] * 1e3:>10.4f}{'':>14}")
    lines.append(f"{'layers':<10}{sum(net['length'] for net in signal):>12.0f}{'':>10}{'':>10}"
                 f"{share_within(layer_cap_errors):>13.1f}%")
    for label, group, res, cap, errors in (("signal", placed_signal, signal_res, signal_cap, signal_cap_errors),
                                           ("clock", placed_clock, clock_res, clock_cap, clock_cap_errors)):
        length = sum(net["lengths"]["length"] for net in group)
        lines.append(f"{label:<10}{length:>12.0f}{res[0]:>10.4f}{cap[0] * 1e3:>10.4f}{share_within(errors):>13.1f}%")
    lines.append("")
    lines.append("Layer rows are per routed um, signal and clock rows per um of the placement estimate. "
                 "R is without the vias that each estimate adds.")
    for line in lines:
        print(line)

    # Write the Tcl
    kilo = 1e-3
    with open(args.out, "w") as out:
        out.write(f"# Made by scripts/fit_layer_rc.py from {args.run}\n")
        out.write("# Resistance in kOhm and capacitance in pF, per um for wires.\n\n")
        out.write("# Routed wires, for global-route estimates\n")
        for index, layer in enumerate(ROUTING_LAYERS):
            out.write(f"set_layer_rc -layer {layer} -resistance {layer_res[index] * kilo:.5e} "
                      f"-capacitance {layer_cap[index]:.5e}\n")
        out.write("\n# Placement estimates\n")
        out.write(f"set_wire_rc -signal -resistance {signal_res[0] * kilo:.5e} -capacitance {signal_cap[0]:.5e}\n")
        out.write(f"set_wire_rc -clock -resistance {clock_res[0] * kilo:.5e} -capacitance {clock_cap[0]:.5e}\n")
        out.write("\n# Cuts, as extraction takes them from the technology LEF\n")
        for cut in CUT_LAYERS:
            out.write(f"set_layer_rc -via {cut} -resistance {cuts[cut] * kilo:.5e}\n")
    print(f"fit_layer_rc: wrote {args.out}")
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
