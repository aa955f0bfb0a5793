Verification
============

The testbench ``tb/jtp_tb.sv`` (module ``jtp_tb``) drives jtp through its
ports alone and judges it against *jtp interface* and the vectors in
``tests/cases``. It instantiates the block once as ``dut``, with its default
LANES, scan_en and test_mode at 0. Each run is selected with a ``+test=NAME``
plusarg and takes the clk period from ``+period_ns``. reg_clk runs at 40 ns
from an offset of 7.3 ns, so its edges drift against clk. Every run ends with
the line ``BENCH PASS`` or ``BENCH FAIL``, and a failing run also reports its
error count through ``$error`` as it ends. A run stops at the tenth error, and
a watchdog stops it after five slot periods of simulated time (3.4 ms), six
for the workload (4.1 ms) and seven for the range run (4.7 ms).

You run all ten runs with ``signoff run signoff/jtp.toml --only bench``. The
command line of each run stands beside its log in
``build/signoff/jtp/bench``, so you can repeat one run by hand.

How it works
------------

All inputs of the clk domain are driven, and all outputs sampled, at the
falling edge of clk. The register port is driven and sampled at the falling
edge of reg_clk. Resets change 1 ns after a rising edge of their own clock.
Both resets start released and fall after four reg_clk cycles, so that the
reset synchronizers fall from 1 even from a random start. No output is judged
before that reset.

The bench keeps its own view of the block: the slots that it has handed over
with their numbers and states, STROBE_COUNT, whether ENABLE and a committed
set can be present, and the chip due after each chip strobe. A front-end
model issues chip strobes every 80 cycles and slot strobes together with a
chip strobe, either on request, every 864 chips, or in a given cycle. A
single register host performs every access with the four-phase handshake.
Stream words come from the case files. Words past the end of a slot are
non-zero filler, and some runs leave a quarter of the cycles idle on each
stream.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Subject
     - Rule
   * - Core reset
     - While rst_n is low, est_ready, sym_ready, chip_valid and
       chip_slot_ready are low and chip_data is 0.
   * - Intake
     - est_ready and sym_ready rise together, only while ENABLE has been
       written 1, a COMMIT has been written since the last intake started,
       and the core is out of reset. Each stays high until the last word of
       its stream is accepted and is low from the next cycle.
   * - Chips
     - For each chip strobe of an air slot, chip_valid is high for exactly
       one cycle, 76 cycles after the strobe, and chip_data equals the
       vector. chip_valid is low at every other time, with chip_data 0.
   * - chip_slot_ready
     - High exactly while a slot whose intake is complete and whose number is
       STROBE_COUNT waits. It is high in the cycle of the strobe that puts
       its slot on air.
   * - Register port
     - reg_ack rises only while reg_req is high and falls only after reg_req
       has fallen (reg_rst_n aside), within 8 reg_clk cycles each way while
       the core runs. reg_rdata is 0 while reg_ack is low, reg_ack is low
       while reg_rst_n is asserted, and no request that the core has not
       performed is acknowledged while the core is held in reset.

Slot results
------------

