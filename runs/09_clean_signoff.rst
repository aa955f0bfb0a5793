Run 12: clean rebuild and recorded sign-off
===========================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of the repository, with an empty build
folder, from synthesis to GDS, the hand-off views, the own checks, the whole sign-off and the
correlation checks. The RTL is the frozen RTL. The final DEF is byte for byte the DEF of run 11, so the
flow repeats exactly from a clean checkout at four threads.

The sign-off's last line::

    SIGNOFF FAIL jtp (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The one failure is the pending row for ``record``: the run wrote ``runs/signoff.csv``, so nothing failed
under that row any more and the command asked for the row to be removed. The row is removed and the
figures committed with this record.

========================================  ==================================
Figure                                    Run 12
========================================  ==================================
Setup slack, worst mode and corner        +1.294 ns (func, slow)
Hold slack, worst mode and corner         +0.108 ns (fast)
Clock latency / skew (sign-off)           1.904 ns / 0.215 ns
Clock slew at the typical corner          78 ps
Power on the workload                     20.7 mW
Static IR drop                            0.08% (0.99 mV)
Cells synthesized / placed                48,901 / 67,531
Die                                       2413.28 x 1721.00 um
DRC markers, router markers               0, 0
Coverage, lines / branches                99.2% / 97.8%
Mutants caught, all / control             29 of 30 / 17 of 20
========================================  ==================================

Own checks, all passed: reset X check, scan shift through all eight chains, 98.6% of core flops gated,
idle power 2.9% of full load (0.365 mW against 12.621 mW, typical corner, placement wires), floorplan
and scan targets, and clock insertion delay and skew at both corners (slow 2.019 / 0.425 ns, fast
1.028 / 0.296 ns over 7,644 sinks with the seven SRAM clock pins).

Correlation::

    rc_correlation: 45.8% of 7843 nets over 100 um within 10% of extracted wire capacitance, target at least 90%: MISS
    slack_correlation: 0 of 200 endpoints below the estimate less the 0.310 ns margin (estimate at most +0.018 ns over extracted): PASS

The capacitance correlation stays open (``07_layer_rc_fit.rst``). The extra DRC rules of the kit and its
density rules were not run, and the IR check feeds the grid at every TopMetal1 pin of the block.
