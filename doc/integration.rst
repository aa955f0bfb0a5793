Integration notes
=================

``jtp`` is a hard macro for the baseband chip. It precodes one carrier, so the chip holds one instance
for each carrier of the sector. Each instance is one flat level on IHP SG13G2 with its own clock trees,
power grid and scan chains, seven SRAMs inside, and one supply. The die of run 18 is 2413.28 x 1721.00 um.
Figures name the run that made them. Layout figures come from run 18, the layout of the release, and
sign-off figures from run 19, which rebuilt the sources of run 18 in a clean clone and signed them off.

Views
-----

``make views`` rebuilds every view from a clean checkout and writes them to ``build/final/views/``, with a
``README.txt`` that lists them. ``make views-commit`` copies the abstract and the three timing views to
``views/`` in the repository, which holds those of run 18. The sign-off checks that the committed views
equal the ones that ``make signoff`` rebuilds.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - View
     - File
     - Notes
   * - Layout
     - ``jtp.gds``
     - merged with the kit's cell and SRAM layouts, no metal fill
   * - Abstract
     - ``jtp.lef``
     - signal pins on Metal2 and Metal3, supply pins on TopMetal1
   * - Timing
     - ``jtp_slow.lib``, ``jtp_typ.lib``, ``jtp_fast.lib``
     - one view for each corner, each written in a session with that corner alone
   * - Netlist
     - ``jtp.v``, ``jtp_power.v``
     - without and with supply connections, with scan flops and stitched chains
   * - Parasitics
     - ``jtp.spef``, ``jtp_slow.spef``, ``jtp_fast.spef``
     - nominal extraction of the routed block with the kit's rules, which also serves the typical corner,
       and the slow and fast corners with 1.12 and 0.88 times its capacitance, as the sign-off extracts them
   * - Constraints
     - ``jtp_func.sdc``, ``jtp_shift.sdc``
     - the functional and the scan-shift mode, as the block was closed

.. list-table:: Corners
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Cells
     - SRAMs
     - Use
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - setup closure
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - clock slew limit, power
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - hold closure

Each timing view is timed with its corner's extraction, and the typical view with the nominal one. The
corner files carry their scaling in the capacitance unit (``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``),
so a tool that reads them must apply the unit's number.

The timing views are written from the functional constraints with propagated clocks and ``scan_en`` held
low, so they hold no scan-shift timing. They carry each clock's insertion delay as a clock-tree path, so a
tree builder that reads them balances the chip's tree to the registers inside the block. Setup and hold
at the inputs include the block's 5% on-chip variation, but the clock-to-output and clock-tree arcs do
not. Time the views with propagated clocks and a cell derate of 0.95 early and 1.05 late at the top.

Both constraint files source ``/opt/signoff/sdc.tcl``, which counts the port budgets from the mean clock
arrival at the block's registers. You need that file wherever you read them.

The table below reads the views of run 18 at each corner as a top would, against the port budgets, next
to the block's own slack at the same ports. For inputs the view gives the setup and hold that it asks
for, and for outputs the latest and earliest clock to output.

