Runs 22 and 23: release 1.2, spare cells for metal-only fixes
=============================================================

Release 1.2 adds 49 groups of spare cells to the routed layout of release 1.1, so that a later fix can be
made in the metal and via layers alone. The function, RTL, model and testbench are those of release 1.1.
Run 22 built the ECO in the working tree on the final database of release 1.1 and ran the own checks, the
sign-off of ``jtp_eco2``, the metal-only trial and the kit's extra DRC rules on it. Run 23 is the release
run: a fresh clone at commit 50566ce with an empty build folder and an empty home folder ran
``make signoff SIGNOFF_FLAGS=--record``, which rebuilt releases 1.0 and 1.1, applied the release 1.2 ECO
and signed off all three, and then ``signoff run signoff/jtp_eco2.toml --release`` with an output folder
of its own.

What was added, and where
-------------------------

``flow/eco2.tcl`` found six standard-cell regions in the rows of release 1.1, laid a grid over each for a
radius of 195 um, moved the nearest node beside each of the six often-changed blocks and added four groups
where a row point was then left beyond the radius (*Layout flow*, "Spare cells"):

==============================  =====  ===================================================================
Group                           Place  Why there
==============================  =====  ===================================================================
g00 to g44                      grid   3 x 1, 3 x 3 and 3 x 1 in the west column, 3 x 7 in the middle
                                       column, 6 x 1 and 3 x 1 in the east column
g01, g12, g28, g30, g31, g41    block  beside the symbol intake, the estimate intake, the reciprocal
                                       square root, the register block, the sequencer and the spreader's
                                       output registers, each in place of a grid node
g45 to g48                      gap    row points left beyond 195 um, up to 264 um beside the sequencer
==============================  =====  ===================================================================

=========================  =====  ===================================================================
Cell                       Count  Use
=========================  =====  ===================================================================
sg13g2_sdfrbpq_1           98     two flops a group, every input tied low, out of the chains
sg13g2_nand2_1             98
sg13g2_nor2_1              98
sg13g2_inv_2               98
sg13g2_mux2_1              49
sg13g2_a21oi_1             49
sg13g2_o21ai_1             49
sg13g2_xor2_1              49
sg13g2_buf_4               49
sg13g2_buf_2               147    two taps for reset and scan enable and one clock buffer a group
sg13g2_dlygate4sd3_1       49
sg13g2_tielo               245    five a group, 1,764 inputs at most 8 a tie
=========================  =====  ===================================================================

The 833 logic cells are 1.33% of the 62,491 placed standard cells, and the 1,078 cells take 15,470 um2,
0.58% of the row area. Legalization put every spare cell within 63 um of its group's place. The worst
distance from a row point to the centre of its nearest group is 195.4 um in a straight line (from 10.1,
361.0 um to g03) and 276.2 um along the axes. Half the groups have a clk leaf with room for another load
within 18 um, and the worst three, in the west column's middle area, within 287 um. The picture
``doc/eco2_layout.png`` marks the spare cells in red.

Routing and repair
------------------

No pin of a release 1.1 cell changed, and the 245 tie nets were the only new nets. Incremental detailed
routing took up 153 nets of release 1.1 beside the new cells, 16 of them clock nets
(``scripts/rerouted_nets.py``). The flow's routed ECO stage found nothing to repair::

    eco: routed, worst setup slack 1.404 ns, worst hold slack 0.073 ns, worst hold slack in shift 0.073 ns
    eco: no violation on the routed layout, so nothing was changed

The final stage found 0 rule and 0 antenna violations, and the stage took under two minutes from the
routed release 1.1 to GDS. A first run 22 left the spares placed but not locked. The second review
(row 8.4) asked for them to be locked, which changed their placement status and nothing else: the digest
of every cell and its place, fill included, is the same before and after.

Verdicts
--------

``make signoff SIGNOFF_FLAGS=--record`` took 80 min, with the three sign-offs side by side at three
threads each while the own checks ran::

    SIGNOFF PASS jtp: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS jtp_eco1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS jtp_eco2: 31 passed; not applicable: levels, faults, record

