Run 36: release 2.2, five faults mended
=======================================

Release 2.2 mends five faults of the RTL that releases 1.0 to 2.1 share. It is its own sign-off level,
``jtp_bugfix``, with release 2.1's locked limits, and it was laid out once, as a new layout run on release
2.1's die with release 2.1's stages and settings, rather than as a functional ECO. The mend of the register
crossing takes the reset off 79 flops, which on a routed layout means swapping every one of them, and a
layout of this level takes about ten minutes here. The pin stage and the sign-off's frozen check keep
release 2.1's abstract. Run 36 was made in the working tree, and run 37 is the release run from a fresh
clone, which rebuilt run 36's layout byte for byte.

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

Run 36: the full sign-off
-------------------------

The full sign-off of the level, ``signoff run signoff/jtp_bugfix.toml -j 8 --record``, then ran on run
36's layout in the working tree in 1,855 s and wrote the level's 20 figures to ``runs/signoff.csv``
(commit d6f8dbf)::

    PASS  bench        16 of 16 items passed, 869 s
    PASS  gatesim      24 of 24 items passed, 1507 s
    PASS  drc          3 of 3 items passed, 1699 s
    PASS  rtl          7 of 7 items passed, 1726 s
    PASS  mutants      2 of 2 items passed, 1855 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jtp_bugfix: 31 passed; not applicable: levels, faults, record

The mutant draw caught 29 of 30 over all modules and 16 of 20 in control logic (bars 26 and 14). The
survivors are release 2.1's: 7, and 96, 99, 102 and 108 in control logic (*Verification plan*,
"Surviving mutants of release 2.2").

``make bugfix-correlation`` on the same layout and extraction::

    slack_correlation: 0 of 200 endpoints below the estimate less the 0.850 ns margin (estimate at most +0.032 ns over extracted): PASS
    slack_correlation: 0 of 200 endpoints below the estimate less the 0.690 ns margin (estimate at most +0.064 ns over extracted): PASS
    slack_correlation: 0 of 200 endpoints below the estimate less the 0.050 ns margin (estimate at most -0.151 ns over extracted): PASS
    rc_correlation: 48.5% of 7945 nets over 100 um within 10% of extracted wire capacitance, target at least 90%: MISS

The setup optimism over the worst 200 endpoints was 0.179 ns at placement, 0.073 ns at the clock tree and
0.008 ns at global routing, against margins of 0.85, 0.69 and 0.05 ns, and the hold optimism 0.111, 0.034
and 0.043 ns against 0.14, 0.15 and 0.06 ns. ``make bugfix-gate-enables`` read enable slacks at the slow
corner of 5.098 to 5.304 ns on the eight slot gates, 2.417 ns on the chip bus gate, 8.102 and 7.914 ns on
the two symbol gates and 3.649 to 3.653 ns on the four gates that synthesis inferred.

Run 37: the release run
-----------------------

A fresh clone of commit 1822211, with an empty build folder and an empty home folder, ran ``make signoff
SIGNOFF_FLAGS=--record`` in 2,310 s (39 min). It built release 2.1's layout, as the abstract that the
level must keep, and release 2.2's, wrote release 2.2's views and ran its sign-off at eight threads beside
the own checks::

    bugfix_views exit 0
    bugfix_checks exit 0
    bugfix_tests_unmended exit 0
    bugfix_crossing_watch exit 0
    bugfix_signoff exit 0
    bugfix_equivalence exit 0
    bugfix_correlation exit 2
    bugfix_gate_enables exit 0

    SIGNOFF PASS jtp_bugfix: 31 passed; not applicable: levels, faults, record

The correlation step exits with 2 because the capacitance figure misses, as on every release, and its
figures equal run 36's. The final DEFs of releases 2.1 and 2.2 equal those of the working tree (runs 34
and 36) byte for byte, the rebuilt LEF and Liberty views equal those in ``views/release_2.2``, and the 20
recorded figures equal those of commit d6f8dbf. The mutant draw and its survivors were those of run 36.
The release sign-off, ``signoff run signoff/jtp_bugfix.toml --release`` with an output folder of its own,
ran at six threads in the working tree at commit d6f8dbf on run 36's layout, which run 37 showed to be
the release's, beside run 37, and took 2,288 s::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS jtp_bugfix: 32 passed; not applicable: levels, faults

Extra DRC rules
---------------

The kit's extra rules ran once on run 36's GDS (``make bugfix-extra-drc``, the sign-off command with a copy
of the configuration that sets ``extra_rules = true``, in an output folder of its own), at commit f21f994
beside run 37's last steps::

    PASS  drc          3 of 3 items passed, 3993 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
        note: density was not checked

It ran 862 rules, and every deck (front, back, wells and six extra decks) reported 0 markers.

CI on a clean clone of commit f21f994 with an empty home folder passed in 927 s.

Not done
--------

Density was not checked, and the capacitance correlation stays open (``signoff/pending``).
