Design review
=============

The plan of the block was reviewed four times before release 1.0, and its release 1.1 change twice, each
review working from the requirements and the plan alone (the second review of release 1.1 also had the
changed specification). Each row below is a fault that the review showed with a worked case. The fix is
now part of the specification, and the last column names the testbench run (``+test=...``), model check or
layout run that covers it. A row marked *open* is not yet covered.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1.1
     - R0 and R1 are stored as 2^-s R while the spreader uses the unscaled responses, so with s = 6 the
       chips come out 8 times too large and saturate.
     - high
     - The scale is A rsqrt(2^(s-25) E), with s added at the normalize stage of the reciprocal square root.
     - ``+test=power``: two slots whose channels differ 4x give the same chip energy.
   * - 1.2
     - Scaling each back-substitution result as it is written mixes scaled and unscaled operands
       (L = [[1,0],[0.5,1]], y = [1,1], g = 0.25 gives 0.219 for 0.125).
     - high
     - g multiplies y(i) as back substitution reads it.
     - Model against a floating-point solve (model/accuracy.py); chips bit for bit in every run.
   * - 1.3
     - A dead user, or fewer users padded to 8, gives a zero diagonal, the reciprocal square root clips and
       live users lose about 28 dB.
     - high
     - Blocks sized by the slot's user count, and a drop threshold that drops the user.
     - ``+test=users`` (1 and 8 users), ``+test=drop`` (dead user, collinear pair).
   * - 1.4
     - One register set serves two slots in flight, so a slot on air loses users or uses new codes.
     - high
     - A parameter set is copied into the slot at intake start and travels with its buffers.
     - ``+test=workload`` (user count and codes change every slot), ``+test=regs``.
   * - 1.5
     - After an underrun every later slot goes out one slot late.
     - high
     - Each strobe carries a slot number, and a late slot is discarded (second review, case 2.2).
     - ``+test=underrun``.
   * - 1.6
     - The slot cycle count includes time spent waiting for buffers that the spreader holds.
     - medium
     - The ready outputs rise only when a whole bank is free, and the figure is taken on the sustained
       workload.
     - ``+test=workload`` (FIGURE slot_cycles).
   * - 1.7
     - One accumulator per lane cannot reach two MACs a cycle in the Gram (15,616 cycles).
     - low
     - Two accumulators per lane.
     - ``+test=workload`` (FIGURE slot_cycles).
   * - 1.8
     - The spreader's multipliers and registers do not fit a 210 um channel.
     - high
     - Wider channels, with only the capture and output registers in the channel.
     - First placement: density and congestion maps.
   * - 1.9
     - SRAM input hold at the slow corner is about 1.0 ns, so registers beside the pins miss hold by
       about 0.74 ns on about 960 pins.
     - medium
     - Hold repaired at both corners, the choice of scheme made from placed slack.
     - Placed and routed hold at the slow and fast corners.
   * - 1.10
     - Columns of exactly the macro width leave no room for halos, and soft blockages would empty the
       logic channels.
     - medium
     - Columns of macro width plus a 10 um halo, macros flush with the core edge, no blockage over
       channels that hold logic.
     - Floorplan check (scripts/check_floorplan) in CI.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 2.1
     - With the response b = c * h and chips conj(b) d, one user with a single tap receives the sum of
       conj(c)^2, which is zero for an alternating code, and a delayed tap is delayed twice.
     - high
     - The response is the conjugated, time-reversed code convolved with the channel, and the spreader
       places each symbol's response around its chip offset.
     - ``+test=users``: the chips of one user are passed through the channel and despread in the testbench.
   * - 2.2
     - An underrun with no slot in the block either shifts every later slot by one strobe or discards
       every later slot.
     - high
     - Slot numbers in the parameter set and a writable strobe count. A slot goes out only at the strobe
       with its number, older slots are discarded and newer ones wait.
     - ``+test=underrun``.
   * - 2.3
     - After a core reset in mid-slot, intake restarts inside a slot with reset parameters, and estimates
       and symbols of different slots are paired.
     - high
     - A start bit (ENABLE) that core reset clears. Ready outputs stay low until it is set.
     - ``+test=resets``.
   * - 2.4
     - With a diagonal load q the forward energy is no longer the transmitted energy (one user, q = 0.25,
       80% of the requested power).
     - high
     - The diagonal load is removed. The drop threshold alone keeps small diagonals from the reciprocal
       square root.
     - ``+test=power``.
   * - 2.5
     - A slot can take a half-written parameter set, because intake starts at a time that software does
       not control.
     - high
     - Staging registers and a COMMIT write. An intake takes only a committed set.
     - ``+test=regs``.
   * - 2.6
     - A user that fails the threshold after the first block row comes back in the next row, so every third
       symbol is lost.
     - high
     - The drop is latched per user for the slot. Later reciprocals are 0 and the user's symbols are taken
       as 0, and g is 0 when the energy is 0.
     - ``+test=drop`` (cases late_drop and redrop).

Third review
------------