The workload, users, drop, power, regs and range runs read STATUS and
SLOT_CYCLES when a slot becomes ready. SLOT_NUMBER, DROP_MASK, DROP and SAT
must be those of the vector (every user dropped for a slot that the bench
silences), FRAME, UNDERRUN and DISCARD must be clear, and SLOT_CYCLES must
equal the bench's own count exactly. The bench counts from the cycle in which
the first estimate word is accepted to the first cycle in which it sees
chip_slot_ready for the slot. Because chip_slot_ready is registered and rises
in the cycle after the slot becomes ready, this count includes both the first
and the last cycle of processing, which is the count that SLOT_CYCLES holds.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Run
     - Cases
     - What it does and checks
   * - workload
     - work0 to work3 (K = 8, 5, 3, 7)
     - Four slots back to back, numbers 0 to 3, slot strobes every 864
       chips. Each slot's streams are offered at full rate from the slot
       strobe before it (the first at once). All 3,456 chips bit-exact, the
       energy of each slot equal to the vector's and within 0.2 dB of
       (2A)^2, and the slot results above. The worst slot must stay within
       96,000/LANES and 69,120 cycles.
   * - idle
     - none committed
     - ENABLE set, a staging set written, STROBE_COUNT 5, chip strobes for
       20,000 cycles. The readies, chip_valid and chip_slot_ready stay low,
       and STATUS, SLOT_CYCLES and STROBE_COUNT are unchanged at the end.
   * - resets
     - one_user, amp_strong
     - rst_n during an intake, during processing and during air time. After
       each, CONTROL, STATUS, STROBE_COUNT, SLOT_CYCLES and the staging set
       read 0, and stream words offered from the first cycle after the reset
       are not taken until both ENABLE and a commit are written (in either
       order). A read raised inside the reset completes after it. A slot
       strobe at the second rising edge after rst_n rises is ignored, and at
       the third it is an underrun. reg_rst_n during an intake with a request
       in flight, and during air time: the slot goes out bit-exact
       (512 chips), and a request held high through reg_rst_n is served as a
       new one. Every reset is followed by an access in the first cycle of
       its port.
   * - underrun
     - work2, eight_users, one_user, late_drop
     - Strobe 1 comes while slot 1 is processed: UNDERRUN, no chips until the
       next strobe, and slot 1 is discarded (DISCARD) when ready. Slot 2
       goes out at its own strobe. Slot 9 waits through strobe 3 (UNDERRUN,
       no DISCARD, chip_slot_ready low), STROBE_COUNT reads 4, is written
       to 9, and slot 9 goes out at the next strobe.
   * - frame
     - frame_early, frame_late, frame_odd
     - 200 estimate and 100 symbol words with their last flags, then K x 64
       + 10 and K x 44 + 5 words, then all K x 64 estimate words and 67
       symbol words, so that sym_last comes early on a field-1 word. FRAME is
       set each time and clears on a written 1. 512 chips of each slot
       bit-exact.
   * - users
     - one_user, eight_users, late_path
     - one_user over a whole slot (bit-exact, energy) with the handset check
       of all 44 symbols. eight_users over 512 chips with the handset check
       of the 23 symbols of each user inside them. late_path over 512 chips.
   * - drop
     - dead_user, collinear, late_drop, redrop, work2, one_user
     - STATUS.DROP and DROP_MASK as in the vectors, 512 chips of each slot
       bit-exact, streams with idle cycles. In redrop the diagonal of user 1
       rises above T after the row that drops it, so its chips show whether
       the drop holds. Two more slots drop every user, work2 with THRESHOLD
       0xFFFF and one_user with all-zero estimates. Their drop masks must hold
       all K users and their chips must be 0.
   * - power
     - amp_strong, amp_weak
     - Both slots whole and bit-exact. Their energies equal the vectors',
       lie within 0.2 dB of (2A)^2 and within 0.2 dB of each other.
   * - range
     - weak, strong, sat, clip, cancel
     - Five slots back to back as in the workload, each whole and bit-exact
       with the energy of the vector: a negative s with a chip shift 18 - ec
       of -2 (weak), eg = -1 (strong), a saturating solve (sat), B clipped at
       both rails (clip) and a back substitution whose first term alone would
       clip (cancel). Every slot but sat lies within 0.2 dB of (2A)^2. STATUS.SAT
       is set after sat alone, stays set after a written 0 and clears on a
       written 1.
   * - regs
     - one_user, late_drop, amp_strong
     - Reset values, register widths and unlisted bits, read-only registers,
       ten unmapped addresses (no aliases), reg_addr[1:0] ignored, UNDERRUN
       cleared by a written 1 only, COMMIT while PENDING, TAKEN, PENDING and
       BUSY, staging writes while a slot is in flight, ENABLE cleared during
       an intake (the slot finishes, no further intake starts although a set
       is pending and a bank is free), and the sweep below.

Runs other than workload, power, range and the first slot of users end an
air slot with the next slot strobe after 512 chips, which cover field 1 and
the start of field 2.

The regs run moves the slot strobe that frees a bank, one cycle per trial
over 12 trials, across a COMMIT whose request leaves reg_clk at the same
phase of clk every time. A pending set and the new set belong to different
cases (K = 1 and K = 2). Each trial must take exactly one of them, with
PENDING high only when the older one was taken, the intake must start within
9 cycles of the strobe, the outcome must change once from the older set to
the newer one, and the taken slot's streams and chips must match its set.

Handset check
-------------

The bench passes the chips of a slot through the channel of each user (the
sum over antennas of h convolved with the chips) and despreads each symbol
with the user's code. One real gain, common to all users, is fitted over all
checked symbols, and its imaginary part must stay below 2^-9 of it. Each
symbol must then lie within the sum of three bounds of gain x d:

* chip rounding, half an LSB per component: 8 sqrt(2) times the sum of
  ``|h(t)|`` over antennas and taps,
* the rounding of B against the true response: 2 sqrt(2) times the sum of
  ``|chip|`` over the 31 chips around the symbol,
* the solution x, held one bit below full scale, which sets the EVM of the
  block near -63 dB: 2^-9 of ``|gain x d|`` (-54 dB) for each symbol.

On the current vectors the worst symbol uses 0.25 (one_user) and 0.06
(eight_users) of its bound. With the chips of one_user judged against the
channel and code of late_path, the check fails on every symbol.

Results
-------

The results below come from ``signoff run signoff/jtp.toml --only
bench,coverage,mutants`` on the ten runs, with the CPU time that the simulator
reported for each run.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - CPU time
   * - workload
     - pass
     - 1.21 s
   * - idle
     - pass
     - 0.09 s
   * - resets
     - pass
     - 0.22 s
   * - underrun
     - pass
     - 0.25 s
   * - frame
     - pass
     - 0.50 s
   * - users
     - pass
     - 0.81 s
   * - drop
     - pass
     - 0.96 s
   * - power
     - pass
     - 0.54 s
   * - regs
     - pass
     - 0.35 s
   * - range
     - pass
     - 1.37 s
   * - all
     -
     - 6.3 s