The release run of ``jtp_eco2``, 40 min at four threads, compared all 22 recorded figures of
``jtp_eco2`` with ``runs/signoff.csv``::

    SIGNOFF PASS jtp_eco2: 32 passed; not applicable: levels, faults

It left the kit's extra rules out, as for releases 1.0 and 1.1 (see below for their own run).
``make signoff`` ends with status 2, because the three correlation steps miss the capacitance target,
which stays listed. Every other step ended with status 0 (views, the metal-only trial and its sign-off,
own checks, sign-off and equivalence of each release). Run 23 rebuilt the final DEFs of releases 1.0 and
1.1 byte for byte, and that of release 1.2 equal to run 22's. The record rows of ``jtp_eco2`` in
``runs/signoff.csv`` are run 23's, and the rows of the other two levels are unchanged.

Frozen and equivalence checks
-----------------------------

From the sign-off of ``jtp_eco2``, against the final DEF of release 1.1::

    PASS  frozen       4 of 4 items passed
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
    figures: cells_added=1078 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=398

The goals allow 0 cells moved, resized and removed, at most 2,156 added and 490 nets routed again, twice
the ECO's own 1,078 cells and 245 new nets. The equivalence checks::

    PASS  equiv        6 of 6 items passed
            pass registers: 7744 of 7744 registers' next states proved equal to the synthesised netlist
            pass clocks: 7744 of 7744 registers' clocks and edges proved equal to the synthesised netlist

The synthesized netlist there is release 1.1's, so the 98 spare flops, whose outputs are open, are not
among the registers. ``make eco2-equivalence`` proved the layout netlist equivalent to the patched RTL of
release 1.1 (exit 0). The goal figures of run 23 are those of run 22.

Before and after
----------------

===========================================  ==================  ==================
Figure                                       Release 1.1         Release 1.2
===========================================  ==================  ==================
Worst setup slack, sign-off (ns)             +1.449              +1.448
Worst hold slack, sign-off (ns)              +0.070              +0.070
Clock latency / skew, sign-off (ns)          1.995 / 0.217       1.995 / 0.217
clk insertion / skew, slow (ns)              2.117 / 0.433       2.117 / 0.434
clk insertion / skew, fast (ns)              0.993 / 0.192       0.993 / 0.192
Power, typical corner, workload (mW)         20.28               20.28
Leakage, typical corner (mW)                 0.0159              0.0161
Static IR drop                               0.036% (0.44 mV)    0.036% (0.44 mV)
Idle / full load, typical, routed (mW)       1.705 / 16.594      1.706 / 16.599
Idle ratio                                   10.3%               10.3%
Core flops behind clock gates                98.6%               98.6% (98 spare flops left out)
Cells placed                                 61,410              62,488
Standard-cell area (um2)                     989,886             1,005,355
Utilization                                  55.7%               56.1%
Wire length (um)                             3,348,766           3,359,193
Scan chains                                  8 x 968             8 x 968
Capacitance correlation (nets > 100 um)      44.3% of 7,291      44.2% of 7,291
===========================================  ==================  ==================

Both columns are run 23, whose releases 1.0 and 1.1 repeated runs 19 and 21 figure for figure, with the
same final DEFs byte for byte. The sign-off's coverage, mutants and bench are those of release 1.1 (99.3%
of lines and 98.0% of branches, 29 of 30 and 17 of 20 mutants, survivors 7, 96, 99 and 108).

