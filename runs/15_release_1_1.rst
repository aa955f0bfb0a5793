Runs 20 and 21: release 1.1, the slot gain register by functional ECO
=====================================================================

Release 1.1 adds the read-only register GAIN at 0x018 (G, eg and the slot number of the last processed
slot). It was made as a functional ECO on the routed layout of release 1.0, whose RTL, scripts and layout
stay as they are. Run 20 built the ECO in the working tree from the final database of run 19's sources.
Run 21 is the release run: a fresh clone at commit 357e969 with an empty build folder and an empty home
folder ran ``make signoff SIGNOFF_FLAGS=--record``, which rebuilt release 1.0, applied the ECO and signed
off both, and then ``signoff run signoff/jtp_eco1.toml --release`` with an output folder of its own.

What was added, and where
-------------------------

Synthesis of the patched RTL gives 22 registers that the layout lacks, ``u_control.last_gain[14:0]`` and
``u_control.last_exponent[6:0]``, each loaded from the reciprocal square root unit's ``gain`` and
``exponent`` registers behind the clock gate ``u_control.u_result_gate``, which also clocks SLOT_CYCLES
and STATUS.SLOT_NUMBER. GAIN[31:24] reads that STATUS.SLOT_NUMBER register. The ECO stage
(``flow/eco1.tcl``) found each of them in the new netlist and added:

=====================  =====  ====================================================================
Cells                  Count  Where, and why there
=====================  =====  ====================================================================
``sg13g2_sdfrbpq_1``   22     capture flops, on five leaves of the result gate's tree (3, 5, 5, 5
                              and 4 flops) between the reciprocal square root unit and the register
                              file, centred at (931, 1411) um
``sg13g2_nor4_1``,     6      decode of a read of word 6, beside ``u_regs.captured_word``
``sg13g2_and4_1``,
``sg13g2_nor2b_1``,
``sg13g2_and3_1``
``sg13g2_buf_2``       4      the decoded read to four groups of read-data terms, at most eight each
``sg13g2_a21o_1``      30     one AND-OR term in front of each used bit of ``u_regs.response_rdata``,
                              beside its flop, centred at (1074, 1624) um
=====================  =====  ====================================================================

The flops went beside the leaves of the gate whose enable they share, the leaf with room nearest the
flop's driver and its read-data term. A first trial hung them behind three new clock gates on the nearest
ungated clk leaves. Their clock then arrived at 0.99 ns at the slow corner against 1.77 to 2.19 ns for
every other sink, a skew of 1.2 ns against the limit of 0.6 ns, so that trial was dropped. A second
trial drove the four select lines from ``captured_word[2]`` directly, and the sign-off's electrical check
found that pin at a fanout of 9 against the kit's 8. The decoded read is now one gate that drives four
buffers. Legalization moved no new cell more than 67.3 um from its target.

Scan chains
-----------

Each new flop went between the two clk flops of a chain where it adds the least scan wire: 14 into
chain 2 and 8 into chain 3, with 132 um of scan wire in all. Flops then moved between neighbouring chains,
each time the clk flop whose move adds the least wire, until every chain held 968 flops. The 43 moves
(2 to 1: 4, 1 to 0: 2, 2 to 3: 7, 3 to 4: 12, 4 to 5: 9, 5 to 6: 6, 6 to 7: 3) shortened the chains by
7,011 um, because the flops nearest a slab's edge also had the longest links in their own chain. 151 scan
inputs were rewired.

=======  ===================  ===================
Chain    Release 1.0 flops    Release 1.1 flops
=======  ===================  ===================
0, 1     966                  968
2 to 7   965                  968
=======  ===================  ===================

Routing and repair
------------------

The edit changed 302 nets and took the wires off 240 of them. Incremental global routing and detailed
routing ended with no marker. The flow's routed ECO stage then found nothing to repair::

    eco: routed, worst setup slack 1.404 ns, worst hold slack 0.073 ns, worst hold slack in shift 0.073 ns
    eco: no violation on the routed layout, so nothing was changed

The final stage found 0 rule and 0 antenna violations. Run 20 took under two minutes from the routed
release to the GDS of release 1.1.

Run 21 rebuilt release 1.0 with the same final DEF and views as run 19, byte for byte, and the ECO layout
of run 20, byte for byte. The picture ``doc/eco1_layout.png`` marks the 62 new cells in red.

Verdicts
--------

