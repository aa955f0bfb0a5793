Tie cells and limits after extraction
=====================================

Run 5 carried the fixes of run 4. Sign-off on it (``--only`` for placement,
antenna, electrical, slack, routing, exceptions and clocks) passed all but
electrical, with +0.654 ns of setup and +0.059 ns of hold::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer644/A 2.611 ns (at most 2.507),
                 rebuffer643/Y 2.525 ns (at most 2.507)

Both pins lie on a chain of inverters that starts at the one tie-high cell
of the netlist. That cell holds 1,772 reset pins of flops without a reset,
the SRAMs' A_BM and A_DLY pins and two data inputs, all over the die.
Timing-driven placement buffered it as one net, and one branch of the tree
ran from the symbol channel round u_sym0 to the rows above it (0.35 pF on an
``sg13g2_inv_1``).

Fix
---

Placement now gives every load of a tie cell its own tie cell
(``repair_tie_fanout``) before the first global placement, so that no tie
net is ever buffered. A first try put the command just before the repair
after placement, and found only 5 loads left on the tie nets, because
timing-driven placement had buffered them already. Before the first
placement it added 2,229 tie-high and 1,004 tie-low cells.

Run 6 had no tie tree, but its extraction showed one load over its limit::

    rebuffer5235/X                          0.30    0.31   -0.01 (VIOLATED)

The net runs from a hold cell above u_sym0 to a buffer in the symbol channel,
round the macro. Run 7 repaired slew and load once more after the timing
repairs, with 10% of each limit in hand, and then hold again. Its extraction
still had one net at its limit, made by that last hold repair::

    rebuffer3390/X                          0.30    0.30   -0.00 (VIOLATED)

It drives ``u_sym0.capture[11]``, which stood above u_sym0 while the SRAM's
pins face the channel below it.

Placement of the SRAM wrappers
------------------------------

Many launch and capture registers stand on the far side of their SRAM from
its pins: in run 7, 111 of the 139 of u_sym0 lay more than 120 um from its
pin edge, 109 of 141 of u_factor, 81 of 141 of u_resp1 and 74 of 139 of
u_sym1. Run 8 kept each wrapper's registers in a 40 um band of the channel
that its pins face. Its global routing failed with congestion: 12,281 gcell
edges were short of tracks, and the router found 1,198 nets that had to leave
the symbol channel (0 to 785 um by 116 to 232 um) across only 392 tracks.

The symbol channel is closed by u_sym0 and u_sym1 on its long sides and
opens only at its ends. With all 278 wrapper registers inside, every one of
their scan, reset, enable and clock nets has to leave through those ends as
well, and the clock tree already showed 615 ps of skew and 632 ps of slew at a
register in run 8. The bands were dropped again. Placing the wrappers
beside their pins needs wider channel mouths, which is a floorplan change.

Fix
---

The last repair of slew and load now comes after every timing repair of
global routing, that is after the hold repair in shift, with the same 10%
in hand.

=====================================  ===========  ===========  ===========  ===========
After extraction                       Run 5        Run 6        Run 7        Run 9
=====================================  ===========  ===========  ===========  ===========
Tie cells in the final netlist         --           3,228        --           3,250
Pins over a slew or load limit         2 (slew)     1 (load)     1 (load)     0
Worst setup, slow                      +0.808 ns    +0.928 ns    +0.819 ns    +1.307 ns
Worst hold                             +0.078 ns    +0.063 ns    +0.102 ns    +0.077 ns
=====================================  ===========  ===========  ===========  ===========

Run 8, with the wrapper bands, stopped at global routing and is left out.
Electrical passed in the sign-off of run 9 (``06_signoff.rst``).