Own checks on the release 1.2 layout (``make eco2-checks``), all passed::

    check-xprop, check-scan, check-gating, check-idle-power, check-floorplan, check-clock-tree,
    check-xprop on the layout netlist, eco2-digest, eco2-checks-bad, eco2-digest-bad
    scan: chain 0 length 968, first known bit after 968 edges, 0 of 256 bits wrong: ok   (and chains 1 to 7)
    gated_flops: 98 spare flops with a tied clock left out
    gated_flops: core flops gated 98.6%, target at least 90%: PASS
    idle_power: idle 1.706 mW, full load 16.599 mW, idle is 10.3% of full load, limit 15%: PASS
    clock_tree: slow: 7666 sinks (7 SRAM clock pins), insertion delay 2.117 ns (limit 2.7), skew 0.434 ns (limit 0.6): pass
    clock_tree: slow: 98 spare flops with a tied clock left out
    PASS  chain cover: 7744 flops, 0 on no chain, 0 on two, 0 without scan, 98 spare flops left out (0 on a chain)
    PASS  spare groups: 49 groups (g00 to g48), 49 wanted
    PASS  spare ties: 1764 inputs on 245 nets of sg13g2_tielo/L_LO, at most 8 loads a net (limit 8)
    PASS  spare outputs: 833 outputs of spare logic cells, 0 with a load
    PASS  spare dont_touch: 1078 of 1078 spare cells dont_touch in the database
    PASS  spare distance: worst 195.4 um, from the row point 10.1 361.0 to the centre of g03 at 143.8 503.4, limit 200 um over 71634 row points every 10 um
    base_digest: PASS: the cells and fill are those of the released layout
    slack_correlation: 0 of 200 endpoints below the estimate less the 0.040 ns margin: PASS
    rc_correlation: 44.2% of 7291 nets over 100 um within 10% of extracted wire capacitance: MISS

On the bad inputs the spare rules failed with ``spare ties`` for an untied input of ``spare_g07_xor_0``,
and with ``spare groups`` (48 of 49) and ``spare distance`` (259.0 um) for the layout without g45, and the
digest check failed on a layout with one filler moved by a site.

Metal-only trial
----------------

``make metal-fix-trial`` copied the final database of release 1.2 and ran ``flow/metal_fix.tcl`` with
``tests/cases/metal_fix_trial.tcl``. It took ``spare_g01_buf_0`` (sg13g2_buf_4), put its input on the net
``_019132_`` (two loads, every pin within 42 um of the buffer) and moved both loads behind it. The stage
lifted dont_touch on the spare and on the two loads for the edit and set it again, routed 3 nets and
found the 206,529 cells unchanged::

    metal_fix: 1 spares used (spare_g01_buf_0), dont_touch set again on them and on 2 other cells
    metal_fix: 206529 cells against 206529 at the start, 0 added, removed or changed in master, place, orientation or dont_touch
    metal_fix: _019132_: setup slow 7.577 ns, setup fast 8.763 ns, hold slow 1.069 ns, hold fast 0.392 ns

The net had +7.777 / +8.834 ns of setup and +0.857 / +0.315 ns of hold at the slow and fast corners
before. The block's worst slack stayed +1.404 ns setup and +0.073 ns hold in the flow's timing.
``signoff/jtp_metal_fix_trial.toml`` holds the result against the final DEF of release 1.2::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       1 of 1 items passed        (base_layers: 0 changes)
    PASS  routing      6 of 6 items passed        (0 violations, 0 of 62262 signal nets open, 0 shorts)
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3

The three nets routed again are ``_019132_``, the new net ``metal_fix_trial_buffered`` and the tie net
``spare_g01_low_3``. Runs 22 and 23 gave the same trial. The stage took 16 s, and the sign-off of the
trial 9 min. Two scratch fix files, not kept, made the stage stop: a spare flop given only D and Q
("takes no clock"), and a moved filler ("cells changed").

Extra DRC rules
---------------

The kit's extra rules ran once on the GDS of run 23 (``make eco2-extra-drc``, the sign-off command with a
copy of the configuration that sets ``extra_rules = true``, in an output folder of its own)::

    PASS  drc          3 of 3 items passed, 3802 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
        note: density was not checked

Every deck (front, back, wells and six extra decks) reported 0 markers. Run 22's GDS, before the spares
were locked, also gave 0 markers in 3,250 s.

Not done
--------

- No fix with a spare flop has been run, so the clock, reset and chain rule for a used flop and its
  clock taps are untried (design review, rows 7.4 and 8.5).
- The floorplan check's spare rules hold every spare free, so they need the list of used spares before
  they can run on a layout after a fix (row 8.9).
- Density rules were not run. The capacitance correlation stays open.
