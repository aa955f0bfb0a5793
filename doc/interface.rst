=============
jtp interface
=============

jtp sits between the channel estimator and the symbol source on its west
edge and the transmit front end on its east edge. Software reaches it through
a register port on the north edge. For each downlink slot, software commits a
set of slot parameters, the two sources deliver the slot's estimates and
symbols over valid/ready streams, and the block processes the slot and holds
it until the front end's slot strobe with the slot's number. The block then
presents one chip on eight antennas for each chip strobe.

Everything on this page is seen at the ports. The function and the
arithmetic of the chips are given in *jtp joint-transmission precoder:
specification*.


Ports
=====

Every output is driven from a flip-flop, and no path runs combinationally
from an input to an output. Complex 16-bit values are packed as {Q[31:16],
I[15:0]} in two's complement.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 55

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk
     - in
     - 1
     -
     - core clock, 102.4 MHz
   * - rst_n
     - in
     - 1
     -
     - core reset, active low, asynchronous assert, synchronized release
   * - reg_clk
     - in
     - 1
     -
     - register-port clock, 25 MHz, asynchronous to clk
   * - reg_rst_n
     - in
     - 1
     -
     - register-port reset, active low, the same scheme in the reg_clk domain
   * - scan_en
     - in
     - 1
     - clk
     - scan shift enable, also the test enable of every clock gate
   * - test_mode
     - in
     - 1
     - clk
     - 1 in test, selects the raw resets in place of the synchronized ones
   * - scan_in
     - in
     - 8
     - clk
     - scan chain inputs (unused in the RTL)
   * - scan_out
     - out
     - 8
     - clk
     - scan chain outputs (0 in the RTL)
   * - reg_req, reg_write
     - in
     - 1, 1
     - reg_clk
     - request and its direction (1 = write)
   * - reg_addr
     - in
     - 16
     - reg_clk
     - byte address, bits 1:0 ignored
   * - reg_wdata
     - in
     - 32
     - reg_clk
     - write data
   * - reg_ack
     - out
     - 1
     - reg_clk
     - acknowledge
   * - reg_rdata
     - out
     - 32
     - reg_clk
     - read data while reg_ack is high, 0 otherwise
   * - est_valid, est_last
     - in
     - 1, 1
     - clk
     - estimate word valid, last word of the slot
   * - est_data
     - in
     - 64
     - clk
     - estimate word
   * - est_ready
     - out
     - 1
     - clk
     - the block accepts an estimate word
   * - sym_valid, sym_last
     - in
     - 1, 1
     - clk
     - symbol word valid, last word of the slot
   * - sym_data
     - in
     - 32
     - clk
     - symbol word
   * - sym_ready
     - out
     - 1
     - clk
     - the block accepts a symbol word
   * - fe_chip_strobe
     - in
     - 1
     - clk
     - one-cycle pulse per chip, at least 80 cycles apart
   * - fe_slot_strobe
     - in
     - 1
     - clk
     - one-cycle pulse at the start of a downlink slot, with a chip strobe
   * - chip_valid
     - out
     - 1
     - clk
     - one-cycle pulse per chip presented
   * - chip_slot_ready
     - out
     - 1
     - clk
     - a ready slot waits whose number is STROBE_COUNT
   * - chip_data
     - out
     - 192
     - clk
     - antenna a at [24a+23:24a], Q at [24a+23:24a+12], I at [24a+11:24a], 12-bit two's complement

In the ``func`` mode, scan_en and test_mode must be 0.


Register port
=============

Handshake
---------

The port uses a four-phase handshake on reg_clk:

1. You raise reg_req with reg_write, reg_addr and reg_wdata, and hold all four
   stable until reg_ack is high.
2. The block performs the access in the clk domain and raises reg_ack. For a
   read, reg_rdata carries the data while reg_ack is high.
3. You drop reg_req.
4. The block drops reg_ack. You may raise the next request after reg_ack is
   low.

The request and the acknowledge each cross a two-stage synchronizer. With
both domains out of reset, reg_ack rises within 8 reg_clk cycles of reg_req
and falls within 8 reg_clk cycles of its drop. A read returns the value of the
register in the clk cycle in which the access is performed, and a write takes
effect at the end of that cycle.

Registers
---------

The whole of reg_addr[15:2] is decoded, so there are no aliases. Unmapped
addresses read 0 and ignore writes. Read-only registers and bits ignore
writes, and bits not listed read 0. A later release can give such bits a
meaning (release 1.3 added STATUS[24] and INFO[11:8]), so mask every field that
you read. LANES is 2 in this design.