This round covered the plan after the fixes of the second review.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 3.1
     - With the request registered beside each SRAM a read takes 3 cycles, so the planned 13-cycle return of
       the reciprocal square root becomes 14.
     - high
     - The 13 cycles are counted from the factor read request and include the 3-cycle read. The return
       stage is dropped: the factor sequencer takes the reciprocal straight from the denormalize stage.
     - An assertion in the RTL on every diagonal, active in every testbench run.
   * - 3.2
     - The pre-cursor chips of symbol 0 of field 1 fall before the slot and are not sent, while R0 assumes
       they are. A single path at a delay of 15 chips leaves 1/16 of symbol 0 at the handset.
     - high
     - Neither field sends its pre-cursor chips, and block row 0 is factored from R0 truncated to the chips
       that are sent, so every symbol is zero-forced exactly.
     - ``+test=users`` (case late_path, despread in the testbench).
   * - 3.3
     - The drop threshold had no floor. A threshold of 0 passes a zero diagonal, and a diagonal of 2^-9
       saturates its reciprocal without a status bit.
     - medium
     - A diagonal is dropped when it is at or below the threshold or at or below 128 (2^-8 of full scale),
       below which its reciprocal would saturate.
     - ``+test=drop`` (dead user with a threshold of 0, collinear pair).
   * - 3.4
     - Without a diagonal load the forward results of a nearly collinear pair reach 22.6 times the symbols
       and overflow 16 bits.
     - medium
     - The headroom is stated in the specification, and a sticky SAT status bit records any saturation in
       the solves.
     - ``+test=range`` (case sat sets SAT, case cancel must not).
   * - 3.5
     - A commit in the same cycle as a take could lose a parameter set if software judged by TAKEN alone.
     - medium
     - PENDING shows a committed set that is not yet taken. The take gets the old set and the new one stays
       pending.
     - ``+test=regs`` (commit in the cycle of a take).
   * - 3.6
     - An air slot that ended only at the next slot strobe would send zeros with chip_valid high through
       the uplink slots.
     - medium
     - Already handled: an air slot ends after chip 863, and chip strobes outside an air slot are ignored.
       The specification now says so.
     - ``+test=workload`` and ``+test=idle`` (no chip_valid outside an air slot).
   * - 3.7
     - A STROBE_COUNT write in the cycle of a strobe had no stated outcome.
     - low
     - The strobe carries the old value and the register takes the written one.
     - ``+test=underrun``.
   * - 3.8
     - The comparison of 8-bit slot numbers across the wrap was not defined.
     - low
     - Differences modulo 256: 0 is the next strobe's slot, 1 to 127 newer, 128 to 255 passed.
     - ``+test=underrun`` (numbers across the wrap).
   * - 3.9
     - The phase budgets did not add up to the stated total.
     - low
     - The budget is restated with control time: 44,000 cycles at most, against 48,000.
     - ``+test=workload`` (FIGURE slot_cycles).
   * - 3.10
     - The SRAM wrappers' registers and the parameter-set copies sit outside the four root gates, which
       puts the 90% gated-flop target at risk.
     - low
     - Those registers load only under an enable, so synthesis places them behind inferred clock gates.
     - Gated-flop count on the synthesized netlist (``make check-gating``): 98.6% of core flops in run 12.

Fourth review
-------------

The fourth review read the floorplan after the stream pins moved into the channels (run 14), with the SRAM
launch and capture registers held at their pins (run 15), and the hold repair moved off the clock tree. Its
rows are the faults and risks it found. Rows that name run 19 are covered by that run's sign-off, which
rebuilt run 18.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 4.1
     - 139 to 141 launch and capture registers of 16.8 um cannot stand at their pins' x in three rows of
       784 um.
     - high
     - The registers are no longer held at their pins. Run 15, which held them, routed more wire round the
       SRAMs than run 14, so the step was dropped.
     - ``runs/11_channel_pins.rst`` (runs 15 and 16).
   * - 4.2
     - The handshake ports enter the channels while the intake's control sits behind the macros, so their
       paths may run round a macro column within the port budgets.
     - high
     - None needed: the paths meet their budgets with room.
     - Sign-off slack and port budgets of run 19 (est 3.9 ns, sym 4.9 ns in, ready out).
   * - 4.3
     - The 10 um die margin beside u_est1 and u_sym0 may become a routing hot spot.
     - medium
     - None needed: global routing ends with no gcell edge short of tracks, and detailed routing is clean.
     - Run 18 global routing (0 edges short, 63 tracks over the held-back capacity), router and DRC checks
       of run 19.
   * - 4.4
     - The west-end blockage named as a hot-spot remedy contradicts registers held at their pins.
     - low
     - Falls with row 4.1, since no register is held.
     - ``runs/11_channel_pins.rst``.
   * - 4.5
     - The response builder sits behind u_est1, away from its data flow, and the stage margins came from the
       old floorplan.
     - medium
     - The margins were derived again from runs 14 and 16 of this floorplan.
     - ``make correlation`` and the stage table of ``runs/11_channel_pins.rst``, run 18.
   * - 4.6
     - The stage margins still gave the clock tree a hold margin of 0.29 ns, which the clocking text now
       excludes.
     - medium
     - The specification's stage table marks the clock-tree hold margin as a report value only.
     - ``flow/cts.tcl`` (no hold repair), cells by stage in ``runs/13_hold_repair.rst``.
   * - 4.7
     - The hold corner and the SRAM-input margin were not stated.
     - medium
     - Hold is repaired and checked at the fast corner, which binds every hold check. The SRAM inputs get
       0.12 ns in all, from their estimate error.
     - ``make repair-cells`` (binding corner), ``runs/11_channel_pins.rst``.
   * - 4.8
     - Hold cells added after global routing and in the ECO stage land in full rows next to the SRAMs.
     - medium
     - None needed on this layout.
     - Run 18: 1,904 buffers and delay cells added at global routing, no overflow, ECO stage unchanged; run 17 (ECO with 219
       cells added) routed clean.
   * - 4.9
     - Scan chains stitched by slabs cross the west macros.
     - low
     - Not changed by this revision.
     - *Open*: the crossing scan nets were not measured. The scan shift check passes on the placed netlist.
   * - 4.10
     - Port registers spread along the channels may break the port skew limit.
     - low
     - None needed.
     - Sign-off clocks check of run 19 (registers on port paths within 3% or 500 ps of the mean).
   * - 4.11
     - The chip must bring the stream wires to two windows 1.25 mm apart.
     - low
     - The integration notes give both windows.
     - *Open*: no chip-level route was tried.
   * - 4.12
     - 67 est_* pins in 80 um of Metal3.
     - low
     - None needed.
     - Pins placed at 1.19 um pitch on average, router and DRC checks of run 19.
   * - 4.13
     - The floorplan check did not cover the new pin windows.
     - medium
     - ``scripts/check_floorplan.py`` checks both windows.
     - ``make check-floorplan``, and ``make check-floorplan-bad`` with an est_* pin moved out
       (``tests/cases/check_floorplan_bad/move_pin.py``).
   * - 4.14
     - Figures in the floorplan text predate the change, and the routed ECO stage needed a place in the
       build.
     - low
     - The stage margins and pins were brought up to date. The ECO stage is a flow stage that
       ``make signoff`` rebuilds.
     - ``runs/12_routed_eco.rst``.


