#!/usr/bin/env python3
"""Write sink lists whose skew is over the limit at the fast corner"""

import sys

folder = sys.argv[1]
for corner, spread in (("slow", 0.3), ("fast", 0.7)):
    with open(f"{folder}/sinks_{corner}.txt", "w") as stream:
        stream.write(f"# corner {corner}\n")
        stream.write("# spare flops with a tied clock 0\n")
        for index in range(16):
            arrival = 1.2 + spread * index / 15
            stream.write(f"{arrival:.4f} register u_bad.flop{index}/CLK\n")
        stream.write("1.3000 macro u_bad.gen_macro.u_macro/A_CLK\n")