.. list-table:: Views of run 18 at the top (ns)
   :header-rows: 1
   :widths: 26 10 24 20 20

   * - Ports, budget
     - Corner
     - View: setup / hold, or clock to output max / min
     - Margin to budget, setup / hold
     - Block slack, setup / hold
   * - ``est_*`` inputs, 3.9
     - slow
     - 1.304 / 1.481
     - 2.173 / 0.352
     - 2.173 / 0.354
   * -
     - typical
     - 0.748 / 0.931
     - 3.501 / 0.206
     - 3.501 / 0.207
   * -
     - fast
     - 0.418 / 0.625
     - 4.277 / 0.110
     - 4.278 / 0.111
   * - ``sym_*`` inputs, 4.9
     - slow
     - 0.990 / 1.377
     - 1.488 / 0.466
     - 1.487 / 0.467
   * -
     - typical
     - 0.575 / 0.859
     - 2.675 / 0.285
     - 2.674 / 0.286
   * -
     - fast
     - 0.338 / 0.576
     - 3.357 / 0.159
     - 3.357 / 0.160
   * - ``fe_*`` inputs, 3.9
     - slow
     - 1.474 / 1.136
     - 1.999 / 0.703
     - 1.999 / 0.704
   * -
     - typical
     - 0.853 / 0.714
     - 3.393 / 0.428
     - 3.392 / 0.429
   * -
     - fast
     - 0.525 / 0.473
     - 4.168 / 0.265
     - 4.168 / 0.265
   * - ``reg_*`` inputs, 18 (reg_clk)
     - slow
     - 2.156 / -0.029
     - 19.093 / 0.373
     - 19.088 / 0.380
   * -
     - typical
     - 1.306 / -0.006
     - 20.110 / 0.205
     - 20.105 / 0.210
   * -
     - fast
     - 0.810 / -0.002
     - 20.700 / 0.119
     - 20.695 / 0.124
   * - ``est_ready``, 3.9
     - slow
     - 3.004 / 2.914
     - 4.291 / 0.638
     - 4.367 / 0.712
   * -
     - typical
     - 1.882 / 1.818
     - 4.774 / 0.365
     - 4.807 / 0.395
   * -
     - fast
     - 1.234 / 1.202
     - 5.053 / 0.224
     - 5.084 / 0.253
   * - ``sym_ready``, 4.9
     - slow
     - 3.434 / 3.329
     - 2.839 / 1.032
     - 2.916 / 1.106
   * -
     - typical
     - 2.133 / 2.058
     - 3.511 / 0.593
     - 3.543 / 0.623
   * -
     - fast
     - 1.385 / 1.349
     - 3.894 / 0.365
     - 3.925 / 0.394
   * - ``chip_*`` outputs, 5.3
     - slow
     - 3.531 / 2.501
     - 2.337 / 0.245
     - 2.465 / 0.320
   * -
     - typical
     - 2.153 / 1.574
     - 3.090 / 0.133
     - 3.123 / 0.163
   * -
     - fast
     - 1.371 / 1.036
     - 3.509 / 0.067
     - 3.539 / 0.096
   * - ``reg_*`` outputs, 18 (reg_clk)
     - slow
     - 1.109 / 0.964
     - 20.925 / 0.420
     - 20.954 / 0.437
   * -
     - typical
     - 0.685 / 0.599
     - 21.226 / 0.238
     - 21.246 / 0.255
   * -
     - fast
     - 0.448 / 0.395
     - 21.395 / 0.137
     - 21.408 / 0.141

Every budget is met at every corner. The view and the block agree within 0.05 ns everywhere except at
the clk outputs at the slow corner, where the view reads 0.074 to 0.128 ns worse than the block. The block
takes a credit for the clock reconvergence pessimism of its own tree, which a top timing the view cannot
take. The clock-to-output arcs carry no derate, so add the 5% cell derate at the top as above.

Outline and pins
----------------

The rows and sites count from the origin, so the die of run 18 runs from (0.08, 1.34) to
(2413.36, 1722.34) um in the block's own coordinates. The abstract takes its size from the origin
(2413.36 x 1722.34 um), which makes it 0.08 um wider and 1.34 um taller than the die. All coordinates
below are the block's.

Signal pins stand only where no macro backs onto the edge, so every port reaches logic without crossing
an SRAM. The stream pins stand in the estimate and the symbol channel, between the two macros of each
pair, beside the memories that they write. The south edge has none. Place the block so that its west
edge faces the channel estimator and the symbol source, and its east edge the transmit front end.

