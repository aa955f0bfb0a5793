Run 0: first placement of the full RTL
======================================

The first complete RTL (all units, LANES = 2) was synthesized and taken through the floorplan, scan
swap, stitching and placement at 4 threads. It decided the core size and showed that the design is
about twice the planned cell count.

==============================  ===========================================
Figure                          Value
==============================  ===========================================
Cells, synthesized              59,379 (57,322 without buffers and ties)
Flip-flops                      7,813
Standard-cell area              0.871 mm2 (plan 0.65 mm2)
Cells placed                    66,287
Core                            2450.88 x 1742.58 um, 53.00% at the floorplan
Worst setup slack, slow corner  +0.696 ns (ideal clocks, platform wire RC)
Total negative slack            0
Global route                    14.1% average use, no overflow
Scan                            8 chains of 976 to 977 flops, 2 lockup latches
==============================  ===========================================

Lines from the placement report::

    worst slack  0.696  (u_spreader product register, then lane 0 multiplier)
    tns          0.000
    utilization  54.15%

The cell count is set by the multipliers. The kit has no full-adder cell, so a 16x16 multiplier
costs about 920 cells, and the lanes and the spreader hold sixteen of them. The response builder
was changed to write a word every two cycles (6,142 cells in place of 9,787), and the lanes' complex
multipliers are to use three real multiplies.

Not checked in this run: hold, the clock tree, and timing with wire RC fitted to this block's
extraction. The SRAM output pins report 448 capacitance violations that repair cannot fix, because
the kit's Liberty gives A_DOUT a maximum capacitance of 6.4e-14 pF.