Release 1.1, first review
-------------------------

The first review of the slot gain register read the plan of the change against release 1.0's specification.
Its fixes were made in the plan before the change was specified.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 5.1
     - A field of 6 bits for eg reads 33 as -31. K = 1, one tap of 4 LSB and one symbol of 1 LSB give
       s = -10, E = 1 and eg = 33.
     - medium
     - eg in bits 22:16, 7 bits as the reciprocal square root unit holds it, range -4 to 35 (the
       specification, "Range of eg").
     - ``+test=gain``: cases ``eg_high`` (eg 33), ``eg_max`` (eg 35) and ``eg_min`` (eg -4) read back and
       compared with the model.
   * - 5.2
     - New flops stitched into the two nearest chains leave them 10 and 11 flops longer than the rest,
       and a clk flop in the reg_clk part of a chain needs a lockup latch.
     - medium
     - The new flops go into the clk part of the chains only, and boundary flops move between
       neighbouring chains until the eight lengths differ by one at most.
     - ``make eco1-checks``: scan shift through all eight chains and the chain balance of the floorplan check
       on the ECO layout (eight chains of 968 flops).
   * - 5.3
     - Timing repair after the ECO may resize, move or remove cells of release 1.0, as the routed ECO stage
       of run 17 did (219 added, 66 resized, 3 removed).
     - medium
     - Every cell of release 1.0 is locked and dont_touch, so repair can only add buffers and delay cells.
     - Sign-off frozen check of ``jtp_eco1`` (cells moved, removed and resized 0) with the goal cells_moved 0.
   * - 5.4
     - The reason given for GAIN misread G: symbols at twice the level give the same G and eg one lower,
       and G lies between A/2 and A, so a threshold on G near its top never fires.
     - medium
     - The specification states that g = G 2^(eg - 15) falls as the forward energy rises.
     - ``+test=gain`` (case ``amp_double``: same G, eg one lower) and ``+test=power`` (``amp_weak``
       against ``amp_strong``).
   * - 5.5
     - A GAIN read cannot be tied to its slot: a STATUS read shows slot n, slot n+1 becomes ready before
       the GAIN read, and slot n+1's gain is recorded against slot n.
     - low
     - GAIN carries the slot number in bits 31:24.
     - ``+test=gain_sweep``: reads moved a cycle at a time across the change return the old or the new
       value whole, with the number of the slot whose G and eg they carry.

Release 1.1, second review
--------------------------