.. list-table:: Pins of run 18
   :header-rows: 1
   :widths: 10 10 44 36

   * - Edge
     - Layer
     - Ports
     - Span (um)
   * - West
     - Metal3
     - ``est_*`` (67 pins), in the estimate channel
     - y 1431.44 to 1489.40
   * - West
     - Metal3
     - ``sym_*`` (35 pins), in the symbol channel
     - y 163.88 to 219.32
   * - East
     - Metal3
     - ``chip_*``, ``fe_*`` (196 pins)
     - y 402.44 to 723.32
   * - North
     - Metal2
     - ``reg_*``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` (89 pins)
     - x 805.04 to 1229.36
   * - North
     - Metal2
     - ``scan_in[i]`` beside ``scan_out[i]``, chain 0 westmost (16 pins)
     - x 1261.04 to 1275.44

The spans are those of the pin centres in the final DEF. The LEF holds the place of every pin. The
abstract blocks Metal1 to TopMetal1 over the whole block, so the chip may route over it on TopMetal2
only.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. The SRAMs' array supply is joined to ``VDD`` inside. The
supply pins are the TopMetal1 straps of the block's grid, which run north to south over the whole core
height (y 11.12 to 1712.56 um). TopMetal2 is left to the chip, and you join the straps from it.

==========  ===========  ==========  ==========  ===========================================
Layer       Direction    Width (um)  Pitch (um)  Purpose
==========  ===========  ==========  ==========  ===========================================
TopMetal1   north-south  4.0         75.6        supply pins, 31 VDD and 32 VSS, VDD and VSS
                                                 alternating 37.8 um apart
Metal5      east-west    1.4         52.92       straps over the rows
Metal5      east-west    1.8         30          straps over each SRAM
Metal1      east-west    0.44        3.78        rails along the rows
==========  ===========  ==========  ==========  ===========================================

The specification holds the block's static IR drop to 2% on each rail (*jtp joint-transmission
precoder: specification*, "Power grid"). The sign-off reads 0.037% (0.44 mV) from the TopMetal1 pins inward
(run 19), with every strap fed at an ideal supply. Feed every strap from TopMetal2, and count the drop
of the chip's grid down to the straps against the chip's own limit.

The sign-off reads 20.3 mW on the testbench's workload (run 19). The project's own power check
reads the routed and extracted layout of run 18 at the typical corner, which is the sign-off's power
corner.

==============================  ==============  ============
Run 18, typical corner          Standard cells  SRAMs
==============================  ==============  ============
Full load (workload)            16.592 mW       1.722 mW
Idle                            1.703 mW        0.004 mW
==============================  ==============  ============

Idle draws 10.3% of full load in the standard cells, against a limit of 15%. Most of it is the clock
tree (1.400 mW idle), so the placement estimate of run 13, which had no tree, read only 2.9%.

Clocks
------

===========  ===========  ==================================================================
Clock        Period       Notes
===========  ===========  ==================================================================
clk          9.765625 ns  80 times the chip rate, from the same source as the front end's strobes
reg_clk      40 ns        asynchronous to clk, drives the register port only
===========  ===========  ==================================================================

The figures below are the latest clock arrivals after extraction at the slow corner, with the
constraints' 5% late derate. They are what the chip's tree has to match at the block's ``clk`` and
``reg_clk`` pins.

.. list-table:: Clock latency
   :header-rows: 1
   :widths: 46 30 24

   * - Sinks
     - Insertion delay
     - Run
   * - every sink of clk (7,644, SRAM clock pins included)
     - 1.764 to 2.189 ns, skew 0.425 ns
     - 18
   * - the seven SRAM clock pins
     - 1.764 to 1.779 ns
     - 18
   * - the clk registers at the ports (489)
     - 1.956 to 2.189 ns
     - 18
   * - every sink of reg_clk (85, the port registers included)
     - 0.510 to 0.519 ns, skew 0.009 ns
     - 18
   * - clk as the sign-off measures it
     - 1.993 ns, skew 0.218 ns
     - 19

All rows but the last come from the final stage's sink report (``build/final/reports/clock_sinks.txt``).
The port registers are those whose inputs an ``est_*``, ``sym_*`` or ``fe_*`` input reaches, or whose
outputs reach ``est_ready``, ``sym_ready`` or ``chip_*``, through logic without a register. The
specification allows at most 2.7 ns of insertion delay and 0.6 ns of skew over every sink of clk.

Port budgets
------------

Port budgets are external delays counted from the mean clock arrival at the block's registers, midway
between early and late. On run 18 that is 1.998, 1.260 and 0.833 ns for clk and 0.490, 0.309 and
0.208 ns for reg_clk at the slow, typical and fast corners. Every input is timed as driven by
``sg13g2_buf_4`` and every output as loaded with 10 fF. The minimum external delay is 0 on every port,
so an input must not change before the clock edge reaches the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 26 12 22 20 20

   * - Ports
     - Clock
     - External, each way
     - Left inside
     - Edge
   * - ``est_*``
     - clk
     - 3.9 ns
     - 5.57 ns
     - west
   * - ``sym_*``
     - clk
     - 4.9 ns
     - 4.57 ns
     - west
   * - ``fe_*`` (in)
     - clk
     - 3.9 ns
     - 5.57 ns
     - east
   * - ``chip_*`` (out)
     - clk
     - 5.3 ns
     - 4.17 ns
     - east
   * - ``reg_*``
     - reg_clk
     - 18 ns
     - 21.7 ns
     - north
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` in the functional mode
     - clk
     - 2.44 ns (25% of the period)
     - 7.02 ns
     - north
   * - every port in scan shift
     - shift clock
     - 10 ns (25% of 40 ns)
     - 29.7 ns
     - all

