#!/usr/bin/env python3
# Bad inputs for the slack correlation

import os
import sys

ENDPOINT_COUNT = 250
MARGIN = 0.31


def write_slacks(path, source, slacks):
    with open(path, "w") as out:
        out.write(f"# {source}\n")
        out.write(f"margin\tsetup\t{MARGIN}\nmargin\thold\t0.17\n")
        for end, slack in slacks.items():
            out.write(f"setup\t{end}\t{slack:.4f}\n")


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    estimate = {f"u_lane.sum_q[{index}]/D": 0.2 + 0.01 * index for index in range(ENDPOINT_COUNT)}

    # Extract every endpoint 0.1 ns worse, and one of the worst 200 by more than the margin
    extracted = {end: slack - 0.1 for end, slack in estimate.items()}
    extracted["u_lane.sum_q[57]/D"] = estimate["u_lane.sum_q[57]/D"] - MARGIN - 0.05
    write_slacks(os.path.join(folder, "route.tsv"), "global-route estimate of a made-up layout", estimate)
    write_slacks(os.path.join(folder, "extracted.tsv"), "extraction of a made-up layout", extracted)

    # Garble one slack
    garbled = dict(extracted)
    garbled["u_lane.sum_q[3]/D"] = float("nan")
    write_slacks(os.path.join(folder, "garbled.tsv"), "extraction with a slack that is not a number", garbled)
    print(f"slack_correlation_bad: {ENDPOINT_COUNT} endpoints, one extracted {MARGIN + 0.05:.2f} ns below its estimate, "
          f"and a garbled file in {folder}")


if __name__ == "__main__":
    main()
