Clock leaves round the SRAMs
============================

A dry run of ``make -n signoff`` on run 10 ran the own checks and the whole
sign-off for real, because make runs every recipe line that holds
``$(MAKE)`` even under ``-n``, and the sign-off command stood on such a
line. The Makefile now keeps it on a line of its own. The run is kept here,
since it is the only sign-off of run 10 (RTL after the sign-off of run 9).
It overwrote the report of run 9 in ``build/signoff/jtp``. Its last line::

    SIGNOFF FAIL jtp (not signed off): 28 passed; failed: clocks; open: record

All else passed, with +0.995 ns of setup and +0.082 ns of hold. Clocks
failed on slew::

    slew/func/typ_1p20V_25C: 168.6 ps (at most 150), u_sym1.launch_wdata[26]$_DFF_PP0_/CLK; 10 of 7724 pins over

Run 4 had failed in the same place (170 ps at ``u_sym1.launch_wdata[2]``),
and run 9 had 103 ps at its worst pin. The wrapper registers of u_sym1 stand
partly in the symbol channel and partly above u_sym0 (``05_tie_fanout.rst``).
The tree builder groups up to eight sinks by their distance in a straight
line, so a leaf can take registers on both sides of the macro, and its routed
net then runs round the macro's end. That is the likely cause. Run 10's
database was overwritten before its leaves were traced.

Fix
---

Leaf clusters are now at most 50 um across, less than the height of the
smallest SRAM (118.78 um), so no leaf can reach across a macro. Run 11 also
took the layer RC fitted to extraction and the stage margins derived from it
(``07_layer_rc_fit.rst``), so its figures move for both reasons.

============================================  ===========  ===========
Figure                                        Run 10       Run 11
============================================  ===========  ===========
Worst clock-pin slew, typical (sign-off)      168.6 ps     78.1 ps
Skew over every clk sink, slow (flow)         0.425 ns     0.425 ns
Insertion delay, slow (flow)                  1.952 ns     2.019 ns
Worst setup, slow (flow, extracted)           +1.025 ns    +1.283 ns
Worst hold (flow, extracted)                  +0.113 ns    +0.134 ns
Area, cells and SRAMs                         2,286,634    2,360,587
============================================  ===========  ===========

Sign-off with ``--only clocks,electrical,slack,routing`` passed all four on
run 11, with +1.294 ns of setup, +0.108 ns of hold, 0.215 ns of clock skew by
its own measure and 78.1 ps at the worst clock pin. Run 11 has had no whole
sign-off run.