.. list-table::
   :header-rows: 1
   :widths: 9 15 12 64

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000
     - INFO
     - RO
     - [3:0] LANES, [11:8] REVISION (release 1.3), [31:16] 0x4A54
   * - 0x004
     - CONTROL
     - RW
     - [0] ENABLE
   * - 0x008
     - STATUS
     - RO, W1C
     - See the table below.
   * - 0x00C
     - SLOT_CYCLES
     - RO
     - [31:0] processing cycles of the last processed slot, from the cycle its
       first estimate word was accepted to the cycle it became ready, both
       counted
   * - 0x010
     - STROBE_COUNT
     - RW
     - [7:0] number carried by the next fe_slot_strobe, incremented by 1
       (mod 256) at every slot strobe
   * - 0x014
     - COMMIT
     - WO
     - A write of any value copies the staging set into the pending set in
       one clk cycle and sets PENDING. Reads return 0.
   * - 0x018
     - GAIN
     - RO
     - [14:0] G, [22:16] eg, [31:24] slot number, all of the last processed
       slot (release 1.1). See the table below.
   * - 0x020
     - USERS
     - RW, staging
     - [2:0] K - 1 (K = 1 to 8 users)
   * - 0x024
     - SLOT_NUMBER
     - RW, staging
     - [7:0] the slot goes on air at the slot strobe that carries this number
   * - 0x028
     - TX_AMPLITUDE
     - RW, staging
     - [14:0] A, the slot's chips carry a total energy of about (2A)^2 LSB^2
   * - 0x02C
     - THRESHOLD
     - RW, staging
     - [15:0] drop threshold T, unsigned, on the Q1.15 diagonal. A user is
       dropped when its diagonal D is at most T or at most 128.
   * - 0x040 + 4k
     - CODE_k, k = 0 to 7
     - RW, staging
     - code of user k, 2 bits a chip, chip j in [2j+1:2j]: 0 = +1, 1 = +j,
       2 = -1, 3 = -j

The staging set is 0x020 to 0x05C. A read of a staging register returns the
staging value, never the pending or the slot's value. Codes of users k >= K
are ignored.

.. list-table:: STATUS (0x008)
   :header-rows: 1
   :widths: 10 15 12 63

   * - Bit
     - Name
     - Access
     - Set when
   * - 0
     - TAKEN
     - sticky
     - an intake takes the pending set
   * - 1
     - UNDERRUN
     - sticky
     - a slot strobe finds no ready slot with its number
   * - 2
     - DROP
     - sticky
     - the factor drops a user
   * - 3
     - DISCARD
     - sticky
     - a ready slot is discarded because its strobe has passed
   * - 4
     - FRAME
     - sticky
     - est_last or sym_last comes early or late
   * - 5
     - PENDING
     - RO
     - a committed set waits to be taken
   * - 6
     - BUSY
     - RO
     - a slot is in intake or processing (from its take to ready)
   * - 7
     - SAT
     - sticky
     - a rounding in the forward solve or back substitution saturated
   * - 15:8
     - DROP_MASK
     - RO
     - users dropped in the last processed slot
   * - 23:16
     - SLOT_NUMBER
     - RO
     - number of the last processed slot
   * - 24
     - LOST
     - sticky
     - a slot becomes ready while the GAIN of the slot before it is unread
       (release 1.3)

Writing 1 to a sticky bit clears it, and writing 0 leaves it. DROP_MASK,
SLOT_NUMBER, SLOT_CYCLES and GAIN change in the cycle a slot becomes ready.
A bit that is set, or a field that changes, in a cycle reads its new value
from the next cycle.
DROP and SAT are set in that cycle at the latest, and may be set earlier,
during the factor or the solve. FRAME is set by the cycle after the stream's last word at
the latest. SAT tells you that the slot's chips differ from zero forcing,
because its users differ too much in channel energy for the chosen A and
symbol level.

GAIN
----

Release 1.1 adds the read-only register GAIN at 0x018. It holds the gain of
the last processed slot, ``g = G * 2^(eg - 15)``, by which the slot's
zero-forcing solution is scaled to reach the amplitude A (TX_AMPLITUDE).
Address 0x01C is unmapped. In release 1.0, 0x018 is unmapped as well and
reads 0.

