#!/usr/bin/env python3
# Bad inputs for the capacitance correlation

import os
import sys

NET_COUNT = 20
CAP_PER_UM = 0.16e-3
RES_PER_UM = 0.45


def spef_header(out, cap_unit="1 PF"):
    out.write('*SPEF "ieee 1481-1999"\n*DESIGN "bad"\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n')
    out.write(f"*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n*T_UNIT 1 NS\n*C_UNIT {cap_unit}\n*R_UNIT 1 OHM\n\n")


def write_spef(path, lengths, scale):
    with open(path, "w") as out:
        spef_header(out)
        out.write("*NAME_MAP\n")
        for index in range(len(lengths)):
            out.write(f"*{index + 1} wire_{index}\n")
        out.write("\n")
        for index, length in enumerate(lengths):
            cap = CAP_PER_UM * length * scale(index)
            out.write(f"*D_NET *{index + 1} {cap:.6g}\n*CONN\n*I u_drive_{index}:Y O\n*I u_load_{index}:A I\n")
            out.write(f"*CAP\n1 u_load_{index}:A {cap:.6g}\n")
            out.write(f"*RES\n1 u_drive_{index}:Y u_load_{index}:A {RES_PER_UM * length:.4f}\n*END\n\n")


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    lengths = [150.0 + 20.0 * index for index in range(NET_COUNT)]

    # Write a layout of straight Metal3 nets
    with open(os.path.join(folder, "layout.def"), "w") as out:
        out.write("VERSION 5.8 ;\nDESIGN bad ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        out.write(f"NETS {NET_COUNT} ;\n")
        for index, length in enumerate(lengths):
            y = 10000 + 2000 * index
            out.write(f"    - wire_{index} ( u_drive_{index} Y ) ( u_load_{index} A ) + USE SIGNAL\n")
            out.write(f"      + ROUTED Metal3 ( 10000 {y} ) ( {10000 + int(length * 1000)} * ) ;\n")
        out.write("END NETS\nEND DESIGN\n")

    # Extract at the nominal value, and estimate every other net 30% high
    write_spef(os.path.join(folder, "extracted.spef"), lengths, lambda index: 1.0)
    write_spef(os.path.join(folder, "estimate.spef"), lengths, lambda index: 1.3 if index % 2 else 1.0)

    # Cut one extraction off after its header
    with open(os.path.join(folder, "truncated.spef"), "w") as out:
        spef_header(out)
    print(f"rc_correlation_bad: {NET_COUNT} nets, every other one estimated 30% high, and a truncated SPEF in {folder}")


if __name__ == "__main__":
    main()
