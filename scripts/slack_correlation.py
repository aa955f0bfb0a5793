#!/usr/bin/env python3
# Setup slack correlation

import argparse
import math
import sys


class InputError(Exception):
    pass


def read_slacks(path):
    """Slack (ns) of each endpoint by check, the stage margins and the source line of a slack file."""
    slacks = {"setup": {}, "hold": {}}
    margins = {}
    source = ""
    try:
        text = open(path, encoding="ascii", errors="replace")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with text:
        for number, line in enumerate(text, 1):
            words = line.rstrip("\n").split("\t")
            if line.startswith("#"):
                source = source or line[1:].strip()
            elif len(words) == 3 and words[0] == "margin" and words[1] in slacks:
                margins[words[1]] = float(words[2])
            elif len(words) == 3 and words[0] in slacks:
                try:
                    slack = float(words[2])
                except ValueError:
                    raise InputError(f"{path}:{number}: slack '{words[2]}' is not a number")
                if not math.isfinite(slack):
                    raise InputError(f"{path}:{number}: slack '{words[2]}' is not a number")
                slacks[words[0]][words[1]] = slack
            elif line.strip():
                raise InputError(f"{path}:{number}: cannot read '{line.strip()[:60]}'")
    if not slacks["setup"]:
        raise InputError(f"{path}: no setup endpoints")
    return slacks, margins, source


def main():
    parser = argparse.ArgumentParser(description="Hold the worst estimated setup slacks to their extracted values.")
    parser.add_argument("--estimate", required=True, help="slack file of the stage's estimate")
    parser.add_argument("--extracted", required=True, help="slack file of the extracted layout")
    parser.add_argument("--margin", type=float, help="setup margin of the stage, in ns; default the file's")
    parser.add_argument("--count", type=int, default=200, help="worst endpoints of the estimate")
    parser.add_argument("--worst", type=int, default=10, help="endpoints to list")
    args = parser.parse_args()

    try:
        print(f"slack_correlation: reading {args.estimate}")
        estimate, margins, source = read_slacks(args.estimate)
        print(f"slack_correlation: reading {args.extracted}")
        extracted, _, extracted_source = read_slacks(args.extracted)
    except InputError as error:
        print(f"slack_correlation: FAIL: {error}")
        return 1
    margin = args.margin if args.margin is not None else margins.get("setup")
    if margin is None:
        print(f"slack_correlation: FAIL: no setup margin given or in {args.estimate}")
        return 1
    print(f"slack_correlation: estimate: {source}")
    print(f"slack_correlation: extracted: {extracted_source}")

    # Take the worst endpoints of the estimate
    ends = sorted(estimate["setup"], key=estimate["setup"].get)[:args.count]
    missing = [end for end in ends if end not in extracted["setup"]]
    if len(ends) < args.count or missing:
        print(f"slack_correlation: FAIL: {len(ends)} setup endpoints in the estimate, "
              f"{len(missing)} of them not in the extracted file (first: {missing[0] if missing else '-'})")
        return 1

    # Compare each with its extracted slack
    differences = {end: estimate["setup"][end] - extracted["setup"][end] for end in ends}
    misses = [end for end in ends if extracted["setup"][end] < estimate["setup"][end] - margin]
    optimistic = max(differences.values())
    mean = sum(differences.values()) / len(differences)
    print(f"slack_correlation: worst {args.count} setup endpoints of the estimate: estimate less extracted "
          f"from {min(differences.values()):+.3f} to {optimistic:+.3f} ns, mean {mean:+.3f} ns")
    print(f"{'endpoint':<60}{'estimate':>10}{'extracted':>11}{'difference':>12}")
    for end in sorted(ends, key=differences.get, reverse=True)[:args.worst]:
        print(f"{end:<60}{estimate['setup'][end]:>10.3f}{extracted['setup'][end]:>11.3f}{differences[end]:>+12.3f}")

    # Measure the optimism that the stage margins are set from
    # Margins cover the worst endpoints of the estimate and those of extraction, because a path that the estimate
    # reads well but extraction does not is never repaired.
    for check in ("setup", "hold"):
        both = set(sorted(estimate[check], key=estimate[check].get)[:args.count])
        both |= set(sorted(extracted[check], key=extracted[check].get)[:args.count])
        both &= set(estimate[check]) & set(extracted[check])
        if both:
            worst = max(both, key=lambda end: estimate[check][end] - extracted[check][end])
            print(f"slack_correlation: {check} optimism over the worst {args.count} estimated and extracted "
                  f"endpoints: {estimate[check][worst] - extracted[check][worst]:+.3f} ns at {worst}, "
                  f"stage margin {margins.get(check, float('nan')):.3f} ns")

    verdict = "MISS" if misses else "PASS"
    print(f"slack_correlation: {len(misses)} of {args.count} endpoints below the estimate less the "
          f"{margin:.3f} ns margin (estimate at most {optimistic:+.3f} ns over extracted): {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