On a loaded machine the same runs take up to about 9 s together.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Run
     - Meaning
     - Value
   * - slot_cycles
     - workload
     - worst slot, from its first estimate word accepted to chip_slot_ready
     - 31,835 (work0, K = 8)
   * - lanes
     - workload
     - INFO[3:0]
     - 2
   * - load_start_ns, load_end_ns
     - workload
     - first and last slot strobe, while processing overlaps air time
     - 679,010 and 2,704,088
   * - idle_start_ns, idle_end_ns
     - idle
     - the idle period with chip strobes running
     - 3,967 and 199,967

Coverage and mutants
--------------------

The table compares the same sign-off checks on the nine runs before the
range run and the cases redrop, weak, strong, clip, sat, cancel and frame_odd
were added, and on the ten runs. The RTL and the draw of mutants are the same
in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Nine runs
     - Ten runs
   * - Lines
     - 98.73% (1,861 of 1,885)
     - 99.20% (1,870 of 1,885)
   * - Branches
     - 96.81% (1,000 of 1,033)
     - 97.77% (1,010 of 1,033)
   * - Mutants, all modules
     - 26 of 30
     - 29 of 30
   * - Mutants, control logic
     - 17 of 20
     - 17 of 20
   * - CPU time of all runs
     - 5.1 s
     - 6.3 s

Three survivors of the nine runs are now caught. redrop catches the loss of
the drop memory in the reciprocal unit (``rtl/jtp_rsqrt.v:122``), which gives
user 1 a reciprocal again once its diagonal rises. weak catches bit 4 of the
chip sum stuck at 0 (``rtl/jtp_spreader.v:315``), which only a left shift
of the sum brings into the chip. cancel catches a solve that, in block row 5,
ends the back substitution step of the last user after its first term as in
row 21 (``rtl/jtp_solve.v:215``). The partial sum of user 1 then passes the
reciprocal before the W term of user 0 cancels it, and its clip sets
STATUS.SAT.

Not checked
-----------

Some cases of *jtp interface* cannot be aimed at from the ports and are not
checked: a W1C write in the cycle an event sets the same bit, a STROBE_COUNT
write in the cycle of a slot strobe, and a slot that becomes ready in the
cycle of its strobe (order free). scan_out is not checked, because the flow
stitches the chains.

No vector reaches these parts of the RTL:

* a Gram entry that saturates in the scaling (``rtl/jtp_gram.v:208``), which
  needs the largest diagonal within 2^(s-1) below a power of two,
* a chip shift of 18 - ec of -12 or less (``rtl/jtp_spreader.v:253``), which
  needs ec of 30 or more,
* ten entries of the reciprocal square-root table (j = 28, 29, 34, 37, 39 and
  42 to 46),
* a stall of the first step of an L, cross or second-diagonal element in the
  factor (the else arms at ``rtl/jtp_factor.v:685`` to ``763``),
* the default arms of the state machines and the test_mode arm of the reset
  synchronizer, which the functional mode never reaches.

Surviving mutants
-----------------

Four mutants of the sign-off draw survive the ten runs, because no port shows
any of them. Mutant 99 is caught by an own check that watches one internal
pin, mutant 96 is proved equivalent, and mutants 7 and 108 remain survivors.

.. list-table::
   :header-rows: 1
   :widths: 8 30 14 48

   * - Mutant
     - Change
     - Status
     - Answer or reason
   * - 7
     - ``rtl/jtp_control.v:304``, bit 0 of SEQ_PROC_ARM inverted in the bank-1
       owner of the processing unit
     - survivor
     - The processing unit then owns bank 1 from the first cycle of SEQ_PROC
       and not from the arming cycle before it. It is idle in the arming
       cycle, so every memory sees the same requests. The equivalence checker
       gave no answer, and no open-tool proof was tried, because the argument
       needs the controller, the processing unit and two memory wrappers on
       their gated clocks in one model.
   * - 96
     - ``rtl/jtp_factor.v:297``, step_in_diag_b stuck at 0
     - proved equivalent
     - ``make mutant-proofs`` (proofs factor_lemma and mutant_96, below).
   * - 99
     - ``rtl/jtp_control.v:285``, the arming term of the response-builder
       gate enable stuck at 1
     - caught by an own check
     - ``make mutant-gate``, below. The clock gate of the response builder
       stays open while the builder is idle, and nothing but the idle power
       changes.
   * - 108
     - ``rtl/jtp_factor.v:254``, the S_W_TERM match stuck at 1 in the mux of
       step_factor_read
     - survivor
     - The mux then gives 1 in every state outside the W-term and L-term
       arms, so the factor also reads FACTOR word 0 with each initial-value
       step, whose operands come from the symbol memory and a constant. The
       equivalence checker gave no answer, and an open-tool trial was not
       completed (below).

