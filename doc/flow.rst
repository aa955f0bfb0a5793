===========
Layout flow
===========

``jtp`` is one flat level on IHP SG13G2 with about 49,000 synthesized cells, seven single-port SRAMs in
two columns and a core clock of 9.765625 ns at the slow corner (1.08 V, 125 C). The layout flow takes it
from the RTL to a merged GDS and the views that chip integration reads. Every stage is a make target that
runs one script of ``flow/`` in the router, reads the database of the stage before it and writes its own.
The common settings and the stage margins are in ``flow/settings.tcl``, grouped by stage, and each
stage script sets its own bounds next to the commands that use them.

Figures in this guide name the run that made them, and ``runs/runs.rst`` lists the runs. Layout figures
come from run 18, the layout of the release (``runs/11_channel_pins.rst`` and ``runs/13_hold_repair.rst``),
and its slacks are the flow's own extraction with the sign-off's corner scaling. Run 19 rebuilt the
sources of run 18 in a clean clone with ``make signoff``, and sign-off figures come from it.


Running the flow
================

``make gds`` builds every stage from the RTL to the GDS. ``make signoff`` does the same from a clean
checkout and then writes the hand-off views, runs the project's own checks, the sign-off command and the
correlation checks. ``make views`` writes the hand-off views described in *Integration notes*, and
``make picture`` draws ``doc/layout.png`` from the final DEF. ``make compact`` builds release 2.0 (see
"Compact derivative").

.. list-table::
   :header-rows: 1
   :widths: 22 16 26 36

   * - Stage
     - Target
     - Script
     - Writes
   * - Technology set-up
     - ``make tech``
     - ``flow/tech_setup.tcl``
     - ``build/tech/tech.tcl``, ``tech.mk``, ``tracks.tcl`` and the cell lists
   * - Synthesis
     - ``make synth``
     - ``tools/synth.tcl``
     - ``build/synth/jtp.v`` and its reports
   * - Floorplan, power grid and scan swap
     - ``make floorplan``
     - ``flow/floorplan.tcl``, ``pdn.tcl``, ``scan.tcl``
     - ``build/floorplan/jtp.odb``, ``.def``, ``.v``
   * - Placement and chain stitching
     - ``make place``
     - ``flow/place.tcl``, ``scan.tcl``
     - ``build/place/jtp_placed.odb``, ``.def``, ``.v``, ``chains.txt``
   * - Clock tree
     - ``make cts``
     - ``flow/cts.tcl``
     - ``build/cts/jtp_cts.odb``, ``.def``, ``.v``, ``.sdc``
   * - Global routing
     - ``make global-route``
     - ``flow/global_route.tcl``
     - ``build/route/jtp_global.odb``, ``.def``
   * - Detailed routing
     - ``make route``
     - ``flow/route.tcl``
     - ``build/route/jtp_routed.odb``, ``.def``
   * - Routed ECO, and its check in a second session
     - ``make eco``
     - ``flow/eco.tcl``
     - ``build/eco/jtp_eco.odb`` and the extractions of both sessions
   * - Final views
     - ``make final``
     - ``flow/final.tcl``
     - ``build/final/jtp.odb``, ``.def``, ``jtp.v``, ``jtp_power.v``, ``jtp.sdc``, ``jtp.spef``,
       ``jtp_slow.spef``, ``jtp_fast.spef``
   * - GDS
     - ``make gds``
     - ``flow/gds.py``
     - ``build/final/jtp.gds``
   * - Hand-off views
     - ``make views``
     - ``flow/views.tcl``
     - ``build/final/views/``

Each layout stage writes its log beside its database (``floorplan.log``, ``place.log``, ``cts.log``,
``global_route.log``, ``route.log``, ``eco.log`` and ``eco_check.log``, ``final.log``, ``gds.log``) and
its timing and check reports into ``reports/`` of the same folder. Scan-shift reports are in
``reports/shift``.

A stage deletes its old outputs before it starts and deletes any half-written ones when it fails, so a
later stage never reads a stale database. The log and the reports of a failed stage are kept.

Every stage folder can be moved with a make variable (``TECH_DIR``, ``SYNTH_DIR``, ``FLOORPLAN_DIR``,
``PLACE_DIR``, ``CTS_DIR``, ``ROUTE_DIR``, ``ECO_DIR``, ``FINAL_DIR``, ``LIBERTY_DIR``), which lets you
build a trial layout beside the main one.


Stages
======

Synthesis
---------

