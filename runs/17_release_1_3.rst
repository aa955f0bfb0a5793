Runs 24 and 25: release 1.3, the lost-gain bit and a revision field in metal alone
==================================================================================

Release 1.3 adds STATUS[24] LOST, a sticky overrun flag for GAIN, and INFO[11:8] REVISION, which reads 1
(*jtp interface*, "LOST and REVISION"). The change was made on the final database of release 1.2 with the
metal-only fix stage and the fix file ``eco/eco3_fix.tcl``, from spare cells of groups g30, g31 and g33,
with the base layers of release 1.2 unchanged. Run 24 built the fix in the working tree and ran its own
checks and sign-off. Run 25 is the release run: a fresh clone at commit 634bb1d with an empty build folder
and an empty home folder ran ``make signoff SIGNOFF_FLAGS=--record``, which rebuilt releases 1.0 to 1.2,
applied the fix and signed off all four, and then ``signoff run signoff/jtp_eco3.toml --release`` with an
output folder of its own.

Function and sources
--------------------

``jtp_control`` brings ``proc_finished`` out, ``jtp.v`` connects it, and ``jtp_regs`` holds two bits,
GAIN unread and LOST, with their next-state terms and the two read-data terms (*jtp specification*,
"Release 1.3 fix"). The RTL, model and testbench changes are patches in ``eco/`` on release 1.1's patched
sources. The LOST and REVISION checks run in the testbench's gain sweep run, after a core reset, since
the sign-off allows twelve runs. One GAIN read landed in a ready cycle and one clear in a set cycle::

    gain_sweep: the read at offset -8 was performed in the ready cycle: it returned the old GAIN and left the new slot unread
    gain_sweep: LOST cleared at offset -8, in the ready cycle: STATUS.LOST 1
    gain_sweep: slot after a GAIN read cut off by reg_rst_n: STATUS.LOST 0
    gain_sweep: GAIN reads performed in a ready cycle: 1, LOST clears in a set cycle: 1

Spares used
-----------

=====================  ================  =======================================================
Spare                  Cell              Function
=====================  ================  =======================================================
spare_g33_xor_0        sg13g2_xor2_1     captured_word[1] xor captured_word[2], the shared term
spare_g33_nand_0       sg13g2_nand2_1    not a STATUS access
spare_g33_nand_1       sg13g2_nand2_1    not a read of word 2 or 6
spare_g33_nor_0        sg13g2_nor2_1     a STATUS read
spare_g33_aoi_0        sg13g2_a21oi_1    not a write access (B1 on its tie)
spare_g33_nor_1        sg13g2_nor2_1     a STATUS write
spare_g33_oai_0        sg13g2_o21ai_1    not a clear of LOST (A2 on its tie)
spare_g33_mux_0        sg13g2_mux2_1     read data bit 24
spare_g33_inv_0        sg13g2_inv_2      next LOST
spare_g33_tap_0        sg13g2_buf_2      core reset tap, from ``net9110``
spare_g33_tap_1        sg13g2_buf_2      scan enable tap, from ``net7293``
spare_g33_flop_0       sg13g2_sdfrbpq_1  GAIN unread (``eco3_gain_unread``), chain 3
spare_g33_flop_1       sg13g2_sdfrbpq_1  LOST (``eco3_lost``), chain 2
spare_g30_nor_0        sg13g2_nor2_1     bits 1 and 2 clear, given the other bits clear
spare_g30_nand_0       sg13g2_nand2_1    not bits 0 and 3 to 9 clear
spare_g30_nand_1       sg13g2_nand2_1    not bits 1, 2 and 10 to 13 clear
spare_g30_nor_1        sg13g2_nor2_1     an INFO access
spare_g30_mux_0        sg13g2_mux2_1     read data bit 8
spare_g31_inv_0        sg13g2_inv_2      no slot ready
spare_g31_inv_1        sg13g2_inv_2      no GAIN read
spare_g31_nand_0       sg13g2_nand2_1    not unread after this cycle's read
spare_g31_nand_1       sg13g2_nand2_1    next GAIN unread
spare_g31_nor_0        sg13g2_nor2_1     set of LOST
spare_g31_aoi_0        sg13g2_a21oi_1    not next LOST
=====================  ================  =======================================================