The sign-off's mutants check still counts all four as survivors, because it
runs the sign-off bench alone.

Response gate check
~~~~~~~~~~~~~~~~~~~

The sign-off bench must stay on the ports, and the sign-off's design check
fails a bench that reaches inside the design (it refused a ``bind`` into the
clock-gate cell). The check of mutant 99 therefore runs as an own check. ``scripts/mutant_gate_probe.sv`` is a second
top that follows the enable pin of ``u_response_gate``, which the controller
drives from ``response_gate_enable``, and hands it to the bench. With the probe
present, the bench requires that pin low at every falling edge of clk at which
no slot is offered, in processing or late, and neither stream is open. It also
fails a run in which a slot became ready and the probe never saw the gate
open. Without the probe, as in the sign-off, each run notes that the gate was
not probed.

``make mutant-gate`` runs the ten runs in the simulator with the probe on the
RTL, and every run must pass. ``make mutant-gate-bad`` runs them on a copy of
the RTL with mutant 99, written by ``tests/cases/mutant_rtl.py``, and every run
must fail on the gate. It does, from the first falling edge after the reset.
The table gives the counts of the passing runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Idle cycles checked
     - Cycles with the gate open
   * - workload
     - 224,054
     - 6,696
   * - idle
     - 20,558
     - 0
   * - resets
     - 45,465
     - 2,577
   * - underrun
     - 5,625
     - 4,136
   * - frame
     - 74,229
     - 3,102
   * - users
     - 79,741
     - 3,102
   * - drop
     - 79,547
     - 6,204
   * - power
     - 129,323
     - 2,068
   * - regs
     - 21,023
     - 8,342
   * - range
     - 291,671
     - 5,682

Proofs
~~~~~~

``make mutant-proofs`` runs ``scripts/mutant_proofs.py``, which proves with
SymbiYosys and the PDR engine of ABC on ``jtp_factor``, the smallest module that
holds mutant 96. Every input of the factor is free, rst_n included, and every
register starts at 0, which is its reset value. The RTL's own assertion on the
diagonal loop is left out, because it names a latency that only the top
gives, and the sign-off draws its mutants without assertions. The mutated RTL
is a copy written by ``tests/cases/mutant_rtl.py``. The times below are from one
run of each target.

.. list-table::
   :header-rows: 1
   :widths: 14 30 36 20

   * - Proof
     - Model
     - Claim
     - Result
   * - factor_lemma
     - the frozen factor with ``scripts/mutant_factor_lemma.sv`` bound in
     - In the three second-diagonal states, a pending diagonal implies a
       pending reciprocal multiply.
     - proved, 1 s
   * - mutant_96
     - the frozen factor, which assumes the lemma, against mutant 96 on the
       same inputs
     - Every output and every register are equal in every cycle.
     - proved, 34 s
   * - mutant_96x
     - the same against step_in_diag_b stuck at 1
     - the same, which must fail
     - counterexample at step 92 after 492 s, as required (``make
       mutant-proofs-bad``)

The two factors differ only where the last L step of the second diagonal
waits. The RTL holds it for a pending diagonal, the mutant for a pending
reciprocal multiply, and the lemma makes the first imply the second. Assuming
the lemma in the RTL's copy is sound, because the lemma holds for every input
sequence of that copy. Because the factor's outputs agree from reset for any
inputs, the mutant cannot change the top.

``make mutant-equivalence`` asks the equivalence checker the same question for
mutants 7, 96 and 108. It synthesizes a copy of the RTL with each mutant and
compares the netlist with the frozen RTL from reset, for at most 900 s each.
In the run below, ``tools/mutants.tcl``, the script behind the target, had two
threads (``MUTANT_CHECK_THREADS=2``) and gave no answer for any mutant, so
the target fails and stays as a listed miss.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - 7
     - no answer (exit 2), no relation between the registers found in 851 s
   * - 96
     - no answer (exit 2), no relation between the registers found in 813 s
   * - 108
     - no answer (exit 2), no relation between the registers found in 832 s

For mutant 108 an open-tool trial was run outside these targets. It compared
``jtp_proc`` and its factor memory wrapper with the mutant's, with the lanes,
the square root and the macro left open, the processing clock gate driven
freely, and every other register required equal. PDR ran for about 25
minutes without an answer, and k-induction to depth 16 failed its induction
step. The
failing trace closes the processing clock in the middle of the factor, and a
step that uses memory data then takes data that the mutant's extra read has
replaced. With the clock running through the whole slot, every such step has
its own read three cycles before, which lands after any extra one. Only the
controller guarantees that, so a proof needs the controller in the model. That
was not done, and 108 stays a survivor.

Release 1.1
-----------