The second review read the requirements, the plan of the change and the changed specification and
interface, and no other file. Rows 6.1 and 6.2 concern the ECO method, which the ECO stage
(``flow/eco1.tcl``) was changed for before it was run on the release database.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 6.1
     - The database refuses to reconnect a pin of a dont_touch cell, so marking every cell of release 1.0
       before the edit stops the read-data terms and the chain stitching, and hold repair after it can only
       add delay cells where a new cell drives the path.
     - high
     - The ECO stage locks the cells of release 1.0 before the edit and marks them dont_touch after it.
       A hold miss between two cells of release 1.0 (a rewired scan link) could still not be repaired by the
       flow's routed ECO stage.
     - Run 20: the routed ECO stage found no violation (hold +0.073 ns in both modes), so no repair was
       needed. A probe of release 1.2, with every release cell dont_touch and the hold margin raised to
       0.10 ns, later had the routed ECO stage insert 2,281 hold buffers without touching a release cell
       (row 8.3), so such a repair is not blocked.
   * - 6.2
     - "The nearest leaf of the clk tree" is almost surely gated by another enable: on the lane tree the
       GAIN flops get no edge in the cycle the slot becomes ready, and GAIN shows the slot before. New
       flops straight on an ungated leaf are clocked about 1.1 ns early at the slow corner.
     - high
     - The new flops hang on the leaves of the clock gate that clocks SLOT_CYCLES and
       STATUS.SLOT_NUMBER (``u_control.u_result_gate``), as synthesis of the patched RTL puts them.
     - Sign-off equiv of ``jtp_eco1`` (every register's clock proved equal to the resynthesized netlist),
       the equivalence check of the ECO netlist against the patched RTL (``make eco1-equivalence``), clock insertion and skew on the ECO layout
       (``make eco1-checks``).
   * - 6.3
     - With every user dropped the reciprocal square root unit might never run and keep the previous
       slot's G and eg.
     - medium
     - None needed: the solve runs its scale step with E = 0 and the unit writes G = 0 and eg = 0.
     - ``+test=drop``: GAIN reads 0x04000000 and 0x05000000 for the two slots with every user dropped.
   * - 6.4
     - A low eg does not mark an ill-conditioned set by itself, because the channel strength enters eg
       through s: a tap of 64 LSB in place of 4 LSB gives the same G with eg 29 in place of 33.
     - medium
     - The specification and the interface compare g only between slots with the same amplitude, symbol
       level and channel scaling.
     - ``+test=power``: ``amp_weak`` (channels at a quarter of the amplitude) gives the same G as
       ``amp_strong`` and eg two higher.
   * - 6.5
     - GAIN follows processed slots: a slot discarded after an underrun replaces it, and the next slot can
       replace it before the last one has gone on air.
     - medium
     - The interface states that GAIN belongs to the last processed slot, discarded ones included, and
       that software reads it before the next slot becomes ready and pairs it with UNDERRUN and DISCARD.
     - ``+test=underrun``: GAIN read and compared with the model after every slot, the discarded one
       included.
   * - 6.6
     - GAIN[31:24] as new flops would copy STATUS.SLOT_NUMBER, with 8 more scan flops.
     - low
     - GAIN[31:24] is read from the STATUS.SLOT_NUMBER register, and 22 flops are added.
     - Sign-off equiv of ``jtp_eco1`` (7,744 registers, none unmatched).
   * - 6.7
     - After a core reset GAIN reads 0, as it does for a slot 0 with every user dropped.
     - low
     - The interface says so, and that SLOT_CYCLES tells the two apart.
     - ``+test=resets`` and ``+test=gain`` (GAIN 0 after rst_n), ``+test=drop``.
   * - 6.8
     - Moving boundary flops can put a reg_clk flop into the clk part of a chain without a lockup latch,
       and the checks would still read release 1.0's chain order.
     - low
     - Only clk flops between two clk flops move, and the ECO writes its own chain order
       (``build/eco1/route/chains.txt``), which the checks read.
     - ``make eco1-checks``: scan shift and floorplan check with the ECO's chain order.


Release 1.2, first review
-------------------------

The first review of the spare cells read the plan of the change against release 1.1. Its fixes were made
in the plan before the change was specified.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 7.1
     - Spare cells marked dont_touch when their ties are connected are skipped by ``global_connect``, so
       about 1,800 supply pins stay open and the grid check fails. A later fix also cannot take a
       dont_touch input off its tie.
     - high
     - The ECO stage connects and checks the supplies before it marks the spares dont_touch, and stops if
       a spare supply pin is open. A later fix lifts dont_touch on the spares it uses and sets it again.
     - Sign-off grid and lvs of ``jtp_eco2`` (run 22: grid 7 of 7 items, lvs 12 of 12). The metal-only trial lifted dont_touch on one
       spare buffer, reconnected it and routed it (*Layout flow*, "Metal-only fix").
   * - 7.2
     - Fill taken out and put back removes every filler of release 1.1, and read as start cells that would
       be about 100,000 removed cells.
     - low, refuted in part
     - Release 1.1 did the same with cells_removed 0, so fill is not counted. The order is fill out, groups
       placed, fill back, and a later metal-only fix leaves the fill as it is.
     - Sign-off frozen check of ``jtp_eco2`` (run 22: cells_added 1,078, nets_rerouted 398).
   * - 7.3
     - Only release 1.0 cells were dont_touch in release 1.1, so the routed ECO stage could resize or
       remove release 1.1's own ECO cells and repair buffers.
     - medium
     - Every cell of release 1.1 is locked and dont_touch during the ECO, its own ECO cells and buffers
       included. The goals on cells_added and nets_rerouted are twice the ECO's own counts.
     - Sign-off frozen goals of ``jtp_eco2``: cells_moved, cells_resized and cells_removed 0 (run 22: cells_added 1,078, nets_rerouted 398).
   * - 7.4
     - A fix in the register-port front end clocked from clk and the core reset makes an unsynchronized
       crossing and breaks the register-port reset rule, and a clk flop stitched between two reg_clk flops
       misses shift hold by about 1.2 ns.
     - high
     - A used spare flop takes the clock, reset and chain segment of the domain it joins (reg_clk ahead of
       the lockup latch, clk behind it).
     - The rule in the specification ("Spare cells") and the integration notes. Release 1.3 (run 24)
       connects two spare flops to clk, the core reset and the clk part of chains 2 and 3, behind their
       lockup latches, and the sign-off crossings and shift slack of ``jtp_eco3`` pass.
   * - 7.5
     - A 1-bit enable that resets to 1 uses both inverters, the mux, the decode gates and the buffer for a
       reset tap, and a scan enable tap is then a ninth load on a full buffer, which fails the fanout check.
     - medium
     - Each group holds two sg13g2_buf_2 for the reset and scan enable taps, with five tie cells.
     - The group contents in the floorplan check of ``make eco2-checks``, and the sign-off fanout check of
       ``jtp_eco2`` (run 22: electrical, 19 of 19 items).

The review also noted that two flops of one group stitched into one chain give 970 flops against 968, so
a fix rebalances the chains with metal alone, and that a fix that drives two SRAM inputs may need more than
the group's one delay cell for their 1.0 ns input hold and then takes a second group's.

Release 1.2, second review
--------------------------

The second review read the requirements, the plan and the specification of the spare cells, and no other
file. Its cases were checked against the ECO stage and its layout before release, and rows 8.2, 8.4, 8.5 and
8.10 changed the stage, its reports or its checks.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 8.1
     - The database refuses to reconnect any pin of a dont_touch cell, so a fix that lifts dont_touch on the
       spares alone stops at the first pin of a release cell that it moves (the clock gate's enable, the
       next flop's scan input). Reusing the routed ECO stage would add delay cells and diodes, which change
       the base layers.
     - high
     - The metal-only fix stage lifts dont_touch on every cell whose pin the fix moves, spares and release
       cells alike, and sets it again. It runs no repair, placement or fill command, and it stops if any cell
       is added, removed, moved, resized or turned.
     - The metal-only trial moved two loads of a release net behind a spare buffer: base layers unchanged
       (run 22). *Open*: no fix with a spare flop and a chain restitch has been run.
   * - 8.2
     - Databases and GDS are not committed, so a later fix is checked against a rebuild of release 1.2, and
       a rebuild that differs by one repair buffer would pass against a layout that is not on the wafers.
     - high
     - A digest of every cell of release 1.2 with its master, place and orientation, fill included, is
       committed with the release views (``views/release_1.2/base_layers.txt``), and ``make eco2-digest``
       compares a rebuild with it. The kit's cell layouts are not in the digest.
     - ``make eco2-checks`` (digest equal, run 22), and the digest check failing on a layout with one
       filler moved by a site (``make eco2-digest-bad``).
   * - 8.3
     - Marking fill dont_touch before it is taken out stops the fill removal, and with every release cell
       dont_touch the routed ECO stage cannot put a delay cell in front of a release flop, with 0.07 ns of
       hold margin.
     - high, refuted
     - The stage marks every cell but the fill. A probe of the routed ECO stage on the release 1.2 database
       with the hold margin raised from 0.01 to 0.10 ns inserted 2,281 hold buffers and resized, moved or
       removed no release cell, so repair is not blocked.
     - Run 22 (fill out and back in the ECO stage) and the probe (a probe on run 22, not kept as a check).
   * - 8.4
     - The spares were placed but not locked, so a later repair that legalizes new cells could move them,
       and no frozen figure counts a spare.
     - medium
     - The stage locks the spares once they are legalized. The probe above, run before this fix, moved
       none of them.
     - The stage (``flow/eco2.tcl``) and the final DEF, in which every spare is fixed.
   * - 8.5
     - A used spare flop may find no clock leaf with room, since leaves and nodes can be at the fanout limit
       of 8, and a new leaf from the group's buffer is clocked about 40 ps early at the fast corner.
     - medium
     - The fix rules take a leaf with room behind the right clock gate first, and the group's clock buffer
       from a node with room second, with hold checked at the fast corner. The stage reports, for each group,
       the nearest clk and reg_clk leaf with room (``reports/clock_taps.txt``).
     - ``reports/clock_taps.txt`` of run 22: a clk leaf with room within 18 um of half the groups and 287 um of the worst, a reg_clk leaf 83 um from g33. Release 1.3 (run 24) hangs both flops of g33 on the ungated leaf ``clknet_leaf_51_clk``, 40 um away, which then drives 4 flops.
   * - 8.6
     - The group mix is thin: a flop that drives an SRAM input takes the group's only delay cell, and a bit
       that resets to 1 takes both inverters. The review proposed an sg13g2_sdfrbp_1 and a second delay cell.
     - medium
     - Not adopted: the group contents are the specification's. A fix that needs more cells takes them from
       the next group, which stands at most one grid pitch (about 270 um) away.
     - The group contents in the floorplan check of ``make eco2-checks``.
   * - 8.7
     - The router takes up existing nets, clock nets included, around the new cells, and nothing limits
       that but the count of nets routed again.
     - medium
     - Measured rather than prevented. On run 22 the router took up 153 nets of release 1.1, 16 of them clock nets. Clock insertion stayed 2.117 ns at the slow corner, skew went from 0.433 to 0.434 ns, and the sign-off read hold +0.070 ns in both releases.
     - ``scripts/rerouted_nets.py`` on the final DEFs of releases 1.1 and 1.2, and the clock and hold figures
       of both releases.
   * - 8.8
     - 98 flops with a tied clock might upset the sign-off's timing, crossing and equivalence checks, and an
       exception for them in the shared constraints would match nothing in releases 1.0 and 1.1.
     - medium, refuted
     - None needed: the sign-off of ``jtp_eco2`` passes with no entry for the spares, and the constraints
       are those of releases 1.0 and 1.1.
     - Sign-off of ``jtp_eco2`` (run 22, with no entry for the spares).
   * - 8.9
     - A used spare looks like a free one, so the next fix could take it again.
     - low
     - A spare is free while every input sits on its group's tie nets and no output is loaded, which the fix
       stage checks before it hands one out. The spare rules of the floorplan check hold every spare free, so
       they must learn the used spares before they run on a layout after a fix.
     - The metal-only trial (the used buffer is no longer free). From release 1.3 the floorplan check reads
       the fix's list of used spares (``--spare-used``) in ``make eco3-checks``, and rejects a used spare
       missing from the list and a listed spare still on its tie (run 24).
   * - 8.10
     - The 200 um reach is a straight line, which is up to 283 um of wire, and one spare gate at the end of
       such a wire costs about 1.15 ns of the 1.4 ns of setup margin.
     - low
     - The stage also reports the worst distance along the axes, and the specification states the delay
       that such a wire adds.
     - Run 22: 195.4 um in a straight line and 276.2 um along the axes.

Release 1.3, first review
-------------------------

The first review of the lost-gain bit read the plan of the change against the register block's RTL and
release 1.1's fix stage. Its fixes were made in the plan before the change was specified.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 9.1
     - One group cannot hold the function. With release 1.1's named decode nets the smallest mapping takes
       17 cells and the STATUS-write decode 3 or 4 more, while a group holds one mux, one a21oi and one
       o21ai, and three new loads on ``captured_word[2]`` would take it to 9 against the fanout limit of 8.
     - high
     - About 20 gates from the group beside the register block and its two nearest, cross-group paths
       budgeted before the mapping is fixed, and the new address loads through one shared term.
     - Run 24: 20 logic gates, 2 flops and 2 taps from g30, g31 and g33, one shared term (xor2) on address
       bits 1 and 2, which then drive 8 and 7 loads. The worst setup slack of a touched net is +2.328 ns at
       the slow corner (the read data bit 8 term). Sign-off slack and electrical of ``jtp_eco3``.
   * - 9.2
     - The RTL patch cannot stay inside ``jtp_regs``, which sees no ready cycle: for a slot with no drop or
       saturation no input is high in that cycle, and busy falls a cycle late.
     - medium
     - ``jtp_control`` brings ``proc_finished`` out and ``jtp.v`` connects it. The fix takes the net from
       the enable of the result clock gate.
     - Sign-off equiv of ``jtp_eco3`` and ``make eco3-equivalence`` against the release 1.3 RTL (run 24:
       equivalent). The ready-cycle read of the testbench.
   * - 9.3
     - Unqualified read terms corrupt the read data register, which also loads 0 on writes and when the
       acknowledge falls, so a STATUS write of 0x01000000 would acknowledge with bit 24 set.
     - medium
     - Both terms are qualified by the read access: bit 24 selects LOST on a STATUS read, bit 8 selects the
       read access on an INFO access, and each keeps its old term otherwise.
     - Sign-off equiv of ``jtp_eco3``. The testbench checks that every write acknowledges with zero data and
       that the next read shows no stray bit 24 or 8.
   * - 9.4
     - A GAIN read cut off by a register-port reset would be booked as read, so a later slot sets no LOST
       although software never saw the value.
     - medium
     - The interface states that a read the core performed counts, and that software reads GAIN again after
       the reset and compares its slot number.
     - The testbench case of a register-port reset during a GAIN read (``+test=gain_sweep``).
   * - 9.5
     - Two flops make four new chain links, and a spare flop on an ungated leaf feeding a flop behind a
       gate can miss shift hold by the fast-corner skew.
     - low
     - The fix file times the four links before it connects them: it reads the fast-corner clock arrival of
       the leaf's flops and of both ends of each candidate link, puts the link's hold buffer on the new link
       whose capture clock comes later, and adds a group's delay cell to the other where its capture clock
       comes more than 0.1 ns late. A first try on a leaf that drives clock gates had the spares 0.32 to 0.40
       ns ahead of the chain flops and took two delay cells. On the leaf of flops that release 1.3 uses, the
       capture clocks come 0.001 to 0.005 ns late out of the spares and 0.015 to 0.019 ns early into them, so
       the hold buffers serve and no delay cell is taken.
     - The stage's shift hold report (run 24: +0.151 and +0.190 ns into the two spares, +0.277 and
       +0.293 ns out of them, fast corner). Sign-off slack of ``jtp_eco3`` in shift.

The review also noted that lockup latches stand only in chains 2 and 3, so the clk part of a chain is the
whole chain elsewhere, and that software can already infer a missed reading from a gap in the slot
numbers, so LOST is an overrun flag that needs no such bookkeeping.

Release 1.3, second review
--------------------------

The second review read the requirements and the changed interface, specification and integration notes,
and no other file. Its cases were checked against the fix and its layout before release, and rows 10.5,
10.6, 10.7, 10.8 and 10.11 changed the documents.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10.1
     - Nothing showed that the fix can be built from spares: synthesis may have removed or merged the
       decodes, and rebuilding both address compares would take about 26 gates.
     - high, refuted
     - Release 1.1's decode nets survive by name and the fix taps them. The specification lists the
       spares used by group, and the run record lists every spare with its function and every net touched.
     - Run 24: 20 logic gates in three groups. ``make eco3-equivalence`` and the sign-off equiv of
       ``jtp_eco3``.
   * - 10.2
     - ``proc_finished`` taken from a clock gate's enable adds wire and a load to a gating check, and the
       net might hold more than the ready pulse.
     - medium
     - The tap is one inverter input in g31. The equivalence proof shows that the net is the ready pulse.
     - Run 24: the enable net keeps +5.544 ns of setup slack at the slow corner. Sign-off slack of
       ``jtp_eco3`` (gating checks included).
   * - 10.3
     - Clock tree and hold were claimed, not shown, and a flop on an existing leaf adds wire to it.
     - medium
     - Both flops hang on ``clknet_leaf_51_clk``, 40 um away, which drove 2 register-block flops. A first
       try on a leaf of clock gates put them 0.36 ns ahead of every other sink and took the slow-corner skew
       from 0.434 to 0.796 ns, which the own clock check failed, so the fix now takes a leaf of flops. The
       stage times every touched net at both corners in both modes and stops on a negative slack.
     - The stage's report of run 24 and the clock check of ``make eco3-checks``.
   * - 10.4
     - "The fill is left as it is" is ambiguous, and long new wires can break the antenna rules with no
       diode at hand.
     - medium
     - The fill is filler cells, and the block has no metal fill. The stage stops on any antenna
       violation, and the frozen check keeps the base layers of release 1.2.
     - Run 24: 0 rule and 0 antenna violations after routing. Sign-off antenna and frozen base_layers of
       ``jtp_eco3``. *Not run*: a layer-by-layer XOR of the base layers against release 1.2's GDS.
   * - 10.5
     - Software that reads whole words without masks sees 258 lanes in INFO and slot 0x105 in STATUS once
       the new bits are set.
     - medium
     - The interface asks you to mask every field, since a later release can give unlisted bits a meaning.
     - The interface, "Registers". The testbench reads INFO and STATUS with masks.
   * - 10.6
     - After a register-port reset cuts off a GAIN read, the host cannot tell whether the core performed
       it, and a slot that becomes ready before the retry is lost with LOST clear.
     - medium
     - Kept as planned: a performed read counts. The interface now tells software to read GAIN again as soon
       as reg_rst_n ends and to rely on the slot numbers for that slot.
     - The testbench case of a register-port reset during a GAIN read.
   * - 10.7
     - The row for both resets said that LOST is both cleared and kept.
     - low
     - The row now reads as rst_n alone, with the port silent until reg_rst_n ends.
     - The interface, "Resets".
   * - 10.8
     - A test program for release 1.2 shifts 968 bits into every chain, so the two longer chains fail.
     - low
     - The integration notes name the two chains and say that scan patterns are made again from the
       release 1.3 netlist.
     - The scan shift check of ``make eco3-checks`` at 969, 969 and six of 968.
   * - 10.9
     - No verification or sign-off was planned for release 1.3.
     - medium, refuted
     - The plan has them; the reviewed documents did not name them.
     - ``signoff/jtp_eco3.toml`` and the release 1.3 section of the verification plan.
   * - 10.10
     - REVISION 1 identifies little, since releases 1.0 to 1.2 all read 0.
     - low
     - Not adopted: the requirements give REVISION 1 for release 1.3, and GAIN of release 1.0 reads 0.
     - The testbench reads REVISION 1.
   * - 10.11
     - ``access`` and ``write_status`` were not defined, and an access held longer than a cycle could book
       the new GAIN as read.
     - low
     - The specification defines ``access`` as a one-cycle pulse for each request and ``write_status`` as a
       write access to STATUS.
     - The testbench's ready-cycle reads at offsets -10 to -5.

The review found these sound: a GAIN read in the ready cycle, a clear in the cycle of a set, discarded and
late slots (both become ready, so both replace GAIN), rst_n alone, reg_rst_n alone, the bit positions and
what releases 1.0 to 1.2 read there, the chain lengths, gating and idle power, the clock domains and the
setup cost of one spare hop.

Release 2.0 review
------------------

The review of the compact derivative read the requirements, the plan of release 2.0 and its draft limits
against the released design. Its cases were checked against the spare stage, the floorplan check, the
stage stamps and the sign-off command's lock check, and the plan was fixed before the derivative was
built. Rows 11.6 and 11.7 were noted beside the table, and row 11.8 was found while the derivative was
built.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11.1
     - The spare groups cannot be built before the clock tree: release 1.2's stage takes the group's
       clock buffer from the flops' leaf drivers and its delay cell from hold repair's cells, and after
       detailed placement neither exists, so it stops, and the clock-leaf report finds no leaf.
     - high
     - The two masters are settings of the level (sg13g2_buf_2, sg13g2_dlygate4sd3_1). The clock-leaf
       report is written after the clock tree, and a report after the final stage compares both masters
       with the layout. CI's spare rules read the placed database.
     - Run 28: 41 groups placed after detailed placement, ``spare_masters.txt`` reads ``same`` for both,
       and every group has a clk leaf with room within 87.3 um. ``make compact-floorplan-ci`` in CI.
   * - 11.2
     - A setting of the derivative breaks releases 1.0 to 1.3 or escapes the stamps: written into
       ``flow/settings.tcl`` it changes every stamp of those releases, and passed through the environment
       it leaves a stale floorplan.
     - medium
     - The level's settings stand in ``flow/compact/settings.tcl``, which ``flow/level_stage.tcl`` sources
       right after ``flow/settings.tcl`` and every stamp of the level hashes. The floorplan check takes its
       target from it. ``flow/settings.tcl``, ``flow/layer_rc.tcl`` and the stage scripts are unchanged.
     - The fresh-clone run of release 2.0: releases 1.0 to 1.3 rebuilt byte for byte and their floorplan
       checks passing at 53%.
   * - 11.3
     - The own checks of release 1.0 fail on the derivative: its idle-power check runs release 1.0's
       testbench, which stops on REVISION 1, and its floorplan check wants 52 to 54%.
     - medium
     - The derivative's checks take their release 1.3 form with the level's targets (``make
       compact-checks``), and the floorplan check fails release 1.3's layout at the level's target.
     - ``make compact-checks`` and ``make compact-checks-bad`` in ``make signoff``.
   * - 11.4
     - The capacitance correlation will miss as on every release, and a refit of the layer table would
       leave the stage margins stale.
     - medium
     - Listed for the derivative in ``signoff/pending`` from its first run, and the README says that the
       derivative is not signed off at that target. The slack correlation passes on the derivative with the
       table and margins of releases 1.0 to 1.3, so neither was fitted again.
     - ``make compact-correlation`` and the pending row.
   * - 11.5
     - ``make signoff`` oversubscribes the machine: four sign-offs at three threads, a fifth and the own
       checks' simulations come to about 18 threads on 15 cores and 41 GB of 47 GB.
     - medium
     - ``make signoff`` starts each sign-off when a slot is free, with the slots set by the cores left
       beside the own checks and by the memory at about 7 GB a run (three at a time on this machine).
     - The fresh-clone run's start lines of each sign-off.
   * - 11.6
     - A second list of open items would stop every configuration, since every row of the project's list
       must match a locked one.
     - low
     - ``signoff/pending`` stays the only list, and the project adds no list of its own beside the locked
       one, which allows any row.
     - The lock check of every sign-off run.
   * - 11.7
     - The views of releases 1.x and 2.0 carry one cell name with different abstracts.
     - low
     - The integration notes give release 2.0's outline, pins and straps, and tell you never to put the two
       sets in one library.
     - *Integration notes*, "Release 2.0".
   * - 11.8
     - The pin placer orders every edge afresh for another outline, so the derivative's floorplan changed
       the order of 388 of the 403 signal pins, and one pin shape reached 0.08 um into a halo.
     - medium
     - A pin stage deals the floorplan's own pin shapes out in release 1.3's order, after moving any shape
       out of a halo by whole track pairs.
     - ``make compact-pin-order-check`` on the layout, and ``make compact-pin-order-bad`` on the floorplan
       before the pin stage.

The review found these sound: the outline at 65% (a core of about 2,161 x 1,538 um, a die of about
3.40 mm2), the draft limits equal to those of ``jtp`` but for the outline, the middle column of about
572 um and the east and west free heights, the response channel and factor band at release 1.0's share,
about 52% row density against a placement density of 0.60, chains of 969, 969 and six of 968, and
equivalence with release 1.3's RTL.

Release 2.1 review
------------------

The review of the low-power release read the requirements, the plan of release 2.1 and its draft limits,
with release 2.0 and the sign-off command's help at hand. Its cases were checked against the locked
testbench, a copy of the draft configuration under the sign-off's validation, ``flow/cts.tcl``,
``flow/tech_setup.tcl`` and ``make ci``, and the plan and limits were fixed before the release was built.
Rows 12.6 and 12.7 were noted beside the table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 12.1
     - The power ceiling could be met with no change at all. The draft limits fixed only the workload
       run, so a configuration could still measure it at the slow corner, where release 2.0 reads about
       16.2 mW, and a workload floor of 2.6 ms let a window leave out the idle span or the last slot.
     - high
     - The limits fix the mode (func) and the corner (typ_1p20V_25C) beside the workload run, and the
       workload floor is 3,250,000 ns. A configuration that names another corner stops with SIGNOFF
       ERROR.
     - Release 2.1's power and workload_ns figures, release 2.0's measured the same way in the before-and-after
       table of the run record, and the validation of a copy of the configuration with another corner.
   * - 12.2
     - Downsizing after routing breaks the slack correlation. An endpoint at +0.69 ns at global route and
       +1.17 ns extracted, downsized to a 0.3 ns floor after routing, falls below the estimate less the
       0.04 ns margin, and margins fitted to that layout would read the downsizing as optimism.
     - high
     - Recovery runs after the clock tree and before global routing, on the placement estimate, down to a
       floor of setup slack derived from the level's own extraction. The routed stages repair and never
       downsize.
     - ``make low-power-correlation`` and the derivation of the floor and margins in *Layout flow*,
       "Low-power release".
   * - 12.3
     - The clock leaves have no room to change. The cluster size is the fanout limit of 8 and the leaves are
       already the smallest clock buffer, and ``flow/tech_setup.tcl`` serves every release.
     - medium
     - Release 2.0's buffer list and cluster size are kept, ``flow/tech_setup.tcl`` is unchanged, and the
       spare masters report fails on a difference.
     - The fresh-clone rebuild of releases 1.0 to 2.0 byte for byte, and the level's spare masters report.
   * - 12.4
     - CI never tests the only RTL that changes. A power patch that stopped the symbol intake's write data
       one cycle early would pass synthesis, equivalence with itself and the structural checks.
     - medium
     - CI runs lock, design, bench, coverage and mutants on ``jtp_low_power``. Release 1.0's coverage and
       mutants leave CI, with the reason in the Makefile, and stay in ``make signoff``.
     - CI's log on a clean clone and its measured time.
   * - 12.5
     - An own abstract check would repeat the sign-off's frozen check, which keeps pin shapes, pin order
       and outline against a start DEF.
     - low
     - A [frozen] table in ``signoff/jtp_low_power.toml``, started from release 2.0's final DEF, keeps
       pins, pin_order and outline. No own check compares the abstracts.
     - The frozen check of ``jtp_low_power`` in ``make signoff``.
   * - 12.6
     - Logic that only saves power is invisible at the ports, so a mutant that holds such an enable on
       survives the locked testbench.
     - low
     - Any such survivor is listed with its reason in the verification plan, and the testbench stays
       locked.
     - The mutants run of ``jtp_low_power`` in CI.
   * - 12.7
     - INFO.REVISION stays 1 because the locked testbench reads it, so software cannot tell release 2.1
       from release 2.0.
     - low
     - The integration notes say so.
     - *Integration notes*, "Release 2.1".