Every output is driven from a flip-flop, and no path runs from an input to an output without a
register. The register port crosses into the clk domain inside the block by two-stage synchronizers, so
the chip needs nothing between the two clocks.

Resets
------

Both resets are asynchronous and active low. Each asserts at once and is released through a two-flop
synchronizer of its own domain, so you can reset either domain alone. Inside the block the path from
each reset pin to its synchronizer is held to one core period, and no hold check applies to it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - What it does alone
   * - ``rst_n``
     - Frees every bank and drops every slot. STROBE_COUNT, CONTROL, the staging and pending sets, STATUS
       and SLOT_CYCLES become 0, so software must set up the slot parameters, commit them and set
       CONTROL.ENABLE again. The stream ready outputs, ``chip_valid`` and ``chip_slot_ready`` are low and
       ``chip_data`` is 0. A register request waits and is performed after the reset. The register-port
       front end keeps its state.
   * - ``reg_rst_n``
     - Holds ``reg_ack`` and ``reg_rdata`` at 0 and ignores requests. The core, its registers, streams and
       slots go on unaffected. reg_clk may stop, or start after clk, while ``reg_rst_n`` is low.

The core leaves reset at the second rising edge of clk after ``rst_n`` rises, and the register port at
the second rising edge of reg_clk after ``reg_rst_n`` rises. *jtp interface*, "Resets", gives every case.

Test
----

In scan shift, ``scan_en`` and ``test_mode`` are 1 and the tester drives ``clk`` and ``reg_clk`` from one
25 MHz shift clock. ``test_mode`` selects the raw resets in place of the synchronized ones, so the tester
controls them, and ``scan_en`` is the test enable of every clock gate. In the functional mode both must
be 0.

The eight chains run from ``scan_in[i]`` to ``scan_out[i]`` and hold all 7,722 flops. Where a chain
passes from the reg_clk flops to the clk flops it goes through a lockup latch (``sg13g2_dllrq_1``), which
is transparent while reg_clk is low. The latches add no shift cycle. The lengths below are those of
``build/place/chains.txt`` of run 18.

=====  =====  =============  ============  ==========================
Chain  Flops  reg_clk flops  clk flops     Lockup latch
=====  =====  =============  ============  ==========================
0      966    0              966           none
1      966    0              966           none
2      965    39             926           scan_lockup_0, after 39
3      965    46             919           scan_lockup_1, after 46
4      965    0              965           none
5      965    0              965           none
6      965    0              965           none
7      965    0              965           none
=====  =====  =============  ============  ==========================

``make check-scan`` shifts a pattern through every chain of the stitched netlist. It passed in runs 12
and 13, and it runs among the own checks of every ``make signoff``.

The SRAMs' BIST inputs are tied off inside the block (``A_BIST_EN`` and every other ``A_BIST_*`` input
at 0). Memory test cannot be reached from the chip, and the SRAM arrays are not on any chain.

Fill and density
----------------

The block carries no metal fill, and its density was not checked. Fill and density are the chip's. The
rows hold filler cells only, without decap cells, whose Metal1 breaks rule M1.b of the kit.

Release 1.1
-----------

Release 1.1 adds the read-only register GAIN at 0x018 (*jtp interface*, "GAIN") by a functional ECO on
the routed layout of release 1.0. Ports, pins, the outline and the place of every cell of release 1.0
are unchanged, and the sign-off of release 1.1 checks that against the final DEF of release 1.0. The ECO
added 62 cells: 22 scan flops for G and eg, the decode of the address and 30 read-data terms. Take the
views of the release that you integrate:

==========  ======================================  ==============================================
Release     Committed LEF and Liberty               Rebuilt with
==========  ======================================  ==============================================
1.0         ``views/``                              ``make views`` (``build/final/views/``)
1.1         ``views/release_1.1/``                  ``make eco1-views`` (``build/eco1/final/views/``)
1.2         ``views/release_1.2/``                  ``make eco2-views`` (``build/eco2/final/views/``)
1.3         ``views/release_1.3/``                  ``make eco3-views`` (``build/eco3/final/views/``)
==========  ======================================  ==============================================

The abstracts of both releases are the same file. In the timing views of run 20, 16 of the 767 arcs of
the slow view moved by more than 5 ps against release 1.0, because the router took up and routed again
some nets beside the changed ones. The largest change is 66 ps on the setup constraint of reg_wdata[20]
to reg_clk, within its 18 ns budget, and the scan_out[0] output arcs moved by 29 ps. The scan
chains are longer: each of the eight holds 968 flops in release 1.1, against 966 or 965 in release 1.0,
and the chain order is in ``build/eco1/route/chains.txt``. Shift the chains with that length. The
clock tree of release 1.0 is kept, and the new flops hang on leaves of the gate that clocks the slot
results, so the insertion delay and skew at the ports are those of release 1.0.

Release 1.2
-----------

Release 1.2 adds 49 groups of spare cells to the routed layout of release 1.1, so that a later fix can be
made in the metal and via layers alone (*jtp specification*, "Spare cells"). The function, ports, pins,
outline and the place of every cell of release 1.1 are unchanged, and the sign-off of release 1.2 checks
that against the final DEF of release 1.1. The abstract is the same file as for releases 1.0 and 1.1,
and the scan chains keep 968 flops each in the order of release 1.1 (``build/eco1/route/chains.txt``).
The spare cells add no clock load, and the idle power at the typical corner went from 1.705 to 1.706 mW
(run 22).

A later fix uses the spares of the nearest group by name (``spare_gNN_ROLE_N``). It must keep these
rules, so that the base layers of release 1.2 stay as they are:

- Lift dont_touch only on the spares that the fix uses, connect them, and set dont_touch again.
- Give a used spare flop the clock, reset and chain segment of the domain it joins: reg_clk, the
  register-port reset and the reg_clk part of a chain (ahead of the lockup latch) inside the
  register-port front end, and clk, the core reset and the clk part of a chain (behind the latch)
  everywhere else. Take its clock from a leaf behind the clock gate of the registers it joins, or from
  the group's clock buffer driven from a tree node where the nearest leaves are at the fanout limit of 8.
- Tap the reset and scan enable trees through the group's two sg13g2_buf_2 where the nearest buffer is
  at the fanout limit.
- Stitch the chains again with metal alone so that the eight lengths differ by at most one, moving
  boundary flops between neighbouring chains.
- Add no cell, and leave the fill as it is, because the base layers include it.

*Layout flow*, "Metal-only fix", gives the stage that makes such a fix and the trial that was run with it.

Release 1.3
-----------