Release 1.1 adds the register GAIN. Its testbench is ``tb/jtp_tb.sv`` with ``eco/tb.patch`` applied, and
it runs on the patched RTL and reads the patched model's results from ``build/eco1/src/tests/cases``,
which ``make eco1-sources`` writes. The model gives GAIN for every case as a sixth line of ``.res``, and
fails when the chips or the other five lines differ from the committed files. The twelve runs are the ten
of release 1.0 and two more:

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Run
     - Cases
     - What it does and checks
   * - every run
     - all
     - GAIN is read after every processed slot, the discarded one of ``underrun`` included, and
       compared with the model (G, eg and the slot number). Over all runs every bit of G, eg and the slot
       number is read both 0 and 1, and eg takes the values -4, -1 to 5, 20, 33 and 35.
   * - gain
     - eg_high, eg_max, eg_min, amp_double
     - The ends of the range of eg: ``eg_high`` (K = 1, a tap of 4 LSB, eg = 33), ``eg_max`` (a tap of
       2 LSB with one +1 chip, eg = 35, slot 228) and ``eg_min`` (eight users at full scale, eg = -4,
       STATUS.SAT set and all 864 chips bit-exact). ``amp_double`` gives the G of ``amp_strong`` with eg
       one lower. reg_rst_n alone in mid-slot keeps GAIN, and rst_n alone clears it. Each is read in the
       first cycle after the reset ends, and GAIN stays 0 while the next slot is processed. Reads of
       0x01C and of aliases of 0x018 return 0 while GAIN holds a value.
   * - gain_sweep
     - one_user
     - A read of GAIN, STATUS and SLOT_CYCLES is moved one cycle at a time across the cycle in which a
       slot becomes ready. Each read returns the whole old or the whole new value, all three change
       between the same two cycles, and the slot number matches the G and eg read with it.

In ``regs``, 0x018 is no longer among the unmapped addresses (0x034 took its place). It must read 0
after reset, ignore writes and keep its value across a write. In ``drop``, the two slots with every user
dropped read 0x04000000 and 0x05000000, and in ``resets`` GAIN is 0 after each core reset and unchanged
across reg_rst_n during air time.

Each of these RTL variants was run once by hand and failed the patched testbench: eg placed one bit
too high, ``last_gain`` without its reset, the old gain kept at zero energy (``drop``), GAIN loaded one
cycle late (only ``gain_sweep``), 0x01C or a high alias decoded as GAIN and the top three bits of the slot
number dropped (the last three only after the reads of 0x01C, the aliases and slot 228 were added). The
variants are not kept as a check. The sign-off's mutants drew none on the new logic, and its survivors
on the patched RTL are mutants 7, 96, 99 and 108 of release 1.0.

The own checks run on the ECO layout with ``make eco1-checks``. The idle power check takes its activity
from the release 1.0 testbench and RTL, which the ECO layout must match cycle for cycle, because that
testbench never reads 0x018.


Release 1.2
-----------

Release 1.2 changes no function, so its RTL, model and testbench are those of release 1.1, and the
sign-off of ``jtp_eco2`` runs the release 1.1 testbench. Its own checks run on the release 1.2 layout
with ``make eco2-checks``: the four-state check after reset (on the synthesized and on the layout
netlist), scan shift through all eight chains, the gating ratio, the idle power ratio, the floorplan and
scan targets with the spare rules below, clock insertion and skew, and the digest of the released cells.

Spare cell checks
~~~~~~~~~~~~~~~~~

Release 1.2 contains 49 groups of spare cells, added by ECO to the routed
layout of release 1.1. Each group holds 17 logic cells and 5 ``sg13g2_tielo``
cells, named ``spare_gNN_ROLE_N``. Every spare input is tied low, no spare
output is loaded and every spare cell is dont_touch. The own checks on the
release 1.2 layout (``make eco2-checks``) hold the groups to these rules.

When you run ``make check-floorplan`` with ``FLOORPLAN_SPARE_FLAGS`` set, as
``make eco2-checks`` does from ``ECO2_FLOORPLAN_SPARE_FLAGS`` in
``eco/eco2_checks.mk``, ``scripts/check_floorplan.py`` adds the items below to
its usual ones. The DEF carries no dont_touch marks, so the make rule first
lists the spare cells of the database with ``scripts/spare_cells.tcl``. The
spare flops stay out of the chain cover figure and must be on no chain.

====================  =====================================================
Item                  Rule
====================  =====================================================
``spare groups``      The DEF holds exactly 49 groups.
``spare contents``    Each group holds exactly its listed cells and masters.
``spare ties``        Every spare input is on a net driven by a
                      ``sg13g2_tielo`` (pin ``L_LO``), at most 8 inputs a net.
``spare outputs``     No output of a spare logic cell drives a load.
``spare dont_touch``  Every spare cell of the DEF is dont_touch in the
                      database.
``spare distance``    No point of a standard-cell row, sampled every 10 um
                      along its centre line with both ends included, lies
                      more than 200 um from the centre of its nearest group.
====================  =====================================================

A group centre is the mean of the centres of its cells. On release 1.2 the
worst distance is 195.4 um, from the row point at 10.1, 361.0 um to the centre
of group g03.

