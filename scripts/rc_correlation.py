#!/usr/bin/env python3
# Net capacitance correlation

import argparse
import sys

import numpy

from fit_layer_rc import InputError, check_one_layout, open_text, plain_name, read_def_nets, read_spef


def read_pin_caps(path):
    caps = {}
    with open_text(path) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            name, value = line.rstrip("\n").split("\t")
            caps[plain_name(name)] = float(value)
    if not caps:
        raise InputError(f"{path}: no nets")
    return caps


def main():
    parser = argparse.ArgumentParser(description="Compare estimated net capacitance with extraction.")
    parser.add_argument("--def", dest="routed_def", required=True, help="routed DEF, for the nets' lengths")
    parser.add_argument("--estimate", required=True, help="SPEF of the global-route estimate")
    parser.add_argument("--extracted", required=True, help="extracted SPEF of the same layout")
    parser.add_argument("--pin-caps", help="each net's pin capacitance, from the router")
    parser.add_argument("--min-length", type=float, default=100.0, help="nets longer than this, in um")
    parser.add_argument("--tolerance", type=float, default=10.0, help="percent")
    parser.add_argument("--share", type=float, default=90.0, help="percent of nets that must be within tolerance")
    parser.add_argument("--worst", type=int, default=10, help="nets to list")
    args = parser.parse_args()

    try:
        print(f"rc_correlation: reading {args.routed_def}")
        layout = read_def_nets(args.routed_def)
        print(f"rc_correlation: reading {args.extracted}")
        extracted = read_spef(args.extracted, set(layout))
        check_one_layout(layout, extracted, "rc_correlation")
        print(f"rc_correlation: reading {args.estimate}")
        estimate = read_spef(args.estimate, set(layout))
        pin_caps = read_pin_caps(args.pin_caps) if args.pin_caps else {}
    except InputError as error:
        print(f"rc_correlation: FAIL: {error}")
        return 1

    # Pair the long nets
    long_nets = [name for name, net in layout.items()
                 if sum(net["lengths"].values()) > args.min_length and net["use"] not in ("POWER", "GROUND")]
    missing = [name for name in long_nets if name not in estimate or name not in extracted]
    if not long_nets or len(missing) > 0.01 * len(long_nets):
        print(f"rc_correlation: FAIL: {len(missing)} of {len(long_nets)} nets over {args.min_length:.0f} um "
              f"lack an estimate or an extraction")
        return 1
    names = [name for name in long_nets if name not in missing and extracted[name]["cap"] > 0]
    estimated = numpy.array([estimate[name]["cap"] for name in names])
    actual = numpy.array([extracted[name]["cap"] for name in names])
    errors = estimated / actual - 1.0
    bound = args.tolerance / 100.0
    share = float((numpy.abs(errors) <= bound).mean() * 100.0)

    # Report by kind of net
    print(f"rc_correlation: {len(names)} nets over {args.min_length:.0f} um")
    print(f"{'nets':<10}{'count':>8}{'median error':>14}{'5% to 95%':>20}{'within ' + str(int(args.tolerance)) + '%':>12}")
    for label, use in (("signal", False), ("clock", True), ("all", None)):
        picked = numpy.array([use is None or (layout[name]["use"] == "CLOCK") == use for name in names])
        if not picked.any():
            continue
        group = errors[picked]
        low, high = numpy.percentile(group, [5, 95]) * 100.0
        print(f"{label:<10}{int(picked.sum()):>8}{numpy.median(group) * 100.0:>13.1f}%"
              f"{f'{low:.1f}% to {high:.1f}%':>20}{(numpy.abs(group) <= bound).mean() * 100.0:>11.1f}%")

    # Report the loads with pins, for reference
    with_pins = [name for name in names if name in pin_caps]
    if with_pins:
        pins = numpy.array([pin_caps[name] for name in with_pins])
        loads = numpy.array([estimate[name]["cap"] for name in with_pins]) + pins
        actual_loads = numpy.array([extracted[name]["cap"] for name in with_pins]) + pins
        load_share = float((numpy.abs(loads / actual_loads - 1.0) <= bound).mean() * 100.0)
        print(f"rc_correlation: with pin capacitance added to both, {load_share:.1f}% of nets are within "
              f"{args.tolerance:.0f}% (for reference only)")

    # List the worst nets
    order = numpy.argsort(-numpy.abs(errors))[:args.worst]
    print(f"{'net':<60}{'length um':>11}{'estimate fF':>13}{'extracted fF':>14}{'error':>9}")
    for index in order:
        name = names[index]
        length = sum(layout[name]["lengths"].values())
        print(f"{name:<60}{length:>11.1f}{estimated[index] * 1e3:>13.2f}{actual[index] * 1e3:>14.2f}"
              f"{errors[index] * 100.0:>8.1f}%")

    verdict = "PASS" if share >= args.share else "MISS"
    print(f"rc_correlation: {share:.1f}% of {len(names)} nets over {args.min_length:.0f} um within "
          f"{args.tolerance:.0f}% of extracted wire capacitance, target at least {args.share:.0f}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