``make signoff SIGNOFF_FLAGS=--record`` took 1 h 43 min at four threads::

    SIGNOFF PASS jtp: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS jtp_eco1: 31 passed; not applicable: levels, faults, record

The release run of ``jtp_eco1``::

    SIGNOFF PASS jtp_eco1: 32 passed; not applicable: levels, faults

It took 36 min, with the kit's extra rules left out as for release 1.0, and compared all 20 recorded
figures of ``jtp_eco1`` with ``runs/signoff.csv``. ``make signoff`` ends with status 2, because both correlation steps miss the capacitance target, which
stays listed. Every other step ended with status 0 (views, own checks, sign-off, equivalence, for each
release). The record rows of both levels in ``runs/signoff.csv`` are run 21's.

Frozen and equivalence checks
-----------------------------

From the sign-off of ``jtp_eco1``, against the final DEF of release 1.0::

    PASS  frozen       4 of 4 items passed
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
    figures: cells_added=62 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=323

The goals allow at most 0 cells moved, 124 added and 604 nets routed again, twice the edit's own count
of 62 cells and 302 nets. The router took up 21 nets beside the changed ones. The equivalence checks::

    PASS  equiv        6 of 6 items passed
            pass registers: 7744 of 7744 registers' next states proved equal to the synthesised netlist
            pass clocks: 7744 of 7744 registers' clocks and edges proved equal to the synthesised netlist

``make eco1-equivalence`` proved the layout netlist equivalent to the patched RTL (exit 0).

Before and after
----------------

===========================================  ==================  ==================
Figure                                       Release 1.0         Release 1.1
===========================================  ==================  ==================
Worst setup slack, sign-off (ns)             +1.449              +1.449
Worst hold slack, sign-off (ns)              +0.071              +0.070
Clock latency / skew, sign-off (ns)          1.993 / 0.218       1.995 / 0.217
clk insertion / skew, slow (ns)              2.115 / 0.433       2.117 / 0.433
clk insertion / skew, fast (ns)              0.993 / 0.193       0.993 / 0.192
Power, typical corner, workload (mW)         20.27               20.28
Static IR drop                               0.037% (0.44 mV)    0.036% (0.44 mV)
Idle / full load, typical, routed (mW)       1.703 / 16.592      1.705 / 16.594
Idle ratio                                   10.3%               10.3%
Core flops behind clock gates                98.6%               98.6%
Registers                                    7,722               7,744
Cells placed                                 61,348              61,410
Standard-cell area (um2)                     988,002             989,886
Wire length (um)                             3,316,403           3,348,766
Coverage, lines / branches                   99.2% / 97.8%       99.3% / 98.0%
Mutants caught                               29 of 30, 17 of 20  29 of 30, 17 of 20
Capacitance correlation (nets > 100 um)      44.3% of 7,233      44.3% of 7,291
===========================================  ==================  ==================

The release 1.0 column is run 19, which run 21 repeated figure for figure. The sign-off reads coverage,
mutants and the bench on the patched RTL and testbench for release 1.1. The idle figures of release 1.1
come from the release 1.0 testbench on the ECO layout (*Verification*, "Release 1.1").

Own checks on the ECO layout (``make eco1-checks``), all passed::

    check-xprop, check-scan, check-gating, check-idle-power, check-floorplan, check-clock-tree
    scan: chain 0 length 968, first known bit after 968 edges, 0 of 256 bits wrong: ok   (and chains 1 to 7)
    idle_power: idle 1.705 mW, full load 16.594 mW, idle is 10.3% of full load, limit 15%: PASS
    slack_correlation: 0 of 200 endpoints below the estimate less the 0.040 ns margin: PASS
    rc_correlation: 44.3% of 7291 nets over 100 um within 10% of extracted wire capacitance: MISS

The slack correlation of release 1.1 takes the global-route estimate from the ECO's routed database,
whose guides the incremental global routing wrote. The four-state check on the layout netlist, added to
``make eco1-checks`` after run 21 started, was run on run 20's identical layout and passed
(``XPROP PASS``, 2,314 samples of 7 outputs, none unknown).

Not done
--------

- No hold miss between two cells of release 1.0 arose, so repair with every such cell dont_touch is
  untried (design review, row 6.1).
- The kit's extra DRC rules and density rules were not run on release 1.1, as for a release of this
  size. The capacitance correlation stays open.