.. list-table:: GAIN (0x018)
   :header-rows: 1
   :widths: 10 15 75

   * - Bits
     - Name
     - Content
   * - 14:0
     - G
     - mantissa of the gain, unsigned, 0 to 32766
   * - 15
     -
     - 0
   * - 22:16
     - EG
     - exponent of the gain eg, 7-bit two's complement, -4 to 35
   * - 23
     -
     - 0
   * - 31:24
     - SLOT_NUMBER
     - number of the slot that G and eg belong to

G lies between A/2 and A, and the size of g is carried by eg. g falls as the
slot's forward-solve energy rises, and it also falls as the channels grow
stronger, because the energy is measured after the Gram scaling by 2^-s. A low
g (a low eg) marks an ill-conditioned user set, one close to setting
STATUS.SAT, only against slots with the same amplitude, symbol level and
channel scaling. Symbols at twice the level give eg one lower and, apart from
rounding, the same G. Channels at four times the amplitude give, apart from
rounding, the same G and eg two lower. A slot whose energy is 0, such as one with every user
dropped, gives G = 0 and eg = 0. For example, a read of 0x057F38CC gives
slot 5, eg = -1 and G = 14540, so g = 14540 x 2^-16 = 0.222. The formulas
and the range of eg are derived in *jtp joint-transmission precoder:
specification*, "Scale" and "Range of eg".

You read GAIN after each slot for the transmit power records. One read gives
G, eg and the number of the slot that they belong to, so no second read is
needed to pair them. GAIN follows these rules:

* All three fields change together in the cycle a slot becomes ready, with
  SLOT_CYCLES and STATUS.SLOT_NUMBER, and otherwise only at rst_n.
  GAIN.SLOT_NUMBER then equals STATUS.SLOT_NUMBER.
* A read performed in the cycle of the change returns the value from before
  it, as a read of SLOT_CYCLES or STATUS does. A read in any later cycle
  returns the new value.
* GAIN is 0 after rst_n and stays 0 until the first slot after the reset has
  been processed.
* reg_rst_n alone leaves GAIN as it is.

GAIN belongs to the last processed slot, whether that slot then goes on air or
is discarded (STATUS.DISCARD). Each slot that becomes ready replaces it, so
read GAIN before the next slot becomes ready, which can be as soon as one
processing time after the strobe that put the slot on air. Poll
STATUS.SLOT_NUMBER, and pair the GAIN of a slot with its UNDERRUN and DISCARD
bits. After rst_n, GAIN reads 0 until a slot is ready. A slot 0 with every
user dropped also reads 0, so tell the two apart by SLOT_CYCLES, which is
non-zero once a slot has been processed.

LOST and REVISION
-----------------

Release 1.3 adds the sticky bit LOST at STATUS[24] and the field REVISION at
INFO[11:8]. LOST is an overrun flag for GAIN. It tells you that a slot became
ready and replaced a GAIN that you never read. Without it, a missed reading
shows only as a gap in the slot numbers that you committed.

LOST is set in the cycle a slot becomes ready when the GAIN of the slot before
it has not been read. A read of GAIN counts for the slot whose GAIN it
returns. A discarded slot has become ready before it is discarded, so it
replaces GAIN and can set LOST like a slot that goes on air, and its own GAIN
must be read as well. After rst_n no GAIN is unread, and the first slot after
the reset never sets LOST.

REVISION reads 1 in release 1.3, and a later metal fix will count it up.
Earlier releases read 0 at both new fields, because bits that a release does
not list read 0 and ignore writes:

.. list-table::
   :header-rows: 1
   :widths: 16 34 25 25

   * - Release
     - GAIN (0x018)
     - STATUS[24]
     - INFO[11:8]
   * - 1.0
     - unmapped, reads 0
     - 0
     - 0
   * - 1.1, 1.2
     - the last processed slot
     - 0
     - 0
   * - 1.3
     - the last processed slot
     - LOST
     - 1

For each slot, you proceed as follows:

1. Poll STATUS.SLOT_NUMBER until it changes.
2. Read GAIN before the next slot becomes ready, and check that its
   SLOT_NUMBER is the one that you polled.
3. Read STATUS. If LOST is set, at least one GAIN was replaced before it was
   read. Find the missing slots from the slot numbers, and clear LOST by
   writing 0x01000000 to STATUS.

Read INFO once after the resets and rely on LOST only when REVISION is 1 or
more. In releases 1.0 to 1.2 LOST reads 0 even when a reading was missed, so
there the slot numbers are the only check.


Normal operation
================

Starting up
-----------

After both resets, you bring the block into service as follows:

1. Write the staging set (USERS, SLOT_NUMBER, TX_AMPLITUDE, THRESHOLD and the
   codes) and write COMMIT.
