Sign-off of run 9
=================

Run 9 built the block from the RTL with gated wrapper, register and
controller flops (49,033 synthesized cells, 7,722 flops) through
``make gds`` in 1 min 50 s. Its global routes had no gcell edge short of
tracks (12 tracks over the held-back capacity on 11 edges), the router and
the final check found no marker and no antenna violation, and extraction in
the flow gave +1.307 ns of setup at the slow corner and +0.077 ns of hold at
the fast one.

The whole sign-off then ran once, alone, as
``signoff run signoff/jtp.toml -j 4``. It took 26 min, with at most 6.8 GB
in one process. Its last lines::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for jtp: run once with --record, and commit it
    SIGNOFF FAIL jtp (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check of the design passed: lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, antenna, power, ir, drc, lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions and goals. Record fails
because no run has yet written ``runs/signoff.csv``. It stands in
``signoff/pending`` until a run with ``--record`` is committed with the
layout that it measured.

Figures
-------

=================================  ==============================
Figure                             Sign-off of run 9
=================================  ==============================
Setup slack, func, slow            +0.797 ns
Setup slack, func, typical / fast  +2.812 ns / +3.459 ns
Hold slack, fast (func and shift)  +0.067 ns
Hold slack, slow                   +0.227 ns
Mean clock arrival, clk, slow      1.682 ns
Clock skew, clk (sign-off)         0.289 ns
Clock slew (typical)               103 ps
Port skew                          0.151 ns
Router markers, DRC markers        0, 0
Power on the workload              19.62 mW
Static IR drop                     0.04% (0.51 mV)
Die                                2411.36 x 1724.78 um
Placed cells, cell area            62,865, 1,003,601 um2
Utilization                        55.98%
Slot cycles (2 lanes)              31,836
=================================  ==============================

The flow's own reading of the tree over every sink of clk, the seven SRAM
clock pins included, is an insertion delay of 1.319 to 1.777 ns and a
skew of 0.459 ns at the slow corner, against the targets of 2.7 ns and
0.6 ns. The SRAM clock pins are the earliest sinks (1.319 to 1.456 ns).

Own checks
----------

``make own-checks`` ran after the sign-off, on the synthesized and placed
netlists of run 9, in 4 min 27 s. All four passed:

===================  =====================================================
Check                Result
===================  =====================================================
check-xprop          no unknown control output, RTL and synthesized netlist
check-scan           every chain shifts its pattern in exactly its length
check-gating         7,527 of 7,637 clk flops behind clock gates (98.6%)
check-idle-power     idle 0.365 mW, full load 12.523 mW, 2.9% (limit 15%)
===================  =====================================================

What was not checked
--------------------

- The layout of run 10. ``rtl/jtp_solve.v`` and ``rtl/jtp_spreader.v``
  changed after the sign-off of run 9, so its views no longer match the RTL.
  Run 10 rebuilt them with the same flow (no router marker, +1.025 ns of
  setup and +0.113 ns of hold after extraction) and has had no sign-off run.

- The kit's extra DRC rules (``[decks] extra_rules = false``) and the
  density rules. No metal fill was added.
- The inside of the SRAMs, which drc and lvs take as the kit's black boxes.
- IR drop with real feed points: the grid was fed at all 63 TopMetal1 pin
  shapes, which makes the drop small by construction.
- Hold at the fast corner has 0.067 ns, the thinnest margin of the run. The
  worst ends are SRAM inputs (u_factor, u_sym1, u_est0), whose wrapper
  registers often stand on the far side of their SRAM
  (``05_tie_fanout.rst``).