That is 20 logic gates, 2 flops and 2 taps. No delay cell was needed. Both flops take their clock from
``clknet_leaf_51_clk``, an ungated leaf 40 um away that drove ``u_regs.access`` and
``u_regs.acknowledge``. ``build/eco3/reports/spares_used.txt`` lists every pin with its net, and the
picture ``doc/eco3_layout.png`` marks the 24 cells.

Nets touched and taken up
-------------------------

The fix touched 53 nets: 24 new (``eco3_*``) and 29 changed, which are the tapped release nets
(``_000558_``, the result gate's enable; ``u_regs.access``, ``u_regs.captured_write``,
``u_regs.captured_word[1]`` and ``[2]``, ``u_regs.captured_wdata[24]``; the decode nets ``eco1_word_hit``,
``eco1_read_access``, ``eco1_gain_read``, ``eco1_word_zero_low``, ``_middle`` and ``_high``; the old read
terms ``eco1_response_next_24`` and ``_8``; the clock leaf, the two tree nets of the taps; the scan nets
``u_regs.next_codes[53]`` and ``u_regs.next_codes[210]``) and 10 tie nets that lost inputs. The router took
up two more, ``net4772`` and ``net6814``. The sign-off counted 55 nets routed again, against its goal of
106, twice the fix's own 53.

Chains
------

``spare_g33_flop_0`` went into chain 3 between ``u_regs.next_codes[53]`` and
``u_regs.staging_code[2].value[21]``, and ``spare_g33_flop_1`` into chain 2 between
``u_regs.next_codes[210]`` and ``u_regs.staging_code[6].value[18]``, each behind its chain's lockup latch.
The hold buffer of each old link (``hold14232``, ``hold14051``) now serves the link out of the spare.
Chains 2 and 3 hold 969 flops and the other six 968, and the scan shift check passed on all eight. At
the fast corner the capture clocks come 0.015 to 0.019 ns early into the spares and 0.001 to 0.005 ns late
out of them. The stage's extracted hold slack in shift at the fast corner is +0.151 and +0.190 ns into the
spares and +0.277 and +0.293 ns out of them.

What failed on the way
----------------------

- A first fix put both flops in g30 on ``clknet_leaf_15_clk``, 10 um away. That leaf drives the clock
  gates of four staging codes, so it comes about 0.36 ns ahead of every register. The own clock check read
  0.796 ns of skew at the slow corner, against the limit of 0.6 ns. The fix now takes a leaf that drives
  flops alone.
- The second fix took in chain 3 a link whose hold buffer ``hold13963`` also drove the data input of
  ``u_control.codes[24]``. Moving the buffer's input to the spare moved that data path too, and the
  sign-off's gate-level runs on the layout netlist read wrong GAIN values (for example ``0103224f``
  against ``01032287``). The stage's timing and the own checks other than idle power did not see it, and
  the equivalence check had not been run on that layout. The fix now takes only a link whose delay cells
  drive the link alone.
- The first testbench ran the LOST checks as a thirteenth run, which the sign-off's design check refused
  (twelve at most). They now run in the gain sweep run after a core reset, with room for 80 slots.
- The release 1.0 testbench that the idle power check runs stops on the revision that INFO now reads, so
  ``make eco3-checks`` has its own copy of that check with the release 1.3 testbench.

Verdicts
--------

``make signoff SIGNOFF_FLAGS=--record`` took 77 min, with the four sign-offs side by side at three threads
each while the own checks ran::

    SIGNOFF PASS jtp: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS jtp_eco1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS jtp_eco2: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS jtp_eco3: 31 passed; not applicable: levels, faults, record

The release run of ``jtp_eco3``, 22 min at eight threads, compared all 22 recorded figures::

    SIGNOFF PASS jtp_eco3: 32 passed; not applicable: levels, faults

``make signoff`` ends with status 2 only because the four correlation steps miss the capacitance target,
which stays listed. The other 17 steps ended with status 0. Run 25 rebuilt the final DEFs of releases 1.0,
1.1 and 1.2 byte for byte as run 23 did, and that of release 1.3 equal to run 24's. The record rows of
``jtp_eco3`` in ``runs/signoff.csv`` are run 25's.

Frozen and equivalence checks
-----------------------------