Release 1.3 adds the sticky bit STATUS.LOST, which is set when a slot becomes ready before software has
read the GAIN of the slot before it, and the field INFO.REVISION, which reads 1 (*jtp interface*, "LOST
and REVISION"). Releases 1.0 to 1.2 read 0 at both, so software must read INFO and rely on LOST only
when REVISION is 1 or more. Software that reads GAIN after every slot, as the interface asks, needs no
other change.

The fix is made from the spare cells of release 1.2 in the metal and via layers alone (*jtp
joint-transmission precoder: specification*, "Release 1.3 fix"), so every cell and filler of release 1.2
stays at its place. Ports, pins, the outline and the floorplan are unchanged. The timing views can change
only where the router takes up and routes nets again, as in any metal fix. The clock tree of release
1.2 is kept, and the two new flops take their clock from a leaf of the ungated clk tree. Each of them
joins a different scan chain, so chains 2 and 3 hold 969 flops and the other six hold 968. Scan patterns
of release 1.2 no longer fit, so make them again from the release 1.3 netlist and its chain order. The
views of release 1.3 are committed under ``views/release_1.3/``.

Release 2.0
-----------

Release 2.0 is the compact derivative of the block. It has the function, registers and ports of release
1.3, and INFO.REVISION still reads 1, so software written for release 1.3 runs on it unchanged. The
layout is new on every layer, on a smaller die, and nothing of the placement, clock tree, routing or
spare groups of releases 1.0 to 1.3 is kept. *jtp joint-transmission precoder: specification*, "Compact
derivative", derives its outline. The figures below come from run 28, the layout of release 2.0 that is
released, and the figures of runs 18 and 19 in the sections above do not apply to it.

=============================================  ==============================================
Figure (run 28)                                Release 2.0
=============================================  ==============================================
Setup / hold slack, sign-off                   +1.166 / +0.079 ns over both modes and corners
Clock latency over every clk sink, slow        1.569 to 2.041 ns (skew 0.472 ns)
Clock latency over every clk sink, fast        skew 0.240 ns, latest 0.973 ns
Port skew of clk, slow corner                  0.162 ns over 502 port registers
Power, typical corner, workload                19.98 mW
Static IR drop                                 0.035% on VDD, 0.034% on VSS
=============================================  ==============================================

The worst setup path runs from sym_valid to the symbol intake's write data, so give the symbol stream the
input budget of the port table with no less margin than for release 1.3.

The die runs from (0.08, 1.34) to (2181.52, 1559.80) um in the block's coordinates, 2181.44 x 1558.46 um,
and the core from (10.08, 11.34) to (2171.52, 1549.80) um, 2161.44 x 1538.46 um.

The pins stand on the same edges and layers and in the same order as in release 1.3, the stream pins
again in the channels of the memories that they write and the scan pairs in chain order from west to east
at the east end of the north pins. Only their places are new, since the channels and the middle column
are shorter. Route the chip to the abstract of the release that you place.

.. list-table:: Pins of run 28
   :header-rows: 1
   :widths: 8 8 40 22 22

   * - Edge
     - Layer
     - Ports
     - Span (um)
     - Pitch (um)
   * - West
     - Metal3
     - ``est_*`` (67 pins), in the estimate channel
     - y 1269.32 to 1325.60
     - 0.84 to 1.68
   * - West
     - Metal3
     - ``sym_*`` (35 pins), in the symbol channel
     - y 161.36 to 219.32
     - 0.84 to 12.60
   * - East
     - Metal3
     - ``chip_*``, ``fe_*`` (196 pins)
     - y 365.48 to 631.76
     - 0.84 to 7.56
   * - North
     - Metal2
     - ``reg_*``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` (89 pins)
     - x 805.04 to 1181.36
     - 0.96 to 103.68
   * - North
     - Metal2
     - ``scan_in[i]`` beside ``scan_out[i]``, chain 0 westmost (16 pins)
     - x 1188.08 to 1221.68
     - 0.96 to 6.72

The spans are those of the pin centres. Pins stand on every second track at the least, so the pitch is
0.84 um on Metal3 and 0.96 um on Metal2 or a multiple of it where the placer leaves a gap.

The supply pins are the TopMetal1 straps of the block's grid, with the width and pitch of release 1.3.
They run north to south over the core height (y 11.12 to 1550.02 um), and you join them from TopMetal2
as before.

==========  ==========  ==========  =====  ===================================  ===============
Net         Width (um)  Pitch (um)  Count  First strap, x (um)                  Last strap, x
==========  ==========  ==========  =====  ===================================  ===============
VSS         4.0         75.6        29     26.98 to 30.98 (centre 28.98)        2145.78 centre
VDD         4.0         75.6        28     64.78 to 68.78 (centre 66.78)        2107.98 centre
==========  ==========  ==========  =====  ===================================  ===============

VDD and VSS alternate 37.8 um apart, with a VSS strap westmost and eastmost. Release 1.3 has 31 VDD and
32 VSS straps on the same grid. The Metal5 and Metal1 layers of the grid are those of release 1.3.

The scan chains of run 28 (``build/compact/place/chains.txt``) hold all 7,746 flops. The spare flops are
not on any chain. Make scan patterns from the netlist and chain order of release 2.0, since neither
matches release 1.3.

=====  =====  =============  ============  ==========================
Chain  Flops  reg_clk flops  clk flops     Lockup latch
=====  =====  =============  ============  ==========================
0      969    0              969           none
1      969    0              969           none
2      968    0              968           none
3      968    17             951           scan_lockup_0, after 17
4      968    55             913           scan_lockup_1, after 55
5      968    13             955           scan_lockup_2, after 13
6      968    0              968           none
7      968    0              968           none
=====  =====  =============  ============  ==========================

The views of every release name the cell ``jtp``, but the abstract of release 2.0 differs from that of
releases 1.0 to 1.3 in its size, pins and supply straps. The views of release 1.x and of release 2.0 are
therefore alternatives, and they must never share one library, because both define the same cell. The
abstract and timing views of release 2.0 go in ``views/release_2.0/`` (``jtp.lef``, ``jtp_slow.lib``,
``jtp_typ.lib`` and ``jtp_fast.lib``).


Release 2.1
-----------

Release 2.1 is the low-power release of the compact derivative, and it replaces release 2.0 in the chip
under the same abstract. Its function, registers and ports are release 1.3's, its die, pin shapes, pin
order and TopMetal1 supply straps are release 2.0's, and only the pins' antenna figures in the LEF follow
the new routing behind each pin. You can therefore place it in release 2.0's slot without another
floorplan. INFO.REVISION still reads 1, because the locked testbench reads that value, so software cannot
tell release 2.1 from release 2.0. Track the release on the chip's own records instead.

Inside the block, the spreader's accumulators, its chip bus and its symbol registers sit behind eleven new
clock gates (*jtp joint-transmission precoder: specification*, "Low-power release"). Nothing changes at
the ports. The figures below come from run 34, the layout of release 2.1 that is released, which run 35
rebuilt from a fresh clone.

=============================================  ==========================  ==========================
Figure                                         Release 2.0 (run 29)        Release 2.1 (run 34)
=============================================  ==========================  ==========================
Power, typical corner, whole workload          19.98 mW                    16.08 mW
Idle / full load, typical corner               1.597 / 16.250 mW (9.8%)    1.647 / 12.958 mW (12.7%)
Setup / hold slack, sign-off                   +1.166 / +0.079 ns          +0.973 / +0.083 ns
Clock latency over every clk sink, slow        2.041 ns, skew 0.472 ns     1.952 ns, skew 0.375 ns
Clock latency over every clk sink, fast        0.973 ns, skew 0.240 ns     0.969 ns, skew 0.214 ns
Static IR drop                                 0.035% on VDD, 0.034% VSS   0.032% on VDD, 0.035% VSS
=============================================  ==========================  ==========================

The idle power is a larger share of the full load than in release 2.0, because the full load fell by a
fifth while the idle clock tree stayed. It is still under the 15% limit.

The flop count is release 2.0's, 7,746, and the eight chains have release 2.0's lengths (969, 969 and six
of 968) with two lockup latches. Their order is the level's own, so make scan patterns from release 2.1's
netlist and chain file (``build/low_power/spares/chains.txt``), not from release 2.0's. The views go in
``views/release_2.1/`` (``jtp.lef``, ``jtp_slow.lib``, ``jtp_typ.lib`` and ``jtp_fast.lib``). They name the
cell ``jtp`` as every release does, so keep them out of any library that holds another release's views.

Release 2.2
-----------

Release 2.2 mends five faults that releases 1.0 to 2.1 all carry, and it replaces release 2.1 in the chip
under the same abstract. Its die, pin shapes, pin order, supply straps and LEF are release 2.1's, but for
the pins' antenna figures. Registers, ports and INFO.REVISION (1) are unchanged, so software cannot tell
release 2.2 from release 2.1 by reading the block. Track the release on the chip's own records instead.

These are the changes that the front end and software see:

- A ready slot at diff 128 is discarded (DISCARD), as every diff from 128 to 255 is. Earlier releases
  kept it for 128 strobes, and the slots after it could then underrun.
- chip_slot_ready is high in the first cycle in which a ready slot with diff 0 waits, so a slot strobe in
  the cycle after the slot became ready puts it on air. In earlier releases that strobe was an underrun
  and the slot was discarded.
- SLOT_CYCLES counts to the ready cycle, both cycles counted, and reads one less than in earlier releases.
- A read cut by rst_n returns the register's value, from the access performed before the reset or from
  one performed again after it. Its acknowledge can reach you during the reset. Earlier releases could
  return 0 or a mix of old and cleared bits.
- A write cut by reg_rst_n takes effect as written or not at all. In earlier releases it could become a
  write of other data to another register.

The figures below come from run 36, the layout of release 2.2 in the working tree, and its sign-off. Run
37, the release run from a fresh clone, rebuilt that layout byte for byte and repeated its sign-off
figures.

=============================================  ==========================  ==========================
Figure                                         Release 2.1 (run 34)        Release 2.2 (runs 36, 37)
=============================================  ==========================  ==========================
Power, typical corner, whole workload          16.08 mW                    15.84 mW
Idle / full load, typical corner               1.647 / 12.958 mW (12.7%)   1.561 / 12.718 mW (12.3%)
Setup / hold slack, sign-off                   +0.973 / +0.083 ns          +1.181 / +0.079 ns
Clock latency over every clk sink, slow        1.952 ns, skew 0.375 ns     2.002 ns, skew 0.481 ns
Clock latency over every clk sink, fast        0.969 ns, skew 0.214 ns     0.969 ns, skew 0.271 ns
Static IR drop                                 0.032% on VDD, 0.035% VSS   0.030% on VDD, 0.041% VSS
=============================================  ==========================  ==========================

The flop count is release 2.1's, 7,746, and the eight chains have its lengths (969, 969 and six of 968)
with two lockup latches. The 79 flops that hold the words crossing between the clocks (the request's
write flag, address bits 15 to 2 and write data, and the read data) have no reset. The chain order is the level's own, so make scan patterns from release
2.2's netlist and chain file (``build/bugfix/spares/chains.txt``). The views go in ``views/release_2.2/``
(``jtp.lef``, ``jtp_slow.lib``, ``jtp_typ.lib`` and ``jtp_fast.lib``).

Known limits
------------

- The estimated net capacitance misses its correlation target, 45.8% of long nets within 10% of extracted
  against 90% (runs 12 and 13), 44.3% of 7,233 nets on run 19 and 48.5% of 7,945 on release 2.2 (run 37).
  Three estimates were tried on run 9: the platform's table (29.6%), the table fitted to this block
  (44.2%) and the router's estimate from the extraction rules (38.8%). Even a table per layer on each
  net's exact routed lengths puts only 33.5% within 10%, and 59.6% with the routed wire density added (run
  13). The cause is the coupling to neighbouring nets, which runs from 3% to 48% of a long net's
  capacitance. The slack target, which is what the estimate serves, is met. *Layout flow*, "Correlation",
  gives the figures.
- The release sign-off runs the kit's main DRC rules only. The extra rules were run on their own on the
  GDS of run 18 (release 1.0) and of run 36 (release 2.2) and found no marker. Density was not checked,
  and the sign-off's router check skips some LEF58_ENCLOSURE rules of the LEF.
- The abstract is 0.08 um wider and 1.34 um taller than the die (see "Outline and pins").
- The SRAMs are black boxes in DRC and LVS.
- The static IR drop was read with an ideal supply at every TopMetal1 strap.
- Hold at the fast corner has +0.079 ns on release 2.2 (run 37), the thinnest margin of the block.
- The timing views leave out the exceptions that name a ``-to`` point, which in these constraints are the
  crossings between ``reg_clk`` and ``clk``. A check in the views that involves both clocks can therefore
  read tighter than the block's own timing.
- The sign-off's equivalence checks compare the netlist with ``scan_en`` at 0 only, and not the scan
  outputs.
- The flow platform's copy of the SRAM Liberty (``$FLOW_HOME/platforms/ihp-sg13g2/lib``), which the flow
  and the sign-off both read, gives the ``A_DOUT`` pins a maximum capacitance of 6.4e-14 pF, which no cell
  can meet. The kit's own copy in ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib`` gives 0.064 pF, the
  last load of the pins' own tables. Each ``A_DOUT`` drives only the capture register beside it, so the
  constraints set 0.064 pF on these pins and the sign-off configuration lists them as exceptions. The flow
  and the sign-off read the platform's Liberty and LEF views throughout. The kit's standard-cell Liberty
  is a later revision than the platform's (0.1.4 against 0.1.3, with other timing tables and pin
  capacitances). The technology LEFs carry no revision stamp. The kit's differs from the platform's in the
  pitch of TopMetal1 (3.28 um, its width plus its spacing, against 2.28 um), in a spacing table on
  TopMetal2 that the platform's lacks, in the wire extension of 0.10 um on Metal2 that only the platform's
  has, and in the names and enclosures of the generated via rules from Metal5 to TopMetal1 and from
  TopMetal1 to TopMetal2.