The gating and clock-tree checks give their figures over clocked flops only.
A flop named ``spare_*`` whose clock pin is on a tie cell net is left out, and
the number left out is printed (98 on release 1.2). Any other flop without a
clock still fails the gating check, and a spare flop that has a real clock is
counted like any other flop.

``make eco2-checks-bad`` must pass before you rely on the spare rules. It
writes two copies of the release 1.2 DEF with the generators in
``tests/cases/check_floorplan_bad/``, runs the floorplan check with the spare
rules on each, and compares the failed items with the expected lists.

==================  ===========================================  ====================================
Generator           Bad input                                    Expected failed items
==================  ===========================================  ====================================
``untie_spare.py``  ``spare_g07_xor_0/A`` taken off its tie net  ``spare ties``
``drop_group.py``   Group g45 removed                            ``spare groups``, ``spare distance``
==================  ===========================================  ====================================

Without group g45 the worst distance is 259.0 um, which is over the 200 um
limit.

Release 1.3
-----------

Release 1.3 adds STATUS.LOST and INFO.REVISION. Its RTL, model and testbench are release 1.1's with the
patches ``eco/eco3_rtl.patch``, ``eco/eco3_model.patch`` and ``eco/eco3_tb.patch`` on top, which
``make eco3-sources`` applies in ``build/eco3/src``. The sign-off of ``jtp_eco3`` runs that testbench on
the release 1.3 RTL and, in its gate-level runs, on the synthesized and the layout netlists.

The sign-off allows twelve testbench runs, so the LOST and REVISION checks run in ``+test=gain_sweep``,
after the gain sweep and a core reset in mid-traffic. A scoreboard (``lost_cycle``) keeps the rules of
``GainWatch`` in the model, and every STATUS read is compared with it. The run covers:

- two slots with no GAIN read between (LOST set) and with a read between (LOST clear),
- GAIN reads swept across the ready cycle at offsets -10 to -5, with a count of reads performed in the
  ready cycle that must not be 0 (the read at -8 returns the old GAIN and counts for it),
- clears of LOST one cycle before, in and after a set, with a count of clears in a set cycle,
- discarded slots, whose GAIN must be read like any other,
- rst_n alone in mid-traffic with a STATUS read waiting, reg_rst_n alone with LOST set, a GAIN read whose
  acknowledge reg_rst_n cuts off, and an access in the first cycle after each reset,
- INFO with REVISION 1 and the identifier and LANES unchanged.

Every test now checks that a write acknowledges with zero read data, so bits 24 and 8 stay 0 on writes
and after the acknowledge falls. ``make eco3-lost-bad`` runs ``+test=gain_sweep`` on two bad copies of
``jtp_regs.v`` and requires the failure of each: a clear that wins over a set, and a read in the ready
cycle booked to the new slot.

Own checks on the release 1.3 layout run with ``make eco3-checks`` on copies of the fixed layout: the
four-state check after reset on both netlists, scan shift at the new chain lengths (969 flops in chains 2
and 3, 968 in the others), the gating ratio, the idle power ratio with the release 1.3 testbench and RTL,
the floorplan and scan targets with the spare rules, clock insertion and skew, and the digest of release
1.2's cells and fill, which the fix must keep. The two used spare flops count as clocked flops, and the 96
others are printed as left out.

With ``--spare-used``, the floorplan check reads the fix's list of used spares
(``build/eco3/reports/spares_used.txt``, one line for every signal pin: spare, pin, net). A listed spare
must be connected exactly as listed and still be dont_touch, and every other spare must still be free.
``make eco3-checks-bad`` must pass before you rely on it:

===========================  ===========================================  =================================
Generator                    Bad input                                    Expected failed items
===========================  ===========================================  =================================
``drop_used_spare.py``       ``spare_g33_xor_0`` left out of the list     ``spare ties``, ``spare outputs``
``retie_used_spare.py``      ``spare_g33_xor_0/B`` put back on its tie    ``spare used``
===========================  ===========================================  =================================

``make eco3-checks-bad`` also runs the two bad layouts of release 1.2, the digest check on a layout with
one filler moved, and ``make eco3-lost-bad``.

Release 2.0
-----------

Release 2.0, the compact derivative, has release 1.3's RTL, model and testbench, so its sign-off
(``jtp_compact``) runs the same testbench runs, coverage and mutants on ``build/eco3/src``, and its
gate-level runs on the derivative's synthesized and layout netlists. ``make compact-equivalence-placed``
(in CI) and ``make compact-equivalence`` prove the placed and the layout netlists equal to release 1.3's
RTL.

Own checks on the derivative's layout run with ``make compact-checks`` on copies of the layout, in their
release 1.3 form: the four-state check after reset on the synthesized and layout netlists, scan shift on
the layout netlist, chain lengths of 969, 969 and six of 968, the gating ratio, the idle power ratio with
release 1.3's testbench and RTL, the floorplan and scan targets at the level's utilization of 65% with the
spare rules (41 groups, 200 um), the pin order of release 1.3 on every edge, and clock insertion and skew.
The 82 spare flops are printed as left out of the gating ratio and the clock check. ``make
compact-checks-bad`` must pass before you rely on them:

=================================  ===========================================  ===================================
Check                              Bad input                                    Expected failure
=================================  ===========================================  ===================================
``compact-floorplan-bad``          release 1.3's layout, floorplanned at 53%    ``utilization at the floorplan``
``compact-floorplan-spares-bad``   a spare input off its tie, group g39 gone    ``spare ties``; ``spare groups``,
                                                                                ``spare distance``
``compact-pin-order-bad``          the floorplan before the pin stage           ``pin_order: FAIL``
=================================  ===========================================  ===================================

CI runs the floorplan check with the spare rules on the placed database (``make compact-floorplan-ci``).

Release 2.1
-----------

Release 2.1 keeps release 1.3's testbench, model and vectors, which stay locked, and changes only the
spreader's RTL (*jtp joint-transmission precoder: specification*, "Low-power release"). Its sign-off
(``jtp_low_power``) runs the testbench runs, coverage and mutants on the patched sources in
``build/low_power/src``, and its gate-level runs on the level's synthesized and layout netlists. CI runs
lock, design, bench, coverage and mutants on this level, which has the only RTL that changes, and
``make low-power-equivalence-placed`` (in CI) and ``make low-power-equivalence`` (in ``make signoff``)
prove the placed and the layout netlists equal to the patched RTL. Because the new slots, the chip bus and
the symbol registers hold the same values as before at every port, the chip outputs of every run are
compared with the model exactly as for release 1.3.

The eight accumulator slots replace a ring that the testbench never saw, so no test was added for them.
Every chip of every run passes through them, and a wrong slot, a wrong finish window or a wrong rounding
point changes the chips that the testbench compares.

Own checks on the level's layout run with ``make low-power-checks``, in release 2.0's form with the
level's targets: the four-state check after reset on the synthesized and layout netlists, scan shift,
chain lengths of 969, 969 and six of 968, the gating ratio, the idle power ratio with the level's RTL and
release 1.3's testbench, the floorplan and scan targets on release 2.0's core with the spare rules (40
groups, 200 um), release 1.3's pin order, and clock insertion and skew. ``make low-power-checks-bad``
must pass before you rely on them:

===================================  ==========================================  ================================
Check                                Bad input                                   Expected failure
===================================  ==========================================  ================================
``low-power-floorplan-bad``          the layout against a core one row short      ``core size``
``low-power-floorplan-spares-bad``   a spare input off its tie, group g33 gone   ``spare ties``; ``spare groups``,
                                                                                 ``spare distance``
``low-power-pin-order-bad``          the floorplan before the pin stage           ``pin_order: FAIL``
===================================  ==========================================  ================================

Surviving mutants of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's draw on the patched RTL caught 29 of 30 mutants over all modules and 17 of 20 in control
logic in CI on a clean clone of commit cb8d7e1, against bars of 26 and 14, as in release 2.0. Its
survivors are release 2.0's four (7, 96, 99 and 108, with the answers in "Surviving mutants"). Mutant 102,
``u_control.response_start`` without a reset, was set aside by rule there, as in release 2.0, as a change
of a RAM's idle pins or unused reads only. In the working tree's draw of run 33, which ran beside two
layouts, the rule's analysis gave no verdict on it and it stood as a fifth survivor (16 of 20). A lost
reset on the start pulse can start the response builder once from the power-up state, and the builder's
writes then land in a bank that the next slot writes again before any read, so no port shows it.

Mutant 99 holds the response builder's clock gate enable on, which changes power alone. No mutant of the
draw falls on the eleven new clock gates of the spreader. Held on, the gate of a slot or of the symbol
pair would overwrite a value that is still to be read, and the chips would show it. Held on, the gate of
the chip bus reloads zero between chips and the gate of ``symbol_next`` reloads a word that is never read
before its own load, so both change power alone and would survive. Such survivors are listed here rather
than answered, because the testbench of release 2.1 stays locked.

Release 2.2
-----------