2. Write STROBE_COUNT with the number that the next slot strobe carries.
3. Clear STATUS by writing 0x9F to it, or 0x0100009F from release 1.3, which
   also clears LOST.
4. Restart both sources at a slot boundary and set CONTROL.ENABLE.

For every further slot, you write the next staging set and commit it after
TAKEN shows that the previous set was taken, and clear TAKEN. A set can be
committed at any time, since a commit never changes a slot that has already
taken its set.

Taking a slot
-------------

The block holds two banks of buffers, so at most two slots are inside it: one
on air or waiting for its strobe, and one in intake, processing or waiting. An
intake starts when all of these hold:

* CONTROL.ENABLE is 1,
* PENDING is 1,
* one bank is wholly free,
* no other slot is in intake or processing (STATUS.BUSY is 0).

In that cycle the pending set is taken into the bank (TAKEN set, PENDING
cleared), and est_ready and sym_ready rise together within 8 clk cycles. Each
ready stays high until the last word of its stream has been accepted and is
low from the next cycle. A transfer happens at each rising edge of clk with
valid and ready high. The two streams are independent and may be offered in
any interleaving.

Estimate stream
---------------

A slot has K x 64 estimate words. Word w = user x 64 + antenna x 8 + p
carries two taps of that user and antenna, and est_last marks the last word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - [31:0]
     - tap 2p, {Q, I} Q1.15
   * - [63:32]
     - tap 2p + 1, {Q, I} Q1.15

Symbol stream
-------------

A slot has K x 44 symbol words of 32 bits, {Q, I} Q1.15. For each symbol n
from 0 to 21 and each user k from 0 to K-1, the field-1 symbol d1(n, k) comes
first and the field-2 symbol d2(n, k) next. Word w therefore belongs to
symbol n = w div 2K, user k = (w mod 2K) div 2, and field 1 when w is even.
sym_last marks the last word.

Processing and ready
--------------------

After both last words, the block processes the slot without further input
and the slot becomes ready. The processing cycles (SLOT_CYCLES) count from the
cycle in which the first estimate word was accepted to the cycle the slot
becomes ready, both counted. For K = 8 with both streams offered at full rate, they must not
exceed 96,000/LANES (48,000).

A ready slot with number N is compared with STROBE_COUNT modulo 256 as
``diff = (N - STROBE_COUNT) mod 256``:

.. list-table::
   :header-rows: 1

   * - diff
     - The slot is
     - Outcome
   * - 0
     - next
     - waits for the next strobe, chip_slot_ready is high
   * - 1 to 127
     - newer
     - waits
   * - 128 to 255
     - passed
     - discarded in the first cycle in which it waits with this diff, its
       bank freed, DISCARD set

chip_slot_ready is high exactly in the cycles in which a ready slot with diff 0
waits, the cycle of the strobe that puts it on air included.

Slot strobe and chips
---------------------

A slot strobe carries the number N = STROBE_COUNT, and STROBE_COUNT becomes
N + 1 at the end of its cycle. The strobe does the following, in this order:

1. A slot on air is ended at once and its bank freed.
2. If a ready slot has number N, it goes on air. Otherwise UNDERRUN is set,
   and chip_valid stays low with chip_data 0 until the next slot strobe.
   With two such slots, either one goes on air (order free), and the other is
   discarded in step 3.
3. A ready slot that has passed, compared with the new count, is discarded
   (DISCARD set), and a newer one waits.

On air, the chip strobe in the same cycle as the slot strobe is chip 0, and
each following chip strobe makes the next chip up to chip 863. The chip of a
chip strobe in cycle t is presented in cycle t + 76, with chip_valid high for
that one cycle. chip_data is 0 whenever chip_valid is 0. In the cycle after
chip 863 is presented, the bank is freed, and chip strobes are ignored until the next slot
strobe. Because chip strobes come at least 80 cycles apart, no chip is in
progress when the next slot strobe arrives with its chip strobe.


