#!/usr/bin/env python3
# Spread of extracted net capacitance
#
# A study, not a check: it shows how closely any estimate made before detailed routing could follow the
# extraction. It fits the extracted capacitance of the long nets to what the routed layout itself gives,
# which no estimate before detailed routing knows as well: the routed length on each layer, and that length
# weighted with the routed wire density around it. The share of nets within the tolerance is then an upper
# bound for an estimate of the same form from placement or global routes.

import argparse
import sys

import numpy

from fit_layer_rc import InputError, ROUTING_LAYERS, open_text, plain_name, read_def_nets

TILES_UM = (5.0, 10.0, 20.0)


def read_spef_parts(path, names):
    """Ground and coupling capacitance (pF, pins excluded) of the named nets."""
    scale = None
    name_map = {}
    nets = {}
    net = None
    section = None
    with open_text(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and line[1:2].isdigit():
                key, value = line.split(None, 1)
                name_map[key] = plain_name(value.strip())
            elif line.startswith("*D_NET"):
                key, total = line.split()[1:3]
                name = name_map.get(key, plain_name(key))
                section = None
                net = None
                if name in names:
                    if scale is None:
                        raise InputError(f"{path}: no C_UNIT line before the nets")
                    net = nets[name] = {"total": float(total) * scale, "ground": 0.0, "coupling": 0.0}
            elif net is None:
                continue
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith(("*RES", "*CONN", "*END")):
                section = None
            elif section == "cap":
                words = line.split()
                if len(words) == 3:
                    net["ground"] += float(words[2]) * scale
                elif len(words) == 4:
                    net["coupling"] += float(words[3]) * scale
                else:
                    raise InputError(f"{path}: unread capacitance line: {line.strip()}")
    if not nets:
        raise InputError(f"{path}: none of the long nets is in it")
    return nets


def read_def_segments(path):
    """Routed wire segments (layer, x0, y0, x1, y1 in um) of every signal and clock net of a DEF."""
    units = None
    segments = {}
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
                elif words[0] == "NETS":
                    section = "NETS"
                continue
            if words[0] == "END" and words[1:2] == ["NETS"]:
                break
            statement.extend(words)
            if words[-1] != ";":
                continue
            if units is None:
                raise InputError(f"{path}: no UNITS line before the nets")
            name = plain_name(statement[1])
            use = "SIGNAL"
            wires = []
            index = 2
            layer = None
            last = None
            while index < len(statement):
                word = statement[index]
                if word == "+" and index + 1 < len(statement):
                    keyword = statement[index + 1]
                    if keyword == "USE":
                        use = statement[index + 2]
                        index += 3
                        continue
                    if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                        layer, last = statement[index + 2], None
                        index += 3
                        continue
                    index += 2
                    continue
                if word == "NEW":
                    layer, last = statement[index + 1], None
                    index += 2
                    continue
                if word == "RECT":
                    index = statement.index(")", index) + 1
                    continue
                if word == "VIRTUAL":
                    end = statement.index(")", index)
                    point = statement[index + 2:end]
                    last = (last[0] if point[0] == "*" else int(point[0]), last[1] if point[1] == "*" else int(point[1]))
                    index = end + 1
                    continue
                if word == "(":
                    end = statement.index(")", index)
                    if layer is not None:
                        point = statement[index + 1:end]
                        x = last[0] if point[0] == "*" else int(point[0])
                        y = last[1] if point[1] == "*" else int(point[1])
                        if last is not None and (x, y) != last:
                            wires.append((layer, last[0] / units, last[1] / units, x / units, y / units))
                        last = (x, y)
                    index = end + 1
                    continue
                index += 1
            if use not in ("POWER", "GROUND"):
                segments[name] = wires
            statement = []
    if not segments:
        raise InputError(f"{path}: no NETS section")
    return segments


def tile_pieces(wire, tile):
    """Split a straight wire into (column, row, length) pieces over square tiles."""
    _, x0, y0, x1, y1 = wire
    if y0 == y1:
        low, high = sorted((x0, x1))
        column = int(low / tile)
        while low < high:
            end = min(high, (column + 1) * tile)
            yield column, int(y0 / tile), end - low
            low = end
            column += 1
    else:
        low, high = sorted((y0, y1))
        row = int(low / tile)
        while low < high:
            end = min(high, (row + 1) * tile)
            yield int(x0 / tile), row, end - low
            low = end
            row += 1


def fit_share(rows, targets, bound):
    """Least squares on relative error, then the share of nets within the bound."""
    weights = 1.0 / targets
    coefficients, *_ = numpy.linalg.lstsq(rows * weights[:, None], targets * weights, rcond=None)
    errors = rows @ coefficients / targets - 1.0
    return coefficients, errors, float((numpy.abs(errors) <= bound).mean() * 100.0)


def main():
    parser = argparse.ArgumentParser(description="Spread of extracted net capacitance over the long nets.")
    parser.add_argument("--def", dest="routed_def", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="extracted SPEF of the same layout, without pin capacitance")
    parser.add_argument("--min-length", type=float, default=100.0, help="nets longer than this, in um")
    parser.add_argument("--tolerance", type=float, default=10.0, help="percent")
    args = parser.parse_args()
    bound = args.tolerance / 100.0

    try:
        print(f"cap_spread: reading {args.routed_def}")
        layout = read_def_nets(args.routed_def)
        segments = read_def_segments(args.routed_def)
        long_nets = sorted(name for name, net in layout.items()
                           if net["use"] not in ("POWER", "GROUND")
                           and sum(net["lengths"].values()) > args.min_length and name in segments)
        print(f"cap_spread: reading {args.spef}")
        parts = read_spef_parts(args.spef, set(long_nets))
    except InputError as error:
        print(f"cap_spread: FAIL: {error}")
        return 1
    names = [name for name in long_nets if name in parts and parts[name]["total"] > 0]
    if len(names) < 0.99 * len(long_nets):
        print(f"cap_spread: FAIL: only {len(names)} of {len(long_nets)} long nets are extracted")
        return 1

    total = numpy.array([parts[name]["total"] for name in names])
    ground = numpy.array([parts[name]["ground"] for name in names])
    coupling = numpy.array([parts[name]["coupling"] for name in names])
    lengths = numpy.array([[layout[name]["lengths"].get(layer, 0.0) for layer in ROUTING_LAYERS] for name in names])
    routed = lengths.sum(axis=1)
    print(f"cap_spread: {len(names)} nets over {args.min_length:.0f} um, routed on {', '.join(ROUTING_LAYERS)}")

    share = numpy.percentile(coupling / total * 100.0, [10, 50, 90])
    print(f"coupling to other nets, share of each net's capacitance: 10% {share[0]:.1f}%, "
          f"median {share[1]:.1f}%, 90% {share[2]:.1f}%")
    for label, values in (("total", total), ("ground", ground), ("coupling", coupling)):
        spread = numpy.percentile(values / routed * 1e6, [10, 50, 90])
        print(f"{label} capacitance per routed um: 10% {spread[0]:.1f}, median {spread[1]:.1f}, "
              f"90% {spread[2]:.1f} aF/um")

    # Fits on the routed lengths
    print(f"{'fit of':<12}{'to':<46}{'within ' + str(int(args.tolerance)) + '%':>10}{'5% to 95%':>20}")
    for label, target in (("total", total), ("ground", ground)):
        _, errors, within = fit_share(lengths, target, bound)
        low, high = numpy.percentile(errors, [5, 95]) * 100.0
        print(f"{label:<12}{'routed length per layer':<46}{within:>9.1f}%{f'{low:.1f}% to {high:.1f}%':>20}")

    # Fits on the routed lengths and the routed wire density around them
    for tile in TILES_UM:
        columns = int(max(x for wires in segments.values() for _, x0, _, x1, _ in wires for x in (x0, x1)) / tile) + 2
        rows_count = int(max(y for wires in segments.values() for _, _, y0, _, y1 in wires for y in (y0, y1)) / tile) + 2
        density = numpy.zeros((len(ROUTING_LAYERS), columns, rows_count))
        layer_index = {layer: index for index, layer in enumerate(ROUTING_LAYERS)}
        for wires in segments.values():
            for wire in wires:
                if wire[0] in layer_index:
                    for column, row, length in tile_pieces(wire, tile):
                        density[layer_index[wire[0]], column, row] += length
        matrix = numpy.zeros((len(names), 2 * len(ROUTING_LAYERS)))
        for row_index, name in enumerate(names):
            own = {}
            for wire in segments[name]:
                if wire[0] in layer_index:
                    for column, row, length in tile_pieces(wire, tile):
                        key = (layer_index[wire[0]], column, row)
                        own[key] = own.get(key, 0.0) + length
            for (layer, column, row), length in own.items():
                matrix[row_index, layer] += length
                matrix[row_index, len(ROUTING_LAYERS) + layer] += length * (density[layer, column, row] - length) / tile ** 2
        _, errors, within = fit_share(matrix, total, bound)
        low, high = numpy.percentile(errors, [5, 95]) * 100.0
        label = f"length per layer and routed density, {tile:.0f} um tiles"
        print(f"{'total':<12}{label:<46}{within:>9.1f}%{f'{low:.1f}% to {high:.1f}%':>20}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