Release 2.2 mends five faults of the RTL that every earlier release shares, and its testbench is release
2.1's with five new tests (``eco/bugfix_tb.patch`` on release 2.1's sources in ``build/bugfix/src``). The
sign-off allows twelve testbench runs, so each new test runs at the end of the existing run that is
closest to it, from both resets again. You can also run each one alone with its own ``+test`` name.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Test
     - In run
     - What it does and checks
   * - passed
     - underrun
     - STROBE_COUNT 0xAE, a K = 1 slot numbered 0x2E (diff 128) and one numbered 0x2D (diff 127). The first
       must read STATUS 0x002E0009, discarded, and the second 0x002D0001, waiting, and go on air later with
       64 bit-exact chips. Then a slot waits at diff 3, STROBE_COUNT is written to leave it at diff 128 and
       a strobe follows: DISCARD must be set, and chip_slot_ready must stay low when the slot's own number
       is written back. The same at diff 127 must wait and go on air.
   * - strobe_ready
     - underrun
     - A slot strobe with its chip strobe in the cycle after the ready cycle (R+1), and in a second slot
       at R+2. chip_slot_ready must be low in R and high in R+1, each strobe must put its slot on air with
       chip 0 presented 76 cycles after it and 64 chips bit-exact, and neither UNDERRUN nor DISCARD may
       be set.
   * - slot_cycles
     - regs
     - Nine one_user slots whose first estimate word is accepted in a chosen cycle A. SLOT_CYCLES must be
       R - A + 1 for each.
   * - reset_read
     - resets
     - INFO read with rst_n alone (6 cycles), then reg_rst_n alone (3 reg_clk cycles), asserted from 24 to
       126 ns after the port raises its request, in 2 ns steps, with reg_req held through the reset. The
       host must read 0x4A540102 every time.
   * - reset_write
     - resets
     - 0xFFFFFFFF written to CODE_5 with reg_rst_n alone and then rst_n alone, asserted from 3 ns before
       to 33 ns after the port's request rises, in 1 ns steps. CODE_5 must read 0xFFFFFFFF or its old
       value, and CONTROL, STATUS, STROBE_COUNT and the other eleven staging registers must keep theirs.

The ready cycle R is found at the register port alone, without chip_slot_ready. The read latency is
measured first, by moving a timed slot strobe across a STROBE_COUNT read, and a STATUS read is then moved
one cycle at a time across the ready cycle. Both rely on a read placed at a fixed phase of clk having a
fixed latency, and on one case taking the same number of cycles in every slot.

A zero-delay simulation shows fault 5 at the ports only as a harmless read, so the crossing inside the
block is watched by ``tb/crossing_watch.sv``, a second top beside the testbench. The testbench itself
stays on the ports, as the sign-off requires. With the watcher, ``u_regport.request_write``,
``request_addr`` and ``request_wdata`` must not change from the rise of ``request`` until the core
captures them, and ``u_regs.response_rdata`` must not change from the core's acknowledge until the port
finishes. The watcher also marks each trial whose reset fell inside that window, and a sweep with fewer
than three such trials fails. ``make bugfix-crossing-watch`` runs the resets run with the watcher on the
mended RTL, and the sweeps met their windows in 43 and 43 read trials and 20 and 19 write trials. Without
the watcher, as in the sign-off, the two tests check the ports alone. Each reset has one length in the
sweeps, and the phase of clk against reg_clk drifts from trial to trial rather than being swept.

``make bugfix-tests-unmended`` runs each new test with the watcher on release 2.1's RTL and requires it to
fail with its own error line:

================  ===============================================================================
Test              Error line on release 2.1's RTL
================  ===============================================================================
passed            ``passed: ERROR ... at diff 128 was kept: STATUS 002e0001, expected 002e0009``
strobe_ready      ``strobe_ready: ERROR chip_slot_ready low in the cycle after ... became ready``
slot_cycles       ``slot_cycles: ERROR SLOT_CYCLES 2788, expected 2787``
reset_read        ``reset_read: ERROR INFO read with rst_n asserted 40.0 ns after request returns
                  00000000``
reset_write       ``reset_write: ERROR request fields changed to write 0 address 0000 data 00000000``
================  ===============================================================================

The twelve existing runs pass on both RTLs. They cannot see faults 2 and 3, because the SLOT_CYCLES check
compares the register with the testbench's count up to the rise of chip_slot_ready, and both moved by
the same cycle.

Own checks on the level's layout run with ``make bugfix-checks`` and ``make bugfix-checks-bad``, which
are release 2.1's with the level's folders and the same targets. ``make bugfix-equivalence-placed`` (in
CI) and ``make bugfix-equivalence`` (in ``make signoff``) prove the placed and the layout netlists equal
to the mended RTL.

Surviving mutants of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's draw on the mended RTL caught 29 of 30 mutants over all modules and 16 of 20 in control
logic in the full sign-off of run 36, against bars of 26 and 14, and run 37, the release run from a fresh
clone, drew the same mutants with the same verdicts. Its survivors are release 2.1's five: 7, 96, 99 and
108, with the answers in "Surviving mutants", and 102, ``u_control.response_start`` without a reset,
which no port shows, for the reason given under "Surviving mutants of release 2.1". No mutant of the
draw falls on the lines of the five mends. Each mend is undone in release 2.1's RTL, and each new test
fails there (``make bugfix-tests-unmended``, above). In CI on a clean clone of commit 48a70f1 the draw's
rule set mutant 102 aside as a change of a RAM's idle pins or unused reads only, as in release 2.1's CI,
and the draw caught 29 of 30 and 17 of 20, with survivors 7, 96, 99 and 108. Release 2.2's
``jtp_factor.v`` is release 1.0's file unchanged, and the proofs of mutant 96 leave every input of the
factor free, so they hold for release 2.2 as run. The probe check of mutant 99 (``make mutant-gate``) runs
release 1.0's testbench on release 1.0's RTL and was not run on release 2.2.