Special cases
=============

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Staging write in the cycle an intake takes the pending set
     - The write goes to staging only. The slot takes the pending set.
   * - COMMIT while PENDING is 1
     - The new set replaces the pending set. PENDING stays 1 and the replaced
       set is lost without a status bit.
   * - COMMIT in the cycle an intake takes the pending set
     - The intake takes the old pending set, and the committed set becomes
       pending (PENDING stays 1).
   * - Staging write or COMMIT while a slot is in intake, processing or on air
     - No effect on that slot. Each slot keeps the set that it took.
   * - CONTROL.ENABLE cleared while a slot is in intake
     - The slot finishes its intake and is processed normally. No further
       intake starts.
   * - W1C write to STATUS in the cycle an event sets the same bit
     - The bit stays set. This holds for LOST as well.
   * - GAIN read in the cycle a slot becomes ready
     - The read returns the GAIN of the slot before, and counts for that slot,
       which therefore does not set LOST. The new slot's GAIN is unread.
   * - STROBE_COUNT write in the cycle of a slot strobe
     - The strobe carries its old number N and acts on the slot on air and on
       the slot with number N as usual. STROBE_COUNT takes the written value,
       not N + 1, and waiting slots are judged against it as in the next case.
   * - STROBE_COUNT write after which a waiting slot has passed
     - The slot is discarded in the cycle after the write (DISCARD set).
   * - A slot becomes ready in the cycle of the strobe with its number
     - Order free. The slot goes on air from that strobe, or the strobe is an
       underrun and the slot is discarded.
   * - Slot strobe with no ready slot of its number
     - UNDERRUN, no chips (chip_valid low, chip_data 0) until the next slot
       strobe. STROBE_COUNT increments. A late slot is discarded when it
       becomes ready.
   * - Two ready slots, or a ready slot and one on air
     - Both banks are held, so no intake starts until one is freed. The
       streams wait with ready low.
   * - Stream words while no bank is free, ENABLE is 0 or no set is pending
     - Not accepted (ready low). The words wait and are not lost.
   * - Estimate words after est_last while symbols still arrive (or the other
       way round)
     - Not accepted. They wait for the intake of the next slot.
   * - est_last early
     - The missing words up to K x 64 read as zero, FRAME is set.
   * - est_last late
     - Words past K x 64 are accepted and dropped until est_last, FRAME is
       set.
   * - sym_last early or late
     - The same with K x 44 words. An early last after a field-1 word leaves
       field 2 of that symbol 0.
   * - Chip strobe outside an air slot, or after an underrun
     - Ignored.
   * - Chip strobe less than 80 cycles after the previous one
     - Outside the specification (ignored while a chip is in progress).
   * - Slot strobe without a chip strobe in the same cycle
     - Outside the specification.

Resets
------

No port accepts a transfer while the logic behind it is in reset. The core
logic leaves reset at the second rising edge of clk after rst_n rises, and
samples its inputs normally from the next edge. The register-port logic does
the same on reg_clk after reg_rst_n rises. With test_mode at 1, both resets
act directly.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Outcome
   * - rst_n alone
     - Every bank is freed and every slot dropped. STROBE_COUNT, CONTROL,
       the staging and pending sets, STATUS, SLOT_CYCLES and GAIN become 0,
       and no GAIN counts as unread.
       est_ready, sym_ready, chip_valid and chip_slot_ready are low and
       chip_data is 0. Strobes and stream words are ignored. A register
       request is not acknowledged, waits, and is performed after the reset
       ends. An access whose acknowledge has not reached the host when rst_n
       asserts may be performed again after the reset (order free). Its
       acknowledge can reach you during the reset, with the data of that
       access. The register-port front end keeps its state.
   * - reg_rst_n alone
     - reg_ack and reg_rdata are 0 and requests are ignored. The core, its
       registers, streams and slots go on unaffected, and LOST and the unread
       state of GAIN are kept. An access that the core had already taken may
       or may not take effect (order free).
   * - Both resets
     - As rst_n alone, which clears LOST and the unread state, with the register
       port silent until reg_rst_n ends.
   * - reg_rst_n during a GAIN read
     - A read that the core has performed counts, even when the reset cuts off
       its acknowledge and the data never reach you. Read GAIN again as soon as
       reg_rst_n ends and compare its SLOT_NUMBER with the last slot that you
       recorded. A slot that became ready before that read is then known only
       from the slot numbers.
   * - Request in the first cycle after rst_n ends
     - Performed normally. A request that waited through the reset is
       performed first.
   * - Request in the first cycle after reg_rst_n ends
     - Served normally. A request that is high when reg_rst_n releases is
       served as a new request.
   * - Stream words in the first cycle after rst_n ends
     - Not accepted, because ENABLE is 0 after the reset.
   * - Slot strobe in the first cycle after rst_n ends
     - Acts normally. With no slot in the block it is an underrun, and
       STROBE_COUNT becomes 1.
   * - Chip strobe in the first cycle after rst_n ends
     - Ignored, because no slot is on air.