``make synth`` synthesizes ``rtl/*.v`` at the slow corner with the cell lists of the technology set-up
and writes ``build/synth/jtp.v``. Registers keep their RTL names and polarity, and clock gates are
inferred with a test enable. ``tools/README.rst`` describes the script and its reports.

Floorplan, power grid and scan swap
-----------------------------------

The floorplan stage reads the netlist and the functional constraints, and stops on any constraint
warning, unconstrained endpoint or unclocked register. It sizes the core for 53% utilization at an
aspect ratio of 1.4, counting every flop at the area of its scan twin, and puts the core 10 um inside
the die on the row and site grid. It places the seven SRAMs in the west and east columns, cuts the rows
under them with a 10 um halo and places the pins on the west, east and north edges. The specification
derives these sizes in its section "Floorplan", and they follow the netlist without a change of
settings. Run 18 has a die of 2413.28 x 1721.00 um.

The ``est_*`` and ``sym_*`` pins stand on the west edge inside the estimate and symbol channels, so that
the intake registers the stream data in the channel of the memories that it writes. Up to run 13 they
stood between u_est1 and u_sym0, where only the backs of the macros face the logic, and the write data
ran round the east end of a macro column (``runs/11_channel_pins.rst``). ``make check-floorplan`` fails on
a stream pin outside its channel, whose window on run 18 is y 1431.00 to 1511.00 um for ``est_*`` and
140.12 to 220.12 um for ``sym_*``.

The stage then swaps every flop for its scan twin under the same name, with ``scan_en`` on its scan
enable, and builds the power grid (``flow/pdn.tcl``). The Metal5 straps over the rows are 1.4 um wide
and centred between two rails. In run 2 they sat 0.7 um low and left 1,451 spacing markers against the
rail vias (``runs/02_supply_straps.rst``).

Placement and chain stitching
-----------------------------

Placement first gives every load of a tie cell its own tie cell. In run 5 one tie-high net that fed
1,772 reset pins across the die was buffered into a tree of inverters and broke the slew limit
(``runs/05_tie_fanout.rst``). A first global placement at a density of 0.60 spreads the cells, and the
eight chains are then stitched by location and written to ``build/place/chains.txt``. A second,
timing-driven global placement runs with the chains in and is saved as ``jtp_global.odb``. The stage
repairs slew, load and fanout, legalizes and writes ``jtp_placed.odb``. It repairs no timing, and its
report line compares the worst slack with the placement margins only for reading (+0.549 ns of setup
in run 18).

Clock tree
----------

The clock-tree stage buffers every port and builds the trees of ``clk`` and ``reg_clk`` from the clock
buffers of the set-up. The tree bounds are:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Bound
     - Value
     - Reason
   * - Sinks per cluster
     - 8
     - the kit's fanout limit, which holds on clock nets too
   * - Cluster diameter
     - 50 um
     - below the height of the smallest SRAM (118.78 um), so that no leaf net runs round a macro. Such
       leaves reached 170 ps of slew at the typical corner in runs 4 and 10.
   * - Skew
     - 0.3 ns
     - keeps a reserve under the 0.6 ns target for what routing adds (0.14 ns in run 4)
   * - Slew at the slow corner
     - 0.18 ns
     - keeps clock pins under the 150 ps that sign-off allows at the typical corner, which reads about
       0.77 times the slow slew

It then repairs slew and load, and setup at both corners to the stage's setup margin. It does not repair
hold, which waits for the better estimate of global routing (see "Hold repair"), and only reports hold
and scan shift.

Global routing
--------------

Global routing holds back 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5 for pin access,
over the row areas alone. The die margin and the SRAM halos keep their full capacity, because the nets
that pass round the west end of a macro column can pass only there. The areas are snapped to the
7.2 um gcell grid. A flat reserve over the whole die left 840 tracks over capacity in run 1, and the
row areas left 22 in run 2 (``runs/01_global_route_reserve.rst``). The stage fails on any gcell edge
short of tracks. Run 18 ended with none, and with 63 tracks over the held-back capacity on 50 edges.

It repairs slew, load and setup at both corners to its margins, then hold at both corners with the
extra margin of the SRAM inputs (see "Hold repair"), with the routes following each change, and adds
antenna diodes. It then repairs hold in scan shift the same way, and last of all slew and load with
10% of each limit in hand, because nets that run round an SRAM read up to 4% more after extraction.

The stage stops with an error when the worst setup slack is below -0.1 ns or either hold check is below
-0.05 ns. A small setup miss is let through because extraction reads faster than the global-route
estimate, and a small hold miss is left to the routed ECO stage. Run 18 ended with::

    global route: worst setup slack 0.713 ns, worst hold slack 0.081 ns, worst hold slack in shift 0.078 ns

Detailed routing
----------------

Detailed routing fills the rows with filler cells before it routes, so that the router sees every cell.
Decap cells are left out, because their Metal1 breaks rule M1.b of the kit. Signals route on Metal2 to
Metal5, and the router writes its markers to ``reports/drc.rpt``. Run 18 ended with no marker and no
antenna violation and 3,317 mm of wire. ``make net-detours`` lists the nets routed far beyond their
half-perimeter. In run 18, 144 nets ran more than 300 um beyond it with 101 mm of wire between them,
against 298 nets and 260 mm in run 13, before the stream pins moved.

Routed ECO
----------

The ECO stage reads the routed database and extracts it as the sign-off does (the kit's rules, the
technology LEF's cut resistances, and 1.12 and 0.88 times the nominal capacitance at the slow and fast
corners). It times setup and hold at both corners and hold in scan shift. On a clean layout it changes
nothing and passes the database on, as in run 18::

    eco: routed, worst setup slack 1.407 ns, worst hold slack 0.074 ns, worst hold slack in shift 0.074 ns
    eco: no violation on the routed layout, so nothing was changed

Where a check misses the stage's margin, it takes the fillers out, repairs setup and hold at both
corners and hold in scan shift on the extracted wires, legalizes, fills the rows again and routes only
the nets that changed. It then reports the cells that it added, resized and removed and the nets routed
again. A second session (``eco_check.log``) reads the written database, extracts and times both modes
again and fails the stage on any violation. The check needs a session of its own, because the repairing
session cannot return to the functional mode once it has moved to scan shift.

Run 17 gave the stage a real residue. Its global routing repaired hold with no margin at the SRAM
inputs and -0.05 ns elsewhere (``ROUTE_SRAM_HOLD_MARGIN=0``, ``ROUTE_HOLD_MARGIN=-0.05``), and detailed
routing left a hold miss (``runs/12_routed_eco.rst``).

=====================================  ============  ============
Run 17                                 Routed        After ECO
=====================================  ============  ============
Worst setup slack, slow (ns)           +1.406        +1.406
Worst hold slack, fast (ns)            -0.018        +0.048
Worst hold slack in shift (ns)         +0.045        +0.045
Buffers and delay cells                8,929         9,148
=====================================  ============  ============

The stage added 219 cells, resized 66, removed 3 and routed 540 nets again. The final stage found no
rule or antenna violation on the result. No run has left a setup miss after routing, so the stage's
setup repair has not been tried.

Final views
-----------

The final stage reads the ECO database and checks placement, supplies, antennas and the router's design
rules. It writes the database, DEF, netlists with and without supplies and the constraints before
extraction, which drops the router's patches. It then extracts once with the kit's rules and writes the
nominal extraction ``jtp.spef``, which also serves the typical corner, and ``jtp_slow.spef`` and
``jtp_fast.spef`` with 1.12 and 0.88 times its capacitance. The corner files differ from the nominal one
only in their capacitance unit (``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``). The stage times both
corners and scan shift and writes the clock sink report (``reports/clock_sinks.txt``).

==============================================  ===============================================
Figure                                          Run 18
==============================================  ===============================================
Worst setup slack, slow                         +1.407 ns
Worst hold slack, fast                          +0.074 ns
Router's rule and antenna violations            0 and 0
Cells placed                                    61,348, of them 9,890 buffers and delay cells
Area, cells and SRAMs                           2,266,407 um2 (56%)
clk, 7,644 sinks                                1.764 to 2.189 ns, skew 0.425 ns
==============================================  ===============================================

GDS
---

``flow/gds.py`` reads the final DEF in KLayout with every LEF, replaces the cell and SRAM views by the
kit's layouts, copies the port shapes to drawn metal and drops the kit's unused cells. It fails on a
cell without a layout or on more than one top cell.

Hand-off views
--------------

``make views`` writes a Liberty view for each corner (slow, typical and fast) in a session of its own,
from the final database and that corner's extraction, with ``jtp.spef`` for the typical corner. It reads
the functional constraints with ``scan_en`` held low and without their ``set_driving_cell`` lines, which
name the slow library and would leak its delays into the other views. It also writes the LEF abstract,
copies the GDS, both netlists, the extractions and both constraint files, and lists them in
``README.txt``. ``make views-commit`` copies the abstract and the timing views to ``views/``, which holds
those of run 18. The sign-off checks that they equal the views that ``make signoff`` rebuilds.

Functional ECO
--------------

A late change of function is made on the routed database, not by a new run of the flow, so that the
layout of the signed-off release stays as it is. Release 1.1 added the register GAIN in this way
(``runs/15_release_1_1.rst``). You keep the RTL, testbench and model of the release unchanged and write
the change as patches in ``eco/``. ``make eco1-sources`` applies them to a copy in ``build/eco1/src``
and writes the patched model's expected results there, and ``make eco1-synth`` synthesizes the copy
with the synthesis script of the release.

``flow/eco1.tcl`` then edits the final database of the release:

1. It locks every cell of the release in place and opens incremental global routing.
2. It takes the fill out, finds the registers of the new netlist that the layout lacks and adds them as
   scan flops beside the registers that load them. Their D, clock and reset come from the new netlist
   by name, through buffers, so the script holds no net names of its own.
3. It adds the hand-written logic of the change (for GAIN, the decode of word 6 and one AND-OR term in
   front of each read-data bit), with each new cell placed beside its load.
4. It hangs each new flop on a leaf of the clock gate that synthesis gave it, picking the leaf with room
   that is nearest the flop's driver and loads. The flop then gets the insertion delay of the registers
   that load in the same cycle.
5. It legalizes the new cells around the locked ones and stitches the scan chains again. Each new flop
   goes between the two clk flops of any chain where it adds the least scan wire. Then flops move between
   neighbouring chains, always the clk flop whose move adds the least wire, until the eight lengths
   differ by one at most. Only the pins whose predecessor changed are rewired, together with any hold
   buffers that serve that pin alone, and the new order is written to ``build/eco1/route/chains.txt``.
6. It marks every cell of the release dont_touch, so that later repair can only add cells, takes the
   wires off the changed nets, ends incremental global routing, fills the rows and routes.

The flow's routed ECO stage and final stage then run on the result unchanged (``make eco1``), and
``make eco1-views`` writes its views. Release 1.1 took under two minutes to GDS from the routed release,
and the routed ECO stage found nothing to repair. Mark the cells dont_touch only after the edit, because
the database refuses to reconnect a pin of a dont_touch cell. For the same reason, a hold miss between two
cells of the release cannot be repaired afterwards. None occurred in release 1.1, so that case is untried.

The sign-off configuration ``signoff/jtp_eco1.toml`` checks the result against the final DEF of the
release (``[frozen]``: pins, pin order, outline and placement) with goals on the cells moved, added and
the nets routed again, and compares the layout with the resynthesized patched RTL. ``make eco1-checks``
runs the own checks on the ECO layout, ``make eco1-equivalence`` proves the layout netlist equal to the
patched RTL, and ``make eco1-picture`` draws the layout with the new cells marked.


Spare cells
-----------

Release 1.2 adds groups of spare cells to the routed layout of release 1.1 (*jtp specification*,
"Spare cells"), so that a later fix needs only new metal and via masks. ``make eco2`` runs
``flow/eco2.tcl`` on the final database of release 1.1:

1. It locks every cell of the release in place and marks it dont_touch, release 1.1's own ECO cells and
   repair buffers included. No pin of the release changes here, so the mark can come first.
2. It opens incremental global routing and takes the fill out.
3. It finds the group places (below), makes each group's 17 logic cells and 5 tie cells at its place,
   ties every input low and legalizes the new cells in the free sites around the locked ones.
4. It connects the supplies with ``global_connect``, checks that no supply pin of a spare is open, runs
   the flow's supply check and only then marks the spares dont_touch, because ``global_connect`` skips a
   dont_touch cell.
5. It puts the fill back and routes the tie nets. The flow's routed ECO stage, final stage and GDS
   follow unchanged.

The clock buffer of a group is the leaf size of the tree, taken by query as the buffer that drives most
register clock pins (sg13g2_buf_2, 7,569 of the 7,741 pins that a buffer drives, run 22). The delay cell
is the one that hold repair used most (sg13g2_dlygate4sd3_1, 1,052 of 1,100 delay cells, run 22).

The groups are placed by these rules:

- The standard-cell regions are the placement rows, which the floorplan cut under every SRAM and its
  halo. The stage cuts them at every x where a row starts or ends and joins the abutting rows of each
  column into rectangles. The layout has no placement blockage, and the stage stops if it finds one.
- Each region gets a grid of equal cells with a group at each centre. For a region of width W and
  height H in L lines and C columns, every point of a cell lies within the radius r of its centre when
  (W/2C)^2 + (H/2L)^2 <= r^2. The stage takes the L and C with the fewest nodes.
- The grid is laid out for r = 195 um, so that the centre of a group may move by 5 um when its cells are
  legalized and still serve every row point within 200 um.
- The row point nearest the centre of each often-changed block takes the place of the nearest grid node.
  The blocks are found by instance name (``u_regs`` and ``u_regport``, ``u_control``,
  ``u_proc.u_rsqrt``, ``u_spreader.chip_data``, ``u_intake.est_*`` and ``u_intake.sym_*``).
- While a row point, sampled every 10 um along each row, lies beyond r from every group, a group is
  added at the worst such point.

On release 1.1 the regions and grids are these (run 22):

==============================  ==================  ============  ====================
Region                          Size (um)           Grid          Corner to centre
==============================  ==================  ============  ====================
West column, symbol channel     795 x 76            3 x 1         138 um
West column, middle             795 x 858           3 x 3         195 um
West column, estimate channel   795 x 76            3 x 1         138 um
Middle column                   804 x 1,701         3 x 7         181 um
East column, response channel   795 x 363           6 x 1         193 um
East column, factor band        795 x 283           3 x 1         194 um
==============================  ==================  ============  ====================

The 45 grid nodes, six of them moved beside the blocks, left four row points beyond 195 um (up to
264 um, beside the sequencer, whose group took a node 212 um away). Four groups were added there, so
release 1.2 has 49 groups, 1,078 cells (833 logic cells, 1.33% of the 62,491 placed standard cells) and
15,470 um2 of cell area, 0.58% of the row area. Each spare cell landed within 63 um of its group's
place, and the worst distance from a row point to the centre of its nearest group is 195.4 um, or
276.2 um along the axes. The stage locks the spares where they landed, so that a later repair cannot move
them.

For a used spare flop the stage lists, in ``build/eco2/route/reports/clock_taps.txt``, the nearest leaf of
clk and of reg_clk with room for another load under the fanout limit of 8. Half the groups have a clk leaf
with room within 18 um. The worst are three groups in the west column's middle area, which holds few
flops, at up to 287 um, and a fix there takes the group's clock buffer. The reg_clk leaves lie in the
register-port front end, 83 um from group g33 and 213 um from the group beside the register block.

The routed ECO stage found nothing to repair, and the final stage read the same slack as for release 1.1
(setup +1.404 ns, hold +0.073 ns). Release 1.2 took under two minutes from the routed release 1.1 to
GDS on four threads. ``make eco2-checks`` runs the own checks on its layout, ``make eco2-equivalence``
proves its netlist equal to the patched RTL of release 1.1, and ``make eco2-picture`` draws it with the
spare cells marked. ``signoff/jtp_eco2.toml`` holds it against the final DEF of release 1.1 with no
cell moved, resized or removed.


Metal-only fix
--------------

A fix after tape-out may change only the metal and via layers. The base layers hold every cell and the
fill, so the fix must keep every cell of release 1.2 at its place, with its master and orientation, and
build new logic from the spare cells (*jtp specification*, "Spare cells"). ``flow/metal_fix.tcl`` makes
such a fix on a routed database. You write the edit as a fix file of your own, which the stage sources,
and run it with::

    make metal-fix METAL_FIX_EDIT=eco/fix_name.tcl METAL_FIX_DIR=build/fix_name

=====================  ============================  ===================================================
Variable               Default                       Meaning
=====================  ============================  ===================================================
``METAL_FIX_START``    ``build/eco2/final/jtp.odb``  routed database that the fix starts from
``METAL_FIX_EDIT``     none                          the fix file
``METAL_FIX_DIR``      ``build/metal_fix``           the stage's folder, with the final views in
                                                     ``final/``
=====================  ============================  ===================================================

The target runs the stage, then the flow's final stage (with ``ECO_DIR`` set to the fix folder and
``FINAL_DIR`` to its ``final/``) and the GDS merge, both unchanged. The start database is hashed into the
stage's stamp but is no prerequisite, so the target never sets off a rebuild of the release it starts
from. Give every fix a folder of its own, since the stage writes nothing outside it.

The stage runs these steps:

1. It reads the start database with both corners and the functional constraints, and extracts it as the
   routed ECO stage does, so that the fix file can time nets on extracted wires.
2. It records the master, location and orientation of every instance, fill included.
3. It opens incremental global routing and sources the fix file.
4. It checks that every spare flop that the fix uses takes a clock, and that its reset, scan input and
   scan enable are off the tie nets.
5. It sets dont_touch again on the spares used and on every cell of the release whose pin moved.
6. It takes the wires off every touched net, closes incremental global routing and routes in detail.
   The router may also move neighbouring wires, which a metal-only fix allows.
7. It checks the rules and antennas and compares every instance with its record. Any added, removed,
   moved, resized or turned cell stops the stage, and so does any violation. Diodes and moved cells
   cannot clear a violation in a metal-only fix, so you must change the edit instead (for example, take a
   spare of another group).
8. It writes ``jtp_eco.odb`` and ``jtp_eco.def``. ``reports/changes.txt`` lists the spares used and the
   nets touched, ``reports/spares_used.txt`` every signal pin of every spare used with its net, and
   ``reports/taken_up.txt`` the nets that the router routed again beyond the touched ones (against a DEF of
   the start, with ``scripts/rerouted_nets.py``).
9. It extracts again and times every touched net at both corners, in the functional mode and then in
   shift. A negative setup or hold slack on any of them stops the stage.

The fix file must change the netlist through the procedures of ``flow/metal_fix_edit.tcl`` alone, so
that every spare used and every touched net is recorded. It must never call ``remove_fillers``,
``filler_placement``, ``detailed_placement`` or any repair command, and it may use every query of the
router and the timer.

==================================  ====================================================================
Procedure                           What it does
==================================  ====================================================================
``fix_spare NAME``                  checks that the spare is free (inputs on its group's tie nets,
                                    outputs unloaded), lifts its dont_touch, records it as used and
                                    returns it
``fix_connect INST PIN NET``        moves the pin to the net (a name or a handle) and records both nets
                                    as touched. It lifts dont_touch on a cell of the release for the
                                    edit and refuses a spare that ``fix_spare`` has not taken
``fix_disconnect INST PIN``         takes the pin off its net and records the net
``fix_net NAME``                    makes a new net, recorded as touched
``fix_slacks NET``                  worst setup and hold slack through the net's driver at both corners
``fix_is_free INST``                whether a cell is a free spare
``fix_centre INST``                 centre of a cell, in um
``fix_distance A B``                distance between two places, in um
==================================  ====================================================================

The groups and their places are listed in ``build/eco2/route/reports/groups.txt``. A spare flop that
the fix uses must take the clock, reset and chain segment of the domain that it joins:

================================  =======  =========================  ================================
Flop joins                        Clock    Reset                      Chain segment
================================  =======  =========================  ================================
the register-port front end       reg_clk  the register-port reset    the reg_clk part, ahead of the
                                                                      lockup latch
any other logic                   clk      the core reset             the clk part, behind the latch
================================  =======  =========================  ================================

Take the flop's clock from a leaf behind the clock gate of the registers that it joins. Where the nearest
leaves already drive the fanout limit of 8, drive the group's clock buffer (``spare_gNN_clock_0``) from a
tree node and hang the flop on it. Tap the reset and scan enable trees through the group's two tap
buffers in the same way. Stitch the flop into a chain by its ``SCD`` and move boundary flops between
neighbouring chains until the eight lengths differ by at most one, all with ``fix_connect``. Your fix
file must also write the new chain order in the form of ``build/place/chains.txt`` into the fix folder,
for the scan shift check. The stage checks only that the flop is clocked and untied, so the domain and
the chain lengths are left to you and to that check.

``make metal-fix-trial`` copies the final database of release 1.2 to
``build/metal_fix_trial/jtp_start.odb`` and runs the stage on the copy with
``tests/cases/metal_fix_trial.tcl``. The trial takes the first group whose spare buffer has a signal net
with every pin within 100 um of it that meets these conditions: two to six loads, no clock, supply,
scan, reset, port, SRAM, spare or hold-chain pin, setup slack of at least 3 ns at the slow corner and
hold slack of at least 0.3 ns at the fast corner. It connects the buffer to that net and moves every
load of the net behind it.
``make metal-fix-trial-signoff`` then runs the sign-off's ``frozen`` (``base_layers`` against the final
DEF of release 1.2), ``equiv`` and ``routing`` checks on the result.

On run 22 the trial put ``spare_g01_buf_0`` into the net ``_019132_`` (driver ``_060258_/Y``, two loads, every pin
within 42 um of the buffer). Three nets were routed again: that net, the new net
``metal_fix_trial_buffered`` and the tie net ``spare_g01_low_3``. The slacks after come from the final
stage's extraction.

========================================  ============  ============
Slack (ns)                                Release 1.2   Trial
========================================  ============  ============
``_019132_``, setup at the slow corner    +7.777        +7.577
``_019132_``, setup at the fast corner    +8.834        +8.763
``_019132_``, hold at the slow corner     +0.857        +1.069
``_019132_``, hold at the fast corner     +0.315        +0.392
Block, worst setup                        +1.404        +1.404
Block, worst hold                         +0.073        +0.073
========================================  ============  ============

The stage took about 20 s on four threads, the final stage 18 s and the GDS merge 25 s. The sign-off
found the base layers unchanged (``0 changes``, with 0 cells added, removed, resized or moved and 3 nets
routed again), proved the layout netlist equal to the synthesized netlist of release 1.1, and found no
rule violation, open or short, in 8 minutes.

Release 1.3
-----------

``make eco3`` runs the stage on the final database of release 1.2 with the fix file ``eco/eco3_fix.tcl``
into ``build/eco3`` (*jtp specification*, "Release 1.3 fix"). The fix file finds its nets by the RTL's
register and clock-gate names and by release 1.1's decode nets, maps 20 gates onto groups g30, g31 and
g33, and connects two spare flops of g33. It takes their clock from the nearest ungated leaf that drives
register-block flops alone and has room for both, and their reset and scan enable through the group's
taps from the nearest tree nets with room. It stitches each flop into the link behind the lockup latch of
chain 3 or chain 2 that is nearest the flop, between two register-block flops, and has a hold buffer that
drives that link alone. It
reads the fast-corner clock arrivals of the leaf's flops and of both ends of the link, puts the link's
hold buffer on the new link whose capture clock comes later, and takes a group's delay cell for the other
link only where its capture clock comes more than 0.1 ns after its launch. It writes the new chain order
to ``build/eco3/chains.txt``.

On run 24 the fix touched 53 nets (24 new), the router took up 2 more, and the stage took 25 s. The worst
slacks of the touched nets were +2.328 ns of setup at the slow corner and +0.151 ns of hold at the fast
corner, both on chain or read-data paths, and the block's own worst slacks stayed +1.404 and +0.073 ns.
Run 24 also showed why the leaf must drive flops alone: a first try on a leaf of clock gates, 10 um from
the flops, clocked them 0.36 ns ahead of every other sink, and the own clock check read 0.796 ns of skew
at the slow corner against the limit of 0.6 ns. A second try took a link whose hold buffer also drove the
data input of ``u_control.codes[24]``, and moving the buffer's input to the spare broke that data path:
the sign-off's gate-level runs on the layout netlist read wrong GAIN values. ``make eco3-views``, ``make eco3-checks`` and
``make eco3-picture`` follow, and ``signoff/jtp_eco3.toml`` holds the result against the final DEF of
release 1.2 with its base layers kept.


Compact derivative
==================

Release 2.0, the compact derivative, builds the function of release 1.3 again on every layer, on a
smaller outline (*jtp joint-transmission precoder: specification*, "Compact derivative"). It runs the
stage scripts of release 1.0 with settings and folders of its own, and with two more stages, one that
puts the pins in release 1.3's order and one that places the spare groups before the clock tree. Its targets are in ``flow/compact/flow.mk``, which the Makefile
includes, and every output lands under ``build/compact``.

Building the level
------------------

``make compact`` builds every stage of the level from the netlist to the GDS, with both spare reports.
The netlist is the synthesis of release 1.3's sources (``build/eco3/synth/jtp.v``), which
``make eco3-synth`` writes. Make synthesizes it first when it is missing or older than its inputs, and
the floorplan stamp hashes it, so a new netlist rebuilds the whole level. You can also build up to one
stage:

.. list-table::
   :header-rows: 1
   :widths: 22 22 24 32

   * - Stage
     - Target
     - Script
     - Writes, under ``build/compact``
   * - Floorplan, power grid and scan swap
     - ``make compact-floorplan``
     - ``flow/floorplan.tcl``, ``pdn.tcl``, ``scan.tcl``
     - ``floorplan/jtp.odb``, ``.def``, ``.v``
   * - Signal pins in release 1.3's order
     - ``make compact-pins``
     - ``flow/compact/pins.tcl``
     - ``pins/jtp.odb``, ``.def``, ``.v``
   * - Placement and chain stitching
     - ``make compact-place``
     - ``flow/place.tcl``, ``scan.tcl``
     - ``place/jtp_placed.odb``, ``.def``, ``.v``, ``chains.txt``
   * - Spare groups
     - ``make compact-spares``
     - ``flow/compact/spares.tcl``
     - ``spares/jtp_placed.odb``, ``.def``, ``.v``, ``chains.txt``, ``reports/groups.txt``,
       ``reports/changes.txt``
   * - Clock tree, then the groups' clock leaves
     - ``make compact-cts``
     - ``flow/cts.tcl``, ``flow/compact/spare_report.tcl``
     - ``cts/jtp_cts.odb``, ``.def``, ``.v``, ``.sdc``, ``reports/spare_clock_taps.txt``
   * - Global routing
     - ``make compact-global-route``
     - ``flow/global_route.tcl``
     - ``route/jtp_global.odb``, ``.def``
   * - Detailed routing
     - ``make compact-route``
     - ``flow/route.tcl``
     - ``route/jtp_routed.odb``, ``.def``
   * - Routed ECO, and its check in a second session
     - ``make compact-eco``
     - ``flow/eco.tcl``
     - ``eco/jtp_eco.odb`` and the extractions of both sessions
   * - Final views, then the groups' masters
     - ``make compact-final``
     - ``flow/final.tcl``, ``flow/compact/spare_report.tcl``
     - ``final/jtp.odb``, ``.def``, ``jtp.v``, ``jtp_power.v``, ``jtp.sdc``, the three SPEF files,
       ``reports/spare_masters.txt``
   * - GDS
     - ``make compact-gds``
     - ``flow/gds.py``
     - ``final/jtp.gds``

Each stage writes its log beside its database, as in the release flow, and ``spares.log`` for the spare
stage. The two spare reports log to ``cts/spare_taps.log`` and ``final/spare_masters.log``. The SRAM
views that the timing set-up mends go to ``build/compact/liberty``, so the level writes nothing
outside its folder. To build a trial beside it, move the whole level with ``COMPACT_DIR``, for example
``make compact COMPACT_DIR=build/compact_trial``.

Settings of the level
---------------------

Every stage of the level runs ``flow/level_stage.tcl`` in the router, and make names the stage script in
``LEVEL_STAGE`` and the level's settings in ``LEVEL_SETTINGS``. Each time the stage script sources
``flow/settings.tcl``, the runner sources ``flow/compact/settings.tcl`` right after it, so the level's
values replace the block's before any command reads them. The stage scripts stay those of release 1.0,
and no target of releases 1.0 to 1.3 reads the level's file. The second line of every log of the level
names it::

    level_stage: settings of the level from /work/main/flow/compact/settings.tcl

The runner stops when a stage never sources ``flow/settings.tcl``, because the level's values would then
be missing. Make also passes the level's netlist and folders to every stage in the environment
(``NETLIST``, ``FLOORPLAN_DIR``, ``PLACE_DIR``, ``CTS_DIR``, ``ROUTE_DIR``, ``ECO_DIR``, ``FINAL_DIR``,
``LIBERTY_DIR`` and ``SPARE_DIR``). Placement reads the pin stage's floorplan and writes to
``build/compact/place``, and every stage after the spare stage reads ``build/compact/spares`` as its
placement folder, so that the groups reach the clock tree.

=========================  ==========================  ===========================================
Setting                    Level                       Note
=========================  ==========================  ===========================================
``target_utilization``     0.65                        0.53 for releases 1.0 to 1.3
``resp_channel_share``     340 / (340 + 265)           as for releases 1.0 to 1.3
``layer_rc_file``          ``flow/layer_rc.tcl``       the table of releases 1.0 to 1.3
``spare_clock_master``     sg13g2_buf_2                the group's clock buffer
``spare_delay_master``     sg13g2_dlygate4sd3_1        the group's delay cell
=========================  ==========================  ===========================================

Every other value, the stage margins included, comes from ``flow/settings.tcl``. Note that the layer RC
table and the margins were fitted on the layouts of release 1.0 (runs 9, 14 and 16) and have not been
fitted on the derivative. To change a value for the level alone, set it in
``flow/compact/settings.tcl``. Every stamp of the level hashes that file and the runner, so the whole
level then runs again from the floorplan.

Pin stage
---------

The pin placer orders the pins of each edge afresh for every outline, so the derivative's floorplan
alone would give the chip other pin orders than release 1.3. ``make compact-pins`` runs
``flow/compact/pins.tcl`` on the floorplan. It keeps the floorplan's pin shapes, which sit on tracks in
the right windows, and deals them out again along each edge in the order of
``flow/compact/pin_order.txt``. That file is written by ``scripts/pin_order.py`` from release 1.3's final
DEF and committed; ``make compact-pin-order`` writes it again. The stage stops when an edge holds other
pins than the file names or pins of several layers or sizes. Before it deals the shapes out, it moves any
shape that reaches into a macro's halo inward by two tracks at a time, past the other pins, since the pin
placer may put a pin's centre on a window's edge. Run 28 moved two shapes out of halos and 393 of the 403
signal pins to another slot, and its log lists the scan pins from west to east.

Spare stage
-----------

``make compact-spares`` runs ``flow/compact/spares.tcl`` on the placed database. It finds the regions,
the grid, the group places and the ties with the procedures of release 1.2's stage ("Spare cells"), so
the groups follow the same rules. The differences come from running before the clock tree:

- The stage locks no cell of the layout, takes no fill out and routes nothing. The router routes the tie
  nets together with every other net.
- The group's clock buffer and delay cell are the level's ``spare_clock_master`` and
  ``spare_delay_master``, because the layout has neither a clock tree nor hold repair to take them from.
  The stage stops if the buffer is not among the flow's clock buffers or the delay cell not among its
  hold cells.
- After legalizing the groups, the stage locks every spare cell, so that the clock tree, repair and the
  routed ECO stage cannot move one.

It stops when a row point lies beyond 200 um from every group's centre. As in release 1.2 it then connects
the supplies with ``global_connect``, checks them and marks the spares dont_touch only after that, since
``global_connect`` skips a dont_touch cell. It writes the database under the placement's names into
``build/compact/spares``, with a copy of ``chains.txt``, because the spare flops join no chain.

``reports/groups.txt`` gives one group a line (number, name, target place, centre of its cells, cell
count and the farthest cell's distance from the target), and the later reports read the centres from it.
``reports/changes.txt`` counts the cells of each master and gives the worst distances. Run 28 ended
with::

    eco2: 41 groups (6 beside blocks, 8 in gaps)
    spares: 902 spare cells in 41 groups, 1476 inputs on 205 tie cells
    spares: worst distance from a row point to the centre of its nearest group 193.4 um, at 805.0 13.2

Spare reports
-------------

Two reports follow the groups through the layout. Both run ``flow/compact/spare_report.tcl`` in a
session of their own, and ``SPARE_REPORT`` selects which one.

After the clock tree, ``make compact-cts`` reads ``build/compact/cts/jtp_cts.odb`` and writes
``build/compact/cts/reports/spare_clock_taps.txt``. For every group and for both clk and reg_clk it lists
the nearest leaf net that drives scan flop clock pins and has room for another load under the fanout
limit of 8, with its load count and its distance from the group's centre in um. It serves a later fix
that gives a spare flop a clock, as ``clock_taps.txt`` does for release 1.2 ("Spare cells").

After the final stage, ``make compact-final`` reads ``build/compact/final/jtp.odb``, which holds the
cells that the routed ECO stage left, and finds the clock buffer that drives most register clock pins and
the delay cell of the hold list that the layout holds most, as release 1.2's stage did.
``reports/spare_masters.txt`` in the final folder gives one line for the clock buffer and one for the
delay cell, each with the setting, the layout's cell and ``same`` or ``DIFFERENT``, and
``spare_masters.log`` gives the counts behind them.

The delay cells of the groups themselves (one a group) are left out of the count, so that only hold
repair's cells decide. The report does not stop the build, so you must
read it after every ``make compact``. When a line reads ``DIFFERENT``, set the layout's cell in
``flow/compact/settings.tcl`` and build the level again.

Restarting a stage of the level
-------------------------------

The level uses content stamps as the release flow does ("Restarting from a stage"), with the stamps
below under ``build/compact``. As there, a stage deletes its outputs before it starts and again when it
fails, and keeps its log.

===============================  ========================
Stamp                            Stage
===============================  ========================
``floorplan/inputs.sha256``      floorplan
``pins/inputs.sha256``           pin order
``place/inputs.sha256``          placement
``spares/inputs.sha256``         spare groups
``cts/inputs.sha256``            clock tree
``cts/taps_inputs.sha256``       the groups' clock leaves
``route/global_inputs.sha256``   global routing
``route/inputs.sha256``          detailed routing
``eco/inputs.sha256``            routed ECO
``final/inputs.sha256``          final views
``final/masters_inputs.sha256``  the groups' masters
``final/gds_inputs.sha256``      GDS
===============================  ========================

To run a stage again with the same inputs, delete its stamp and ask for the level, for example:

.. code-block:: sh

   rm build/compact/spares/inputs.sha256
   make compact

The spare stage runs again, and each later stage runs again only if the database before it changed. To
restart the whole level, delete every stamp under ``build/compact``. The stamps of releases 1.0 to 1.3
are separate, so the level never sets off a layout stage of those releases.

Low-power release
=================

Release 2.1 is built like the compact derivative, on release 2.0's die, from a synthesis of the
power-patched sources (*jtp joint-transmission precoder: specification*, "Low-power release"). It adds
one stage, which recovers power between the clock tree and global routing. Its targets are in
``flow/low_power/flow.mk`` and its own checks in ``flow/low_power/checks.mk``, and every output lands
under ``build/low_power``.

Building the level
------------------

``make low-power`` builds the level from the patched sources to the GDS. ``make low-power-sources``
copies release 1.3's sources to ``build/low_power/src`` and applies ``eco/low_power_rtl.patch``, and
``make low-power-synth`` synthesizes them with release 1.0's script. The stages and targets are those of
the compact derivative with ``low-power`` in place of ``compact`` (``make low-power-cts``, say), and the
spare and spare-report stages run the scripts of ``flow/compact``. The recovery stage is
``make low-power-recover``, which runs ``flow/low_power/recover.tcl`` on the clock tree's database and
writes ``recover/jtp_cts.odb``, ``.def`` and ``.v``. Global routing reads that database, with
``CTS_DIR`` pointed at ``build/low_power/recover``. Its stamp is ``recover/inputs.sha256``.

The level's settings file, ``flow/low_power/settings.tcl``, sources ``flow/compact/settings.tcl`` first
and then sets only the values that differ from release 2.0's:

==========================  ======================  =================================================
Setting                     Level                   Release 2.0
==========================  ======================  =================================================
``fixed_core_size``         2161.44 x 1538.46 um    none, the core is sized from the utilization
``place_setup_margin``      0.85 ns                 0.22 ns
``cts_setup_margin``        0.69 ns                 0.13 ns
``route_setup_margin``      0.05 ns                 0.04 ns
``recover_power_percent``   100                     no recovery stage
``recover_setup_floor``     0.70 ns                 no recovery stage
==========================  ======================  =================================================

``flow/floorplan.tcl`` takes the core from ``fixed_core_size`` when a level sets it, so the die is
release 2.0's exactly, (0.08, 1.34) to (2181.52, 1559.80) um, whatever area the level's synthesis gives.
The pin placer still spaces the pins by the level's own netlist, and in run 33 it moved 388 of the 403
signal pins on the same die. The level's pin stage (``flow/low_power/pins.tcl``) therefore puts every
signal pin back on its shape in release 2.0's final layout, which ``flow/low_power/pin_shapes.txt`` holds.
That file is written by ``flow/low_power/pin_shapes.tcl`` and committed, and ``make low-power-pin-shapes``
writes it again from ``build/compact/final/jtp.odb``. The sign-off's frozen check holds the pins, their
order and the outline to release 2.0's final DEF. The clock tree keeps release 2.0's buffer
list and cluster size of 8, since the cluster size is already the fanout limit and the leaves the
smallest clock buffer, and the spare masters report still reads ``same`` for both masters.

Margins and the recovery floor
------------------------------

Recovery gives setup slack to smaller cells, so it may spend only slack that the later stages would not
need to win back. It therefore reads the same estimate as the clock tree stage and must stop at that
stage's margin. The margins of releases 1.0 to 2.0 were fitted on release 1.0's outline, and on release
2.0 the tree's estimate already read 0.294 ns more than its 0.13 ns margin allows on three endpoints.
The level's margins were therefore derived from its own extraction first. Run 30 built the level with
the RTL fixes and no recovery, its sign-off extracted it, and ``make correlation`` on that layout read:

=================  ======================  ==========================================  =========
Stage              Most optimistic, setup  Endpoint                                    Margin
=================  ======================  ==========================================  =========
Placement          0.848 ns                ``u_intake.sym_wdata[16]``                  0.85 ns
Clock tree         0.688 ns                ``u_intake.sym_wdata[16]``                  0.69 ns
Global routing     0.043 ns                ``u_resp1.capture[9]``                      0.05 ns
=================  ======================  ==========================================  =========

Each margin is the figure rounded up to 10 ps, over the worst 200 endpoints of the estimate and the worst
200 after extraction, as for the other releases ("Stage margins"). The symbol intake's write data are the
endpoint that the placement estimate reads best, because the stream pins' wires to them are long and run
past the west macro column. The recovery floor is the clock tree's margin, rounded to 0.70 ns, so a path
recovered down to it still meets setup once extracted. Global routing then repairs to its own margin,
and the routed stages repair and never downsize, so the slack correlation at global routing compares
one netlist with its own extraction. Hold margins stay release 2.0's, because the routed ECO stage repairs
hold on extracted wires.

The recovery stage first buffers again any input whose port buffer the tree's repair removed, since the
larger tree margin makes that repair remove buffers (rst_n lost its buffer in run 33), and it holds the
port nets while it recovers, so that no port buffer goes. It then runs ``repair_timing -recover_power``
down to the floor. In run 34 it removed 265 buffers, added 123 and resized 1,553 cells (1,194 of them
smaller), and took the worst setup slack of the tree's estimate from +1.238 to +0.902 ns. The saving is
small: run 30, built without recovery, read 16.011 mW and run 32, with it, 15.957 mW. On run 34 the
level's margins held on its own extraction (``make low-power-correlation``): placement read up to
0.599 ns better than extracted against 0.85, the tree 0.463 against 0.69 and global routing 0.035
against 0.05.

Own checks of the level
-----------------------

``make low-power-checks`` runs release 2.0's own checks on the level's layout, each with the level's
targets. The floorplan check reads both settings files, judges the core against ``fixed_core_size``
instead of the utilization, and reports the utilization against release 2.0's 65%. Idle power runs with
the level's RTL and release 1.3's testbench. ``make low-power-checks-bad`` shows the floorplan check
failing on a core one row short (``tests/cases/check_floorplan_bad/core_short.tcl``), the spare rules
failing on an untied spare and on a missing group, and the pin order check failing on the floorplan
before the pin stage. ``make low-power-correlation`` gives both correlation figures with the level's
margins, running the slack script through the level's stage runner.

Release 2.2
===========

Release 2.2 mends five faults of the RTL on release 2.1's sources (*jtp joint-transmission precoder:
specification*, "Revisions") and is laid out once, as a new layout run of release 2.1's stages and
settings on the same die, rather than as a functional ECO on release 2.1's routed layout. The mend takes
the reset off 79 flops, so an ECO would have swapped every one of them, and a layout of the level takes
about ten minutes here. Its targets are in ``flow/bugfix/flow.mk`` and its own checks in
``flow/bugfix/checks.mk``, and every output lands under ``build/bugfix``.

``make bugfix`` builds the level from the mended sources to the GDS. ``make bugfix-sources`` copies
release 2.1's sources to ``build/bugfix/src`` and applies ``eco/bugfix_rtl.patch`` and
``eco/bugfix_tb.patch``, and ``make bugfix-synth`` synthesizes them with release 1.0's script. The stages
and targets are those of release 2.1 with ``bugfix`` in place of ``low-power`` (``make bugfix-cts``, say).
The level's settings are release 2.1's settings file itself, and its pin and recovery stages run the
scripts of ``flow/low_power``, so the pins land on release 2.1's shapes and the sign-off's frozen check
holds the pins, their order and the outline to release 2.1's final DEF. Release 2.1's margins and
recovery floor were kept, and they held on the level's own extraction (``make bugfix-correlation`` on
run 36's layout and its sign-off extraction): placement read up to 0.179 ns better in setup than extracted
against 0.85, the tree 0.073 against 0.69 and global routing 0.008 against 0.05, and in hold 0.111 against
0.14, 0.034 against 0.15 and 0.043 against 0.06.

``make bugfix-checks`` runs release 2.1's own checks on the level's layout with the same targets, and
``make bugfix-checks-bad`` shows each failing on its bad input. ``make bugfix-correlation`` and ``make
bugfix-gate-enables`` read the sign-off's extraction of the level, so they run after its sign-off.
``make bugfix-views`` writes the hand-off views, each corner in a run of its own, and ``make
bugfix-views-commit`` copies the abstract and the timing views to ``views/release_2.2``. ``make
bugfix-extra-drc`` runs the kit's extra DRC rules on the level's GDS with the sign-off command, from a copy
of the configuration that turns them on, in ``build/signoff_bugfix_extra_drc``.

Technology set-up
=================

The set-up is generated at build time from the installed kit and the flow platform, and nothing of it
is committed. ``flow/tech_setup.tcl`` reads the platform's slow Liberty
(``sg13g2_stdcell_slow_1p08V_125C.lib``), its technology LEF and its own don't-use list, and checks every
cell that it picks against the kit's cell LEF. It only removes or restricts. Its lists and the reason
for each are:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - List
     - Cells
     - Reason
   * - Barred, from the platform
     - sg13g2_lgcp_1, sg13g2_sighold, sg13g2_dfrbp_2
     - The platform's own bars are kept. It also bars sg13g2_slgcp_1, which the set-up takes off the
       list because synthesis builds its clock gates from it.
   * - Barred, latches
     - sg13g2_dlhq_1, sg13g2_dlhr_1, sg13g2_dlhrq_1, sg13g2_dllr_1, sg13g2_dllrq_1
     - The RTL holds no latch, and the scan step places its lockup latches by name.
   * - Barred, three-state
     - sg13g2_ebufn_2, sg13g2_ebufn_4, sg13g2_ebufn_8, sg13g2_einvn_2, sg13g2_einvn_4, sg13g2_einvn_8
     - No bus in the block is three-state.
   * - Barred, clock gates
     - sg13g2_lgcp_1
     - A gate without a test enable would stop its registers during scan shift.
   * - Barred in synthesis only
     - sg13g2_sdfbbp_1, sg13g2_sdfrbp_1, sg13g2_sdfrbp_2, sg13g2_sdfrbpq_1, sg13g2_sdfrbpq_2 and the
       three delay cells
     - The scan step swaps in the scan flops, and only hold repair uses the delay cells.
   * - Hold cells
     - sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd2_1, sg13g2_dlygate4sd3_1, sg13g2_buf_1
     - The delay cells give the most delay for their area, and the small buffer serves small fixes.
   * - Clock cells
     - sg13g2_buf_2, sg13g2_buf_4, sg13g2_buf_8, sg13g2_buf_16
     - Drive 1 is left out, because a tree stage drives a cluster of eight sinks and its wire. The
       inverters of the same drives are listed too, but the tree is built from the buffers.
   * - Clock gate
     - sg13g2_slgcp_1
     - the gate with a test enable
   * - Tie cells
     - sg13g2_tiehi (L_HI), sg13g2_tielo (L_LO)
     - found by their constant function

The layers are restricted as well. Signals route on Metal2 to Metal5 and reach Metal1 only for pin
access, because Metal1 holds the rails and every cell pin. The supply uses Metal1, Metal5 and TopMetal1,
and TopMetal2 is left to the chip. Tracks on Metal1 to Metal5 are laid at the LEF pitch of each direction
(0.48 um and 0.42 um) in both directions, so that they meet the cells' pin grid.

The stage writes ``tech.tcl`` for the flow, ``tech.mk`` with the same lists under the platform's
variable names, ``tracks.tcl``, and one text file for each list. The first lines of ``tech.tcl`` give
each barred group with its reason. The set-up fails when the kit has no cell of a kind that it needs,
when a chosen cell has no layout, or when the routing layers are not Metal1 to TopMetal2.

Note that ``make tech`` reruns only when ``flow/tech_setup.tcl`` changes. After a kit or platform
update, delete ``build/tech`` so that the set-up is read again.


Layer RC
========

The placement, clock-tree and global-route stages estimate wires from ``flow/layer_rc.tcl``, and every
stage stops if that file is missing. The file is generated by ``scripts/fit_layer_rc.py`` and its
first line names the run it was fitted to. The present table is fitted to the routed DEF of run 9 and
the sign-off's slow-corner extraction of it, which carries 1.12 times the nominal capacitance.

===========  ==========  ==============  ==============  ==============  ==============
Wire         Length      R, fitted       C, fitted       R, platform     C, platform
===========  ==========  ==============  ==============  ==============  ==============
Metal2       147 mm      0.462 ohm/um    0.162 fF/um     2.535 ohm/um    0.169 fF/um
Metal3       516 mm      0.454 ohm/um    0.168 fF/um     1.543 ohm/um    0.183 fF/um
Metal4       651 mm      0.425 ohm/um    0.168 fF/um     0.631 ohm/um    0.166 fF/um
Metal5       849 mm      0.450 ohm/um    0.163 fF/um     0.684 ohm/um    0.086 fF/um
Signal       1,897 mm    1.370 ohm/um    0.173 fF/um     2.073 ohm/um    0.173 fF/um
Clock        138 mm      2.063 ohm/um    0.139 fF/um     2.486 ohm/um    0.145 fF/um
Via1 to 4    per cut     20 ohm                          2 ohm
TopVia1      per cut     4 ohm                           0.4 ohm
===========  ==========  ==============  ==============  ==============  ==============

The layer rows are per routed um and serve the global-route estimate. The signal and clock rows
are per um of the placement estimate and include the vias between layers, which that estimate does not
see. The cut resistances are those of the technology LEF, which the extraction uses.

Fit
---

The fit takes the 7,144 signal nets and 559 clock nets of 100 um or more in run 9. Each layer's values
come from a least-squares fit of every net's extracted capacitance and wire resistance to its routed
length on each layer, scaled so that the median net is estimated exactly. The signal and clock rows are
fitted the same way to the lengths that the placement estimate gives the same nets.

The table is the slow corner's. The fast corner takes the same values with every capacitance scaled by
0.88 / 1.12 (``scale_fast_corner`` in ``flow/corners.tcl``), because the sign-off extracts that corner
with 0.88 times the nominal capacitance. Up to run 13 the one set served both corners, so the fast corner
was estimated with 27% too much wire capacitance and its hold margins carried that. The layer RC record
had dropped values for each corner because the slow corner's slack at global routing moved with them
(``runs/07_layer_rc_fit.rst``). A layout changed by a different hold repair at the fast corner would
explain that as well, and the two causes were not separated (``runs/13_hold_repair.rst``).

To fit again, sign the routed layout off first, since the fit reads the sign-off's slow-corner SPEF, and
then run::

    make rc-fit RC_RUN="run N"

It writes ``flow/layer_rc.tcl`` and a report in ``build/rc/fit/fit.txt``. The table is an input of every
stage stamp, so every stage from the floorplan on runs again.

Correlation
-----------

``make correlation`` measures two targets on a signed-off layout. The capacitance target asks that 90%
of the nets longer than 100 um have a global-route estimate within 10% of their extracted wire
capacitance. The slack target asks that none of the 200 worst setup endpoints of the global-route
estimate read worse after extraction than the estimate less the global-route setup margin. The command
also prints how far each stage's estimate read better than extraction. ``make correlation-bad`` shows
each check failing on a bad input.

==============  ========  ===============  =======  ===============  ====================  ======================
Layout          Table     Nets within 10%  Margin   Endpoints below  Estimate over         Record
                                                                     extracted, at most
==============  ========  ===============  =======  ===============  ====================  ======================
Run 9           platform  29.6%            0.05 ns  48 of 200        +0.651 ns             ``07_layer_rc_fit``
Run 9           fitted    44.2%            0.31 ns  0 of 200         +0.047 ns             ``07_layer_rc_fit``
Run 10          fitted    45.0%            0.31 ns  0 of 200         +0.030 ns             ``07_layer_rc_fit``
Check runs 1-3  fitted    44.0 to 44.8%    0.31 ns  0 of 200         +0.042 to +0.119 ns   ``07_layer_rc_fit``
Run 12          fitted    45.8% of 7,843   0.31 ns  0 of 200         +0.018 ns             ``09_clean_signoff``
Run 13          fitted    45.8% of 7,843   0.31 ns  0 of 200         not recorded          ``10_rebuild_pass``
Run 18          fitted    not measured     0.04 ns  0 of 200         -0.378 ns             flow's extraction
Run 19          fitted    44.3% of 7,233   0.04 ns  0 of 200         -0.423 ns             ``14_release``
==============  ========  ===============  =======  ===============  ====================  ======================

The row of run 18 was read with ``scripts/slack_correlation.py`` against the flow's own extraction, and
run 19, the same layout, measured both targets again on the sign-off's extraction. The slack
target is met. The capacitance target is missed and stays open in ``signoff/pending``. Three estimates
were tried on run 9: the platform's table put 29.6% of the long nets within 10%, the router's estimate
from the extraction rules 38.8% and the table fitted to this block 44.2% (45.8% on runs 12 and 13). The
cause is coupling to neighbouring nets, which runs from 3% to 48% of a long net's capacitance (10th to
90th percentile, run 13), so the extracted capacitance per routed um spreads from 0.124 to 0.209 fF/um.
A value per layer cannot follow that spread. On run 13, ``make cap-spread`` found that a table per layer
applied to each net's exact routed lengths puts only 33.5% of the long nets within 10%, and a model that
adds the routed wire density around each net 59.6%. Clock nets read 14 to 22% high (run 9), because
their extracted capacitance per um is lower than that of signal nets while the layer values serve both.


Stage margins
=============

Each stage repairs setup to its margin, set in ``flow/settings.tcl``, and global routing and the routed
ECO stage also repair hold to theirs. A margin is the most by which the stage's own estimate read
better than the extraction, over the worst 200 endpoints of the estimate and the worst 200 after
extraction, rounded up to 10 ps. Both sets count, because an endpoint that the estimate reads well and
extraction does not is never repaired. Setup is timed at the slow corner and hold at the fast one,
which binds every hold check of the block. The margins come from runs 14 and 16, and run 18 was built
with them (``runs/11_channel_pins.rst``). ``make correlation`` prints the same figures for any layout.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 50 20

   * - Stage
     - Setup
     - Hold
     - Set by
     - Run 18, setup / hold
   * - Placement
     - 0.22 ns
     - 0.14 ns
     - Lane accumulators (``u_proc.lane[0].u_lane.acc1_re[39]``) read up to 0.212 ns better in setup
       (run 16), and hold up to 0.139 ns (run 14). Placement repairs no timing, so both only mark its
       report line.
     - 0.204 / 0.132 ns
   * - Clock tree
     - 0.13 ns
     - 0.15 ns
     - The lane accumulators read up to 0.125 ns better in setup and hold up to 0.147 ns (run 16). The
       stage repairs no hold, so its hold margin only marks the report.
     - 0.116 / 0.157 ns
   * - Global routing
     - 0.04 ns
     - 0.06 ns
     - Setup read up to 0.032 ns better (run 14). Hold of 99% of the data and scan inputs read at most
       0.06 ns better, the worst up to 0.10 ns, which the ECO stage takes.
     - 0.007 / 0.124 ns
   * - SRAM inputs, global routing
     - --
     - 0.12 ns
     - The SRAM write data read up to 0.113 ns better (``u_factor.gen_macro.u_macro/A_DIN[63]``, run 16).
     - 0.124 ns, same pin
   * - Routed ECO
     - 0
     - 0.01 ns
     - On run 13 the stage's extraction read hold 3 ps better and setup 0.1 ns worse than the sign-off's.
     - not measured

On run 18 the SRAM input of ``u_factor`` read 4 ps more than its margin, and extraction still meets hold
there. Up to run 13 the margins were 1.01 and 0.30 ns at placement, 0.92 and 0.29 ns at the clock tree and
0.31 and 0.23 ns at global routing, set by one net of run 9 that ran round the SRAMs and with the clock
tree repairing hold (``runs/07_layer_rc_fit.rst``).


Hold repair
===========

The SRAM launch registers stay on the rising edge, and hold is repaired with delay cells at both
corners. The clock tree repairs setup only. Hold is repaired after global routing, whose estimate reads
the data and scan inputs within 0.06 ns of extraction at the 99th percentile, and again by the routed ECO
stage on extracted wires.

The SRAM inputs, whose estimate errs most, get 0.06 ns more than the global-route hold margin, so 0.12 ns
in all. The margin is set as extra hold uncertainty on the seven SRAM clock pins
(``add_sram_hold_margin`` in ``flow/corners.tcl``) during the repair and taken off after it, so no other
endpoint pays for it. The macros ask for about 0.4 ns
of input hold at the fast corner, so their write data keep the most hold cells. Both global-route margins
can be set from the environment (``ROUTE_HOLD_MARGIN`` and ``ROUTE_SRAM_HOLD_MARGIN``) for a study such as
run 17.

Up to run 13 the clock tree repaired hold to 0.29 ns, the margin that the SRAM address inputs needed,
and padded nearly every scan input, whose estimate erred by 0.05 ns or less. ``make repair-cells`` classes
every repair cell of a layout by the stage that placed it and the endpoint it serves
(``runs/13_hold_repair.rst``).

========================================  ==========================  ==========================
Figure                                    Run 13                      Run 18
========================================  ==========================  ==========================
Repair cells, all stages                  14,753                      8,516
Hold cells by name                        8,363, 8,229 at the tree    1,803, 1,801 at global
                                                                      routing
Repair cells at scan inputs               4,429                       207
Buffers and delay cells                   16,134                      9,890
Standard-cell area (um2)                  1,082,183                   988,003
========================================  ==========================  ==========================

The flow's extraction reads +0.074 ns of hold on run 18, and the sign-off of run 19 reads +0.071 ns.


Restarting from a stage
=======================

The layout stages are driven by content stamps, not by file dates. Each stage has a stamp in its folder
(``inputs.sha256``, and ``global_inputs.sha256`` and ``gds_inputs.sha256`` for global routing and the
GDS) that holds the SHA-256 of every input: its scripts, the settings, the technology set-up, the layer
RC table, the constraints, ``tools/tools.mk`` from the clock tree on, and the database of the stage
before (the netlist, for the floorplan). Make recomputes each stamp that a target needs on every call
and rewrites it only when a hash changes, so a stage reruns when the content of an input changes and
never because a file was touched. A stage that writes a byte-identical database does not rerun the
stages after it.

To run a stage again with the same inputs, delete its stamp and ask for the stage you want, for example:

.. code-block:: sh

   rm build/cts/inputs.sha256
   make gds

The clock tree reruns, and each later stage reruns only if the database before it changed. To restart
the whole layout, delete every stamp under ``build/``. Technology set-up and synthesis are ordinary make
rules on file dates.


Threads and run times
=====================

Every layout stage runs on 4 threads, set once in ``flow/settings.tcl`` and not taken from the
environment. Synthesis, the equivalence check, the simulations and the sign-off command (``-j 4``) use 4
as well, except in ``make signoff``, which runs its three sign-offs side by side at 3 threads each
(``SIGNOFF_CORES``). At four threads the flow repeats exactly. The clock-tree stage of run 9, run twice, wrote the
same DEF byte for byte, the final DEF of run 12 equals that of run 11, and run 13 repeated every figure
of run 12. Other thread counts were not tried.

Run times depend on the load of the machine, which other builds share.

=================================================  ==============================  ============
Work                                               Time                            Run
=================================================  ==============================  ============
Synthesis to GDS, rebuild of the run 13 sources    about 17 min                    13
Synthesis to GDS                                   7 to 16 min                     14 to 18
Detailed routing, the router's command alone       18 s                            18
ECO repair and incremental detailed route          1.8 s and 3.7 s                 17
``make signoff`` in a fresh clone, all steps       25 min 44 s                     13
``make signoff``, three releases                   80 min                          23
Release sign-off of ``jtp_eco2``                   40 min                          23
Sign-off DRC with the kit's extra rules, one core  3,270 s, 3,290 s and 3,802 s    13, 18 and 23
=================================================  ==============================  ============

No run recorded the time of each stage.


Taking the flow to the next block
=================================

The flow carries this block's floorplan, fits and margins. Before you trust its numbers on another block,
redo these:

- Generate the technology set-up from the kit that you have installed and read the reasons at the top of
  ``tech.tcl`` against it.
- Build a first layout with this table, sign it off, fit the layer RC to it (``make rc-fit``) and
  rebuild. The fit holds for one block's wiring only. The fast corner's scaling follows the table.
- Derive the stage margins again from ``make correlation`` on several layouts, as
  ``runs/11_channel_pins.rst`` does, and give each one its reason in ``flow/settings.tcl``. Run
  ``make net-detours`` first, because a margin that covers one detour round a macro is paid by every
  path of the block.
- Compare the ECO stage's extraction with the sign-off's on one layout and set the margins in
  ``flow/eco.tcl`` from the difference.
- Choose the SRAM hold scheme again. This block keeps its SRAM launch registers on the rising edge and
  repairs hold with delay cells after global routing, with 0.12 ns at the SRAM inputs. A falling-edge
  launch trades that for half a period of setup on the request paths (the specification, "Clocking").
  Measure how far your SRAM inputs' estimate errs, and note that ``add_sram_hold_margin`` expects exactly
  seven SRAM clock pins named ``u_*.gen_macro.u_macro/A_CLK``.
- Check which SRAM Liberty you read. The flow platform's copy (``$FLOW_HOME/platforms/ihp-sg13g2/lib``),
  which this flow and the sign-off both read, gives A_DOUT a maximum capacitance of 6.4e-14 pF, and
  ``flow/corners.tcl`` mends that value to 0.064 pF in copies of the views and stops if it is not there.
  The kit's own copy under ``$PDK_ROOT/ihp-sg13g2/libs.ref`` already gives 0.064 pF, so the mend stops the
  flow if you move to the kit's views. The kit's standard-cell Liberty is also a later revision than the
  platform's, and its technology LEF differs in the pitch of TopMetal1, a spacing table on TopMetal2 and
  more (*Integration notes*, "Known limits"). After such a move, redo the technology set-up and the layer
  RC fit.
- Rewrite the floorplan. The macro columns, wrapper names, channel heights, pin regions and grid pitches
  in ``flow/floorplan.tcl``, ``flow/pdn.tcl`` and ``flow/settings.tcl`` are this block's. Only the die
  size follows the netlist. Put every stream's pins in the channel of the memories that it writes.
- Set the clock-tree bounds from your own targets and your smallest macro.
- Expect the capacitance correlation to miss with a table per layer, and judge the estimates by the
  slack target.
- Run the kit's extra DRC rules on a finished layout, which this block did on runs 13 and 18, and the
  density rules, which no run of this block has checked.
