Run 13: clean rebuild with a passing sign-off
=============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of the repository at commit d1b7862, with an
empty build folder and an empty home folder, from synthesis to GDS, the hand-off views, the own checks,
the whole sign-off and the correlation checks. The RTL, constraints and flow are those of run 12. The whole run took
25 min 44 s at four threads, with the CI script running beside it for its first minutes.

The sign-off's last line::

    SIGNOFF PASS jtp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record row is not applicable because run 12's ``runs/signoff.csv`` is committed, and the run wrote it
again unchanged: every figure of run 13 equals run 12's, so the flow repeats exactly from a clean
checkout. The figure table of ``09_clean_signoff.rst`` therefore holds for run 13 as it stands
(setup +1.294 ns, hold +0.108 ns, 48,901 / 67,531 cells, 20.7 mW, 0.08% IR drop, 0 DRC markers).

Own checks, all passed, with the same figures as run 12. Correlation::

    rc_correlation: 45.8% of 7843 nets over 100 um within 10% of extracted wire capacitance, target at least 90%: MISS
    rc_correlation: with pin capacitance added to both, 59.5% of nets are within 10% (for reference only)

so the capacitance target stays open (``signoff/pending``), and the slack correlation passes as in run 12.

What the sign-off left out
--------------------------

The run's notes, each as the command printed it, so that what was not checked stands here plainly:

- drc: the kit's extra rules were not run (``decks.extra_rules`` is false in a design of over 10,000
  cells); density was not checked; the router's checker skips some LEF58_ENCLOSURE rules of the LEF.
- lvs and macros: the kit's SRAMs are black boxes, not checked inside.
- equiv and rtl: compared only with scan_en = 0; the scan outputs were not compared. In the rtl check,
  443 of 25,382 compare points rest on 20,000 random cycles, not a full proof (lane products). The
  project's own equivalence run (``make equivalence``, in CI) proves the placed netlist equal to the RTL.
- crossings: structure only; Gray coding, pulse widths and the data's stability are left to the bench.
  rst_n is listed with a reason and not verified.
- power: the activity comes from a run without cell delays, so glitch power is left out.
- ir: static, with ideal supplies at the block's TopMetal1 pins.
- corners: the extraction rules are nominal only; the slow and fast corners scale their capacitance by
  1.12 and 0.88.
- electrical: 448 listed SRAM pins are held to the constraints' limits in place of their own; nets with a
  non-default rule were held to the LEF's spacing.
- timing: mode shift only shifts the scan chains and was not searched for other paths.
- mutants: four survivors (7, 96, 99, 108), listed in the verification plan; three mutants were set aside
  by the command's rule and redrawn (15, 95, 102).

Spread of the extracted capacitance
-----------------------------------

``make cap-spread`` (``scripts/cap_spread.py``) read run 13's routed DEF and its slow-corner extraction, to
see how much of the capacitance of the 7,843 nets over 100 um any estimate before detailed routing could
follow. It fits the extracted capacitance to what the routed layout itself gives, which is more than a
placement or global-route estimate knows, so its shares are upper bounds for estimates of the same form::

    coupling to other nets, share of each net's capacitance: 10% 2.7%, median 24.6%, 90% 47.8%
    total capacitance per routed um: 10% 123.5, median 161.8, 90% 209.0 aF/um
    ground capacitance per routed um: 10% 100.7, median 118.5, 90% 134.9 aF/um
    coupling capacitance per routed um: 10% 3.4, median 39.7, 90% 98.5 aF/um
    fit of      to                                            within 10%           5% to 95%
    total       routed length per layer                            33.5%     -32.2% to 32.5%
    ground      routed length per layer                            63.8%     -19.4% to 18.6%
    total       length per layer and routed density, 5 um tiles     59.6%     -20.5% to 18.9%
    total       length per layer and routed density, 10 um tiles     56.6%     -21.5% to 19.5%
    total       length per layer and routed density, 20 um tiles     55.6%     -22.3% to 20.3%

Read as follows:

- Even with each net's exact routed length on each layer, one value per layer puts only 33.5% of the long
  nets within 10% of extracted. The fitted global-route estimate does better (45.8%), because it
  reads the global routes' own lengths, but a table per layer is the form that the router's estimate
  takes, and this is its ceiling on exact lengths.
- The coupling to neighbouring nets varies from almost none to almost half of a net's capacitance. A
  model that also weights each net's length with the routed wire density around it, in tiles of 5 to
  20 um, still places at most 59.6% within 10%. Global-route usage is a coarser version of that density,
  so a congestion-aware estimate would not reach 90% on this block either.
- Ground capacitance alone, with coupling taken out, spreads by about 15% either way per layer (crossing
  wires above and below), and a table per layer puts 63.8% of nets within 10% of it.

No estimate before detailed routing that the flow could use was found to reach 90% of long nets within
10%, and none was built. The target stays open. The slack target, which is what the estimate is for,
holds with the 0.31 ns global-route margin.

Not checked
-----------

- The density fits use the wires of the routed layout, and were not repeated on global-route usage.
- Only the slow-corner extraction was studied.