From the sign-off of ``jtp_eco3``, against the final DEF of release 1.2::

    PASS  frozen       4 of 4 items passed
            pass base_layers: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=55
    PASS  equiv        6 of 6 items passed
            pass registers: 7746 of 7746 registers' next states proved equal to the synthesised netlist
            pass clocks: 7746 of 7746 registers' clocks and edges proved equal to the synthesised netlist

The synthesized netlist there is the release 1.3 RTL's, so the two spare flops are matched to
``gain_unread`` and ``lost``. ``make eco3-equivalence`` proved the layout netlist equivalent to the
release 1.3 RTL (exit 0), with registers free, which matches the spares by function.

Before and after
----------------

===========================================  ==================  ==================
Figure                                       Release 1.2         Release 1.3
===========================================  ==================  ==================
Worst setup slack, sign-off (ns)             +1.448              +1.448
Worst hold slack, sign-off (ns)              +0.070              +0.070
Clock latency / skew, sign-off (ns)          1.995 / 0.217       1.995 / 0.217
clk insertion / skew, slow (ns)              2.117 / 0.434       2.117 / 0.433
clk insertion / skew, fast (ns)              0.993 / 0.192       0.993 / 0.192
Power, typical corner, workload (mW)         20.28               20.29
Leakage, typical corner (mW)                 0.0161              0.0161
Static IR drop                               0.036% (0.44 mV)    0.036% (0.44 mV)
Idle / full load, typical, routed (mW)       1.706 / 16.599      1.712 / 16.606
Idle ratio                                   10.3%               10.3%
Core flops behind clock gates                98.6%               98.5% (2 ungated spares)
Registers                                    7,744               7,746
Wire length (um)                             3,359,193           3,364,240
Scan chains                                  8 x 968             2 x 969, 6 x 968
Capacitance correlation (nets > 100 um)      44.2% of 7,291      44.3% of 7,310
===========================================  ==================  ==================

Both columns are run 25. The sign-off's coverage and mutants of release 1.3 read 99.3% of lines, 98.0% of
branches, 29 of 30 and 17 of 20 mutants, with survivor 7 among them as before.

Own checks on the release 1.3 layout (``make eco3-checks`` and ``make eco3-checks-bad``), all passed::

    check-xprop, check-scan, eco3-chain-lengths, check-gating, eco3-idle-power, check-floorplan,
    check-clock-tree, check-xprop on the layout netlist, eco3-digest
    check-floorplan-spares-used-bad, check-floorplan-spares-bad, eco3-lost-bad, eco3-digest-bad
    scan: chain 2 length 969, first known bit after 969 edges, 0 of 256 bits wrong: ok
    gated_flops: 96 spare flops with a tied clock left out
    gated_flops: core flops gated 98.5%, target at least 90%: PASS
    idle_power: idle 1.712 mW, full load 16.606 mW, idle is 10.3% of full load, limit 15%: PASS
    clock_tree: slow: 7668 sinks (7 SRAM clock pins), insertion delay 2.117 ns (limit 2.7), skew 0.433 ns (limit 0.6): pass
    PASS  spare used: 24 spares listed in build/eco3/checks/inputs/spares_used.txt (2 aoi, 2 flop, 3 inv, 2 mux, 6 nand, 5 nor, 1 oai, 2 tap, 1 xor), 78 pins compared with the layout
    PASS  chain cover: 7746 flops, 0 on no chain, 0 on two, 0 without scan, 96 spare flops left out (0 on a chain), 2 used spare flops among the 7746
    base_digest: PASS: the cells and fill are those of the released layout
    rc_correlation: 44.3% of 7310 nets over 100 um within 10% of extracted wire capacitance: MISS

On the bad inputs the spare rules failed with ``spare ties`` and ``spare outputs`` for the list without
``spare_g33_xor_0``, and with ``spare used`` for its input B put back on its tie net. The testbench
rejected a clear that wins over a set and a ready-cycle read booked to the new slot.

Not done
--------

- Density rules and the kit's extra DRC rules were not run on release 1.3.
- No layer-by-layer comparison of release 1.3's GDS with release 1.2's was run. The sign-off's
  ``base_layers`` compares cells and fill by name and place in the DEF.
- The stage times only the touched nets. A fix that breaks an untouched path through a moved cell, as the
  second try did, is caught by equivalence and the gate-level runs, not by the stage.
- The capacitance correlation stays open.
