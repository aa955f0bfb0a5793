Run 36: release 2.2, five faults mended
=======================================

Release 2.2 mends five faults of the RTL that releases 1.0 to 2.1 share. It is its own sign-off level,
``jtp_bugfix``, with release 2.1's locked limits, and it was laid out once, as a new layout run on release
2.1's die with release 2.1's stages and settings, rather than as a functional ECO. The mend of the register
crossing takes the reset off 79 flops, which on a routed layout means swapping every one of them, and a
layout of this level takes about ten minutes here. The pin stage and the sign-off's frozen check keep
release 2.1's abstract. Run 36 was made in the working tree, and no release run from a fresh clone was made.

Causes and mends
----------------

All five mends are in ``eco/bugfix_rtl.patch``.

1. ``u_control`` judged a ready slot as passed at an age (STROBE_COUNT - N) of 1 to 127, so a slot at
   diff 128 waited. The age test now takes 1 to 128.
2. A slot was offered to the strobe only once it had been READY for a cycle, so chip_slot_ready rose in
   R+2 and a strobe in R+1 was an underrun. The slot is now offered from its next state, and
   chip_slot_ready is high from R+1. The spreader's clock gate is already open in R+1, because its enable
   is loaded from the next bank state.
3. The processing count started at 4 to reach chip_slot_ready in R+2, so SLOT_CYCLES read R - A + 2. It
   starts at 3 and reads R - A + 1. The workload's worst slot fell from 31,836 to 31,835 cycles.
4. ``u_regs.response_rdata`` was cleared by rst_n while the port could still load it on an acknowledge
   that it had already synchronized. It has no reset now.
5. ``u_regport.request_write``, ``request_addr`` and ``request_wdata`` were cleared by reg_rst_n while the
   core could still capture them on a request that it had already synchronized. They have no reset now.

The crossing waivers of ``signoff/jtp_bugfix.toml`` say that these words are held through the other
domain's reset.

Tests
-----

The five tests (``eco/bugfix_tb.patch``) each fail on release 2.1's RTL with their own error line and pass
on the mended RTL (*Verification plan*, "Release 2.2"). ``make bugfix-tests-unmended`` passed, and it
failed as it must when given the mended RTL in place of release 2.1's.

The first sign-off attempt listed the five tests as runs of their own and failed the design check (``17
runs (at most 12)``). They now run at the end of the existing runs closest to them. The second failed
``bench/inside`` on 31 places where the reset tests' watchers reached into the design, and the bench did
not build on any netlist, so power, IR, gate-level simulation and mutants could not run. The watchers now
stand in ``tb/crossing_watch.sv``, a second top that only the own checks run (``make
bugfix-crossing-watch``: 43 and 43 read trials and 20 and 19 write trials inside their windows, no word
changed).

Sign-off checks
---------------

Run 36's layout was judged by three ``--only`` runs of the sign-off in the working tree, on the same
layout: slack, electrical and frozen; the layout, deck, power and IR checks; and design, bench, coverage,
gate-level simulation, power, IR and goals after the testbench moved to the ports::

    PASS  frozen       3 of 3 items passed, 153 s
    PASS  slack        42 of 42 items passed, 187 s
    figures: period_ns=9.7656 setup_slack_ns=1.1809 hold_slack_ns=0.078545
    PASS  drc          3 of 3 items passed, 1501 s
    PASS  lvs          12 of 12 items passed, 1348 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 322 s
    PASS  coverage     3 of 3 items passed, 348 s
    PASS  gatesim      24 of 24 items passed, 604 s

================================  =======================  =======================
Figure                            Release 2.1 (run 34)     Release 2.2 (run 36)
================================  =======================  =======================
Setup / hold, sign-off            +0.973 / +0.083 ns       +1.181 / +0.079 ns
Power, typical corner             16.08 mW                 15.84 mW
Idle / full load                  1.647 / 12.958 mW        1.561 / 12.718 mW
Clock, slow (insertion / skew)    1.952 / 0.375 ns         2.002 / 0.481 ns
Clock, fast (insertion / skew)    0.969 / 0.214 ns         0.969 / 0.271 ns
Static IR drop, VDD / VSS         0.032% / 0.035%          0.030% / 0.041%
Worst slot of the workload        31,836 cycles            31,835 cycles
Synthesized cells                 49,862                   49,745
================================  =======================  =======================

``make bugfix-checks`` and ``make bugfix-checks-bad`` passed on run 36, and ``make bugfix-equivalence``
proved the layout netlist equal to the mended RTL. The LEF equals release 2.1's but for the pins'
antenna figures.

Not done
--------

The sign-off has not yet given a verdict on the level: its figures were never recorded (``--record``),
and the mutant, IR and power steps of the last ``--only`` run had not ended when the work stopped. No
release run from a fresh clone was made, the correlation figures and the gate enable report were not
taken on release 2.2, and density and the kit's extra DRC rules were not run.
