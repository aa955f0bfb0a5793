Runs 26 to 29: release 2.0, the compact derivative
=================================================

Release 2.0 builds release 1.3's function again on every layer, on an outline at 65% starting
utilization in place of 53%, with every other target unchanged. The sources are release 1.3's (``rtl/``
with the release 1.1 and 1.3 patches), and INFO.REVISION reads 1. The derivative is its own sign-off level,
``jtp_compact``, whose locked limits replace the outline goal of ``jtp`` by a ceiling of 3,425,000 um2 on the
die area. Runs 26 to 28 were made in the working tree, run 29 is the release run from a fresh clone.

Run 26: the first placement
---------------------------

Run 26 took the synthesis of release 1.3 (49,221 cells, 883,076 um2 with every flop at its scan twin's area)
through the floorplan with the level's settings (``flow/compact/settings.tcl``, sourced after
``flow/settings.tcl`` by ``flow/level_stage.tcl``)::

    floorplan: die 2181.44 x 1558.46 um (1.400:1), core 2161.44 x 1538.46 um, utilization 65.00%
    floorplan: west column 718.22 um free between the pairs, east column factor band 234.24 um, response channel 294.84 um

It then placed the design, put 41 spare groups on the placement and built the tree, and was judged at
global route. The density map of the placement, in bins of 100 um, read 50 to 65% over most of the rows
and at most 77%, with the factor band at 29 to 65% and the response channel at 36 to 71%, so both hold
their registers at release 1.0's share of the east column. Global routing had no overflow. The tightest
gcells lay at the west edge beside u_sym0's bottom, 127% of what detailed routing can fill over 0.1% of the
die, the spot that was also tightest in release 1.3 (108%). The picture of the placement showed the middle
column filled and the channels used to their mouths. So the response-channel share stayed at release 1.0's
340 : 265, and run 26 went on to detailed routing with setup at +0.693 ns and hold at +0.087 ns at global
route. It routed with 0 rule and 0 antenna violations and +1.006 ns of setup in the flow's own extraction.

The integration check of run 26's pins found that the pin placer had ordered every edge afresh for the
new outline: 388 of the 403 signal pins stood in another order than in release 1.3.

Run 27: pins in release 1.3's order
-----------------------------------

A pin stage (``flow/compact/pins.tcl``) was added after the floorplan. It keeps the floorplan's own pin
shapes and deals them out along each edge in the order of ``flow/compact/pin_order.txt``, written by
``scripts/pin_order.py`` from release 1.3's final DEF. Run 27 routed clean with +1.333 ns of setup in the
flow, and its sign-off passed every check but ``record``, which needs the release run's figures. The own
floorplan check then failed one item, ``estimate pins``, on est_ready. The pin placer had put est_ready's centre 0.02 um inside the window's edge, so its shape reached 0.08 um
into u_est1's halo. It was there in run 26's floorplan as well.

Run 28: the released layout
---------------------------

The pin stage now moves any pin shape that reaches into a macro's halo inward by two tracks at a time,
past the other pins, before it deals the shapes out. Run 28 moved est_ready by 3.36 um and
fe_slot_strobe by 1.68 um, and kept release 1.3's order on every edge. Its own checks all passed and its
sign-off passed every check but ``record``. The run took about 10 minutes from the floorplan to the GDS at
four threads.

Run 29: the release run
-----------------------

A fresh clone of commit 120dbcc, with an empty build folder and an empty home folder, ran
``make signoff SIGNOFF_FLAGS=--record`` in 8,237 s (137 min). It rebuilt releases 1.0 to 1.3 and the
derivative, and ran the five sign-offs three at a time at three threads each, beside the own checks::

    signoff: 5 sign-off runs, at most 3 at a time at 3 threads each
    signoff: 17:06:57 starting jtp_compact
    signoff: 17:06:57 starting jtp
    signoff: 17:06:57 starting jtp_eco1
    signoff: 17:57:59 starting jtp_eco2
    signoff: 17:59:19 starting jtp_eco3

    SIGNOFF PASS jtp: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS jtp_eco1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS jtp_eco2: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS jtp_eco3: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS jtp_compact: 30 passed; not applicable: frozen, levels, faults, record

Every step of ``make signoff`` exited with 0 but the five correlation steps, which exit with 2 because the
capacitance figure misses on every release. The final DEFs of releases 1.0, 1.1, 1.2 and 1.3 equal those of
run 25 byte for byte, and the derivative's final DEF and its four committed views equal run 28's, so the
figures of run 28 below are run 29's as well. The sign-off's figures of ``jtp_compact`` were recorded in
``runs/signoff.csv``.

The release run, ``signoff run signoff/jtp_compact.toml --release`` with an output folder of its own, was
started at 18:52, while ``make signoff`` still ran its last correlation and equivalence steps on the other
releases, to save time; it reads only the derivative's files, which were final by then::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS jtp_compact: 31 passed; not applicable: frozen, levels, faults

It took 1,836 s at six threads.

The first three sign-offs took about 51 minutes beside the own checks, and the last two ran in the second
wave with one slot left free.

Before and after
----------------

===========================================  ==========================  ==========================
Figure                                       Release 1.3 (run 25)        Release 2.0 (run 28)
===========================================  ==========================  ==========================
Die                                          2413.28 x 1721.00 um        2181.44 x 1558.46 um
Die area                                     4,153,255 um2               3,399,687 um2 (-18.1%)
Core area                                    4,070,970 um2               3,325,289 um2
Utilization at the floorplan                 53.00%                      65.00%
Utilization after placement                  54.28%                      66.60%
Middle column                                804.32 um                   572.48 um
West column between the pairs                880.76 um                   718.22 um
Response channel / factor band               385.56 / 306.06 um          294.84 / 234.24 um
Placed cells (buffers, delay cells)          62,488 (8,990, 1,149)       61,978 (8,225, 1,200)
Spare groups (cells), worst distance         49 (1,078), 195.4 um        41 (902), 193.4 um
Wire length, sign-off                        3,364,240 um                3,480,200 um
Global-route overflow                        0                           0
Setup WNS / TNS, func, slow corner           +1.448 / 0 ns               +1.166 / 0 ns
Setup WNS, shift, slow corner                +19.149 ns                  +19.121 ns
Hold, func / shift, fast corner              +0.070 / +0.070 ns          +0.079 / +0.079 ns
clk insertion / skew, slow corner            2.117 / 0.433 ns            2.041 / 0.472 ns
clk insertion / skew, fast corner            0.993 / 0.192 ns            0.973 / 0.240 ns
Power, typical corner, workload              20.29 mW                    19.98 mW
Idle / full load, typical, routed            1.712 / 16.606 mW (10.3%)   1.597 / 16.250 mW (9.8%)
Core flops behind clock gates                98.5%                       98.5%
Static IR drop, VDD / VSS                    0.036% / 0.036%             0.035% / 0.034%
Capacitance correlation, nets > 100 um       44.3% of 7,310              47.3% of 7,586
Slack correlation, 200 worst endpoints       none below                  none below
Scan chains                                  2 x 969, 6 x 968            2 x 969, 6 x 968
===========================================  ==========================  ==========================

The buffers and delay cells include those of the spare groups (four buffers and one delay cell a group).
Setup and hold are the sign-off's, insertion delay and skew the own clock check's over every clk sink,
SRAM clock pins included. The worst setup path of release 2.0 runs from sym_valid to the symbol intake's
write data, where release 1.3's ran inside the spreader. The spare masters report of run 28 reads::

    clock setting sg13g2_buf_2 layout sg13g2_buf_2 same
    delay setting sg13g2_dlygate4sd3_1 layout sg13g2_dlygate4sd3_1 same

and every group has a clk leaf with room for another load within 87.3 um after the clock tree.

Own checks on the release 2.0 layout (``make compact-checks`` and ``make compact-checks-bad``), all passed::

    check-xprop, check-scan, compact-chain-lengths, check-gating, eco3-idle-power, compact-check-floorplan,
    compact-pin-order-check, check-clock-tree, check-xprop on the layout netlist
    compact-floorplan-bad, compact-floorplan-spares-bad, compact-pin-order-bad
    PASS  utilization at the floorplan: 65.00% of 3325289 um2 (target 65 +- 1% from flow/compact/settings.tcl)
    PASS  spare groups: 41 groups (g00 to g40), 41 wanted
    PASS  spare distance: worst 193.4 um, from the row point 805.0 13.2 to the centre of g15 at 949.5 141.8, limit 200 um over 51910 row points every 10 um
    pin_order: every edge keeps the order of flow/compact/pin_order.txt
    idle_power: idle 1.597 mW, full load 16.250 mW, idle is 9.8% of full load, limit 15%: PASS
    clock_tree: slow: 7668 sinks (7 SRAM clock pins), insertion delay 2.041 ns (limit 2.7), skew 0.472 ns (limit 0.6): pass

On the bad inputs the level's floorplan check failed release 1.3's layout with ``utilization at the
floorplan`` (53.00% against 65 +- 1%), the spare rules failed an untied spare input and a layout without
group g39 (worst distance 204.7 um), and the pin-order check failed the floorplan before the pin stage
(388 of 403 pins out of order). ``make compact-equivalence`` proved the layout netlist equal to release
1.3's RTL, and ``make compact-equivalence-placed`` the placed netlist.

Correlation
-----------

::

    rc_correlation: 47.3% of 7586 nets over 100 um within 10% of extracted wire capacitance, target at least 90%: MISS
    slack_correlation: 0 of 200 endpoints below the estimate less the 0.040 ns margin (estimate at most -0.177 ns over extracted): PASS

The capacitance figure misses as on every release and stands in ``signoff/pending``. The slack target
passes with the layer table and stage margins of releases 1.0 to 1.3, so neither was fitted again. The
report of the earlier stages shows one weakness that releases 1.0 to 1.3 did not have: at the clock tree,
3 of the 200 worst endpoints read more optimistic than the stage's setup margin of 0.13 ns allows, by up to
0.294 ns, on the symbol intake's write data. The clock tree's setup repair could therefore stop short on
those paths. It has no effect on this layout, whose setup slack is +1.166 ns, and the margin was left as it
is.

The kit's extra DRC rules
-------------------------

``make eco3-extra-drc`` ran the kit's 862 extra rules on the release 1.3 GDS in 4,225 s and found no
marker. ``make compact-extra-drc`` ran them on run 28's release 2.0 GDS in 2,941 s, and they found no marker
either. Both runs took the sign-off's drc check alone with ``extra_rules`` turned on in a copy of the
configuration::

    PASS  drc          3 of 3 items passed, 2941 s
        note: density was not checked

Not done
--------

- Density rules were not checked on either layout.
- The stage margins and the layer RC table were not fitted to the derivative, since the slack target
  passes; the clock tree's margin is exceeded on 3 endpoints, as above.
- The capacitance correlation stays open.
