===============================================
jtp joint-transmission precoder: specification
===============================================

jtp precodes one carrier of an eight-antenna TD-SCDMA sector for joint
transmission. For each downlink slot it takes the uplink channel estimates of
up to eight users, which by TDD reciprocity hold for the next downlink slot,
and the symbols of both data fields. It solves the zero-forcing system of the
slot with a block Cholesky factorization, normalizes the transmit power and
presents 864 chips on eight antennas, so that each handset needs only to
despread with its own code. The block is one flat level, ``jtp``, on IHP
SG13G2. Its core clock runs at 102.4 MHz, 80 times the chip rate of 1.28 Mcps,
and must close at the slow corner (1.08 V, 125 C).

The ports and registers are specified in *jtp interface*. The arithmetic below is normative, and
``model/jtp_model.py`` is its executable form. The RTL must match the model bit
for bit.


Function
========

Slot and users
--------------

A downlink slot is 864 chips: field 1 (chips 0 to 351), the midamble (352 to
495), field 2 (496 to 847) and the guard period (848 to 863). Each data field
carries 22 symbols per user at spreading factor 16. A slot serves K users
(1 to 8, register USERS). Users k >= K take part in no phase.

The channel estimate ``h_ka(t)`` of user k at antenna a has 16 taps. The code
``c_k(j)`` of user k has 16 chips from {1, j, -1, -j}. The combined response of
the user at the antenna, 31 chips long, is the conjugated and time-reversed
code convolved with the channel. The system that a slot solves is block
Toeplitz with 22 block rows per field. Its diagonal block R0 (K x K, Hermitian)
correlates the responses of two users in the same symbol, and its
sub-diagonal block R1 correlates them one symbol apart. The chips before each
field are never sent, so block row 0 uses R0T, the part of R0 from the field
start on, and symbol 0 is still zero-forced exactly. Both fields use the same
system and the same factors.

Processing
----------

A slot passes through the phases below, in order, under one sequencer. While
it is processed, the slot before it can be on air.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Phase
     - Unit
     - Work
   * - Intake
     - ``jtp_intake``
     - Writes K x 64 estimate words to EST and K x 44 symbol words to SYM.
   * - Response
     - ``jtp_response``
     - Convolves each channel with its code, 8K x 31 values, and writes RESP.
   * - Gram
     - ``jtp_proc`` (lanes)
     - Finds the shift s in a pass over the diagonals, then forms R0, R0T and
       R1 and writes them scaled into SYM.
   * - Factor
     - ``jtp_proc`` (lanes, rsqrt)
     - Factors 22 block rows into FACTOR, with one reciprocal square root per
       user and row (176 for K = 8) on the critical path.
   * - Solve
     - ``jtp_proc`` (lanes)
     - Forward solve of both fields (lane 0 field 1, lane 1 field 2), energy,
       scale, back substitution. Results go into SYM in place.
   * - Air
     - ``jtp_spreader``
     - Forms one chip on eight antennas per chip strobe from RESP and SYM.

The forward-solve energy equals the energy of the precoded signal. The scale
is therefore known before back substitution starts and is applied to each
forward result as back substitution reads it.

A user whose diagonal falls to the drop threshold or below in any block row
is dropped for the whole slot. Its reciprocal diagonal is 0 from that row on and
its symbols count as 0 in both fields, so a dead or collinear user never
reaches the reciprocal square root with a zero. STATUS records the drop and the
drop mask.


Arithmetic
==========

Every value is an integer in two's complement. The model and the RTL perform
exactly the operations below. Accumulations are exact in 40 bits (48 bits for
the energy), so their order is free. Rounding and saturation happen only where
this section says.

Notation
--------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Term
     - Meaning
   * - ``rnd(v, s)``
     - ``floor((v + 2^(s-1)) / 2^s)`` for s > 0 (round half up). For s <= 0 it
       is the exact product ``v * 2^(-s)``.
   * - ``sat_n(v)``
     - Clamps v to [-2^(n-1), 2^(n-1) - 1].
   * - ``rnd15(acc)``
     - ``sat_16(rnd(acc, 15))``
   * - ``mulinv(t, INV)``
     - ``sat_16(rnd(t * INV, 11))``
   * - complex values
     - Rounding and saturation act on I and Q separately. ``conj`` negates Q.
       Complex products are exact. ``|z|^2 = zI^2 + zQ^2``.
   * - ``bitlen(v)``
     - Number of bits of a positive integer (``bitlen(1) = 1``).

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Format
     - Notes
   * - estimates h, symbols d
     - Q1.15 complex
     - as received
   * - response B
     - Q1.15 complex
     - the response divided by 4
   * - R0s, R0Ts, R1s
     - Q1.15 complex
     - R scaled by 2^-s, largest diagonal in [0.5, 1)
   * - diagonal D
     - Q1.15 real
     - compared with the threshold T
   * - INV
     - unsigned Q4.11
     - 1/sqrt(D), 0 to 32767, 0 for a dropped user
   * - L, W, y, x
     - Q1.15 complex
     - factors, forward and back results
   * - E
     - unsigned, 48 bits
     - sum of ``|y|^2`` over both fields
   * - G, eg
     - unsigned Q0.15, signed exponent
     - gain ``g = G * 2^(eg - 15)``
   * - chips
     - 12-bit complex
     - output LSB

Response builder
----------------

For every user k < K, antenna a and offset u = -15 to 15::

    b_ka(u) = sum over t = 0..15 of h_ka(t) * conj(c_k(u + t))     (c_k = 0 outside 0..15)
    B_ka(u) = sat_16(rnd(b_ka(u), 2))

Because the code values are units, b needs only negation, swapping and
addition.

Gram unit
---------

::

    R0[k][l]  = sum over a, and u = -15..15,  of B_ka(u) * conj(B_la(u))
    R0T[k][l] = sum over a, and u = 0..15,    of B_ka(u) * conj(B_la(u))
    R1[k][l]  = sum over a, and u = -15..-1,  of B_ka(u) * conj(B_la(u + 16))
    maxdiag   = max over k < K of R0[k][k]        (real)
    s         = bitlen(maxdiag) - 15,  or 0 when maxdiag = 0
    R0s = sat_16(rnd(R0, s)),  R0Ts = sat_16(rnd(R0T, s)),  R1s = sat_16(rnd(R1, s))

R0, R0T and R1 are exact, and R0T is a partial sum of the products of R0. A
negative s is an exact left shift, which happens only for very weak channels.
The factor unit uses only entries with c <= r of R0s and R0Ts.

Reciprocal square root
----------------------

One core serves both the diagonals and the scale. It takes X in
[2^13, 2^15) and returns about ``2^14 / sqrt(X / 2^15)``::

    TABLE[j] = min(32767, round_half_up(131072 / sqrt(j + 16.5))),  j = 0..47
    Y0 = TABLE[(X >> 9) - 16]
    P  = (Y0 * Y0) >> 15
    Q  = (X * P) >> 13
    Y  = min(32767, (Y0 * (98304 - Q)) >> 16)

All shifts are floors. TABLE holds 32268 at j = 0 and 16448 at j = 47. The
model computes it in integers, and the RTL holds it as a constant table.

A value ``v = V * 2^p`` (V > 0) is normalized before the core::

    n = bitlen(V),  k = ceil((n + p) / 2)      (k can be negative)
    X = V * 2^(p - 2k + 15)                     (floor when a right shift)
    rsqrt(v) = Y * 2^(-14 - k)

The reciprocal of a diagonal D, which the drop rule below keeps at 129 or
more, uses V = D and p = -15::

    INV = min(32767, rnd(Y, 3 + k))             (a left shift when 3 + k < 0)

INV would saturate for D below 128 (2^-8 of full scale), which the drop rule
below excludes. Over all D from 129 to 32767, INV is within 0.05% of the exact
reciprocal.

Factor
------

The factor runs over block rows i = 0 to 21 with every user undropped at the
start. For i >= 1 it first forms W(i) for r < K and j < K::

    acc       = R1s[r][j] * 2^15 - sum over m < j of W(i)[r][m] * conj(L(i-1)[j][m])
    W(i)[r][j] = mulinv(rnd15(acc), INV(i-1)[j])

Then, for each column j < K in ascending order, with R0x = R0Ts in row 0 and
R0s in every later row::

    acc = R0x[j][j] * 2^15
          - (i >= 1:  sum over m < K of |W(i)[j][m]|^2)
          - sum over m < j of |L(i)[j][m]|^2
    D   = I part of rnd15(acc)

    if j is dropped, or D <= T, or D <= 128:   INV(i)[j] = 0 and j is dropped
    else:                                       INV(i)[j] = INV of D

    for r = j+1 .. K-1:
        acc = R0x[r][j] * 2^15
              - (i >= 1:  sum over m < K of W(i)[r][m] * conj(W(i)[j][m]))
              - sum over m < j of L(i)[r][m] * conj(L(i)[j][m])
        L(i)[r][j] = mulinv(rnd15(acc), INV(i)[j])

The compares are between the signed D and the unsigned 16-bit T as integers,
so a D of 0 or below always drops, even with T = 0. A user dropped in row i
keeps the INV of the rows before i. Its column in L and W is 0 from row i on
because its INV is 0. The entries in its own row are still formed normally.
They reach no output, because every use multiplies them by a result of that
user, which is 0.

Because row 0 starts from R0T, which is at most R0, the Schur complements of
the block rows never shrink in exact arithmetic, and neither does any
diagonal D. A user that passes row 0 can therefore fail a later row only
through rounding, by a few LSB.

Forward solve and energy
------------------------

For each field f independently, i = 0 to 21, k = 0 to K-1, with the drop mask
of the whole slot (final after the factor)::

    acc = (k dropped:  0,  else d_f(i,k) * 2^15)
          - (i >= 1:  sum over m < K of W(i)[k][m] * y(i-1,m))
          - sum over m < k of L(i)[k][m] * y(i,m)
    y(i,k) = mulinv(rnd15(acc), INV(i)[k])
    E     += |y(i,k)|^2                          (both fields into one E)

The solve saturation flag (STATUS.SAT) is set when any sat_16 of rnd15 or
mulinv clips in the forward solve or in back substitution. Clipping in the
factor and in the spreader does not set it.

Scale
-----

::

    E = 0:   G = 0, eg = 0
    else:    Y, k = rsqrt of E * 2^(s - 25)
             G  = rnd(A * Y, 15)                 (0 to 32766, never clamped)
             eg = 16 - k
    eb = min(eg, 0),  ec = max(eg, 0)

A is TX_AMPLITUDE. The gain of the slot is ``g = G * 2^(eg - 15)``, which is
``A / sqrt(E * 2^(s - 25))`` to within the rounding of the core. Y lies
between 2^14 and 2^15, so G is a mantissa between A/2 and A and the size of g
is carried by eg. g falls as the forward-solve energy rises. The energy is
measured on the Gram matrix scaled by 2^-s, so the channel strength enters g
through s as well: channels at four times the amplitude raise s by 4 and give,
apart from rounding, the same G and eg two lower (cases ``amp_weak`` and ``amp_strong``). A low g
therefore marks an ill-conditioned user set, one close to setting STATUS.SAT,
only against slots with the same amplitude, symbol level and s. Symbols at
twice the level give eg one lower and, apart from the rounding of y, the
same G.

The negative part of the exponent (eb) is applied in back substitution and
the positive part (ec) in the output rounding of the spreader, so that x
keeps its scale when g is large. With every user dropped, E is 0, G and eg
are 0 and every chip of the slot is 0.

From release 1.1, G, eg and the number of the last processed slot can be read
in the register GAIN (*jtp interface*, "GAIN"). From release 1.3, STATUS.LOST
shows that a slot replaced a GAIN that was never read (*jtp interface*, "LOST
and REVISION").

Range of eg
-----------

eg lies between -4 and 35. For a non-zero E the normalization above takes
``V = E`` and ``p = s - 25``, so ``k = ceil((bitlen(E) + s - 25) / 2)`` and
``eg = 16 - k``.

The lower end comes from the largest E and s. Every ``|y|^2`` is at most
2^31 and E sums at most 2 x 22 x 8 = 352 of them, so E is below 2^40 and
bitlen(E) is at most 40. Every diagonal of R0 sums at most 8 x 31 = 248
values of ``|B|^2``, each at most 2^31, so maxdiag is below 2^39 and s is at
most 39 - 15 = 24. Then ``k <= ceil((40 + 24 - 25) / 2) = 20`` and eg is at
least -4.

The upper end comes from the smallest non-zero E and s. E can be non-zero
only if some user is kept, which needs a non-zero maxdiag, because with
maxdiag = 0 every D is 0 and every user is dropped. R0 is exact, so the
smallest non-zero maxdiag is 1, and s is at least 1 - 15 = -14. E is a sum
of integer squares, so its smallest non-zero value is 1. Then
``k >= ceil((1 - 14 - 25) / 2) = -19`` and eg is at most 35.

The upper end is reached. Take K = 1 and one antenna with a single real tap
at delay 0. A tap of 4 LSB gives 16 values of B of 1 LSB, at u = 0 to 15, so
maxdiag = 16, s = -10, D = 16384 and INV = 2896. One symbol of 1 LSB then
gives y = 1, E = 1, ``k = ceil((1 - 10 - 25) / 2) = -17`` and eg = 33. A tap
of 2 LSB with a code whose chip 0 is +1 and whose other chips are -1 leaves a
single B of 1 LSB, so maxdiag = 1 and s = -14. D and INV are as before, and
the same symbol gives E = 1, k = -19 and eg = 35.

eg is held in 7 bits of two's complement, which cover -64 to 63, so the
reciprocal square root unit and the GAIN register hold the whole range.

Back substitution
-----------------

For each field, i = 21 down to 0, k = K-1 down to 0::

    acc = rnd(y(i,k) * G, 1 - eb)                (a right shift by 1 to 5)
          - (i <= 20:  sum over r < K of conj(W(i+1)[r][k]) * x(i+1,r))
          - sum over r = k+1..K-1 of conj(L(i)[r][k]) * x(i,r)
    x(i,k) = mulinv(rnd15(acc), INV(i)[k])

x is held one bit below ``G * x_norm``, where ``x_norm`` is the solution
at unit gain, so that a weak user beside strong ones does not clip x. The
spreader takes the bit back in its output rounding.

Spreader
--------

For chip c = 0 to 863 and antenna a, with ``t1 = c`` and ``t2 = c - 496``::

    acc = sum over fields f with t_f >= 0, symbols n = 0..21 with |t_f - 16n| <= 15,
          and users k < K, of conj(B_ka(t_f - 16n)) * x_f(n,k)
    chip(c, a) = sat_12(rnd(acc, 18 - ec))       (a left shift when 18 - ec < 0)

The pre-cursor chips of each field (t_f < 0) are not sent. Field 1 is sent on
chips 0 to 351 and field 2 on chips 496 to 847. Chips 352 to 495 and 848 to 863
are 0 and are still presented with chip_valid. After the channel, the handset
receives each field for 15 chips longer. The slot carries a total energy of
about (2A)^2 output LSB^2 (2^30 for A = 0x4000).


Accuracy and range
==================

``model/accuracy.py`` compares the bit-true chips with an exact
floating-point zero-forcing precoder built from the same estimates, with the
same truncated first block row and the same unsent pre-cursors, and scaled to
the same energy. Both are passed through the channel (the handset of user k
receives the sum over antennas of ``h_ka`` convolved with the chips of antenna
a) and despread with ``c_k``. The error vector magnitude (EVM) is taken against
the symbols times the common gain, fitted over all symbols. Channels have 16
taps with an exponential power profile (decay 4 chips), codes are Walsh rows
under a common scrambling sequence, symbols are QPSK at ±0x1000 per
component, A is 0x4000 and T is 0x0100. Per-antenna energy is the sum of
``|h(t)|^2`` over the 16 taps, with a full-scale component equal to 1. You can
rerun the study with ``python3 model/accuracy.py`` (about 10 s on four
threads).

.. list-table:: EVM at -6 dB per-antenna energy, equal users, worst of four channel sets
   :header-rows: 1

   * - K
     - Floating point
     - Fixed point
     - Fixed point, symbol 0 of each field
   * - 1
     - below -300 dB
     - -63.2 dB
     - -63.5 dB
   * - 4
     - below -300 dB
     - -64.7 dB
     - -64.5 dB
   * - 8
     - below -300 dB
     - -66.0 dB
     - -66.5 dB

The fixed-point EVM of the block lies between -63 dB (K = 1) and -66 dB
(K = 8). It is set by the quantization of x, which is held one bit below
full scale, and it is worst for a single user, whose x uses the fewest bits.
The floating-point precoder is exact, symbol 0 included, which confirms that
the truncated first block row matches the unsent pre-cursors. The late_path
case (one path at a delay of 15 chips, where symbol 0 reaches the handset
through a single chip) gives -65 dB over all symbols and -52 dB on symbol 0.

No value saturates anywhere, and the fixed-point EVM stays at -50 dB or
better, for per-antenna energies from -42 dB to +3 dB (K = 1, 4 and 8, four
channel sets per 3 dB step). Above +3 dB the response B saturates (the b shift
of 2), and at +6 dB some channel sets of K = 8 drop to -44 dB. Below -42 dB the
quantization of B dominates (-40 dB at -54 dB for K = 8). The reciprocal format
and the chip shift never saturate inside this range. With K = 8, +3 dB and
QPSK at ±0x2800 the gain exponent eg is -1, and the EVM is still -66 dB.

The range applies to users of about equal energy. Back substitution holds x
one bit below ``G * x_norm``, with G between A/2 and A, where ``x_norm``
grows as 1/D for a weak user. With A = 0x4000 and QPSK at ±0x1000, no value
saturates when the users' channel energies lie within 9 dB of each other. At
12 dB the forward results y of the weakest users clip in some sets of K = 8
(EVM -52 dB, STATUS.SAT set), and at 15 dB the EVM falls to -27 dB. y scales
with the symbols and not with A, so only a lower symbol level widens this
range. The drop threshold T does not protect against this, because it
compares D with full scale and not with the strongest user. In the late_path
case the first chip of each field clips unless A is lowered to 0x1000. Other
channels with a strong late path can still clip at 0x1000, and no status bit
shows clipping in the spreader.


Memories
========

All seven memories are single-port IHP macros (``RM_IHPSG13_1P_*_c2_bm_bist``)
behind the wrapper ``jtp_sram``. The wrapper registers the request beside the
macro and captures the read data in a register beside its pins, so a request
in cycle t gives read data in cycle t + 3. The request registers load only on
a request and the capture register only two cycles after a read, so read data
hold until the next read and both sit behind clock gates in the wrapper. Writes are whole words (A_BM tied high), A_DLY is tied high and the
BIST inputs are tied low.

.. list-table::
   :header-rows: 1
   :widths: 18 12 35 35

   * - Instances
     - Macro
     - Holds
     - Owner
   * - u_est0, u_est1
     - 512x64
     - estimates of bank 0 and 1
     - the bank's slot: intake writes, response builder reads
   * - u_resp0, u_resp1
     - 1024x64
     - responses B of bank 0 and 1
     - the bank's slot: response builder writes, Gram reads, spreader reads on air
   * - u_sym0, u_sym1
     - 256x64
     - d, then y, then x in place, and R0s, R0Ts, R1s
     - the bank's slot: intake, Gram and solve write, factor, solve and spreader read
   * - u_factor
     - 1024x64
     - L, INV and W of 22 block rows
     - the processing slot only

A bank b is EST[b], RESP[b] and SYM[b] with the slot set of that bank. It
belongs to one slot from the cycle an intake takes it until the slot is
discarded or its air time ends, and no other unit touches it in that time.
A new intake needs a bank that is wholly free. The two 1024x64 macros for B are
needed because the spreader reads B of the slot on air for 80% of the port
cycles while the Gram reads B of the next slot. The factors fill one 1024x64
exactly (22 x 16 + 21 x 32 words).

Word layouts
------------

Every complex 16-bit value is packed as {Q[31:16], I[15:0]} in a 32-bit field.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Memory
     - Address
     - Content
   * - EST
     - ``user*64 + antenna*8 + p``
     - [31:0] tap 2p, [63:32] tap 2p+1 (the stream word index)
   * - RESP
     - ``pair*256 + antenna*32 + m``
     - B at u = m - 15 (m = 0..30). [31:0] user 2*pair, [63:32] user 2*pair+1.
       m = 31 is unused.
   * - SYM
     - ``n*8 + k`` (0 to 175)
     - [31:0] field 1, [63:32] field 2 of symbol n, user k (d, then y, then x)
   * - SYM
     - ``176 + (q >> 1)``, q = r(r+1)/2 + c
     - R0s[r][c] for c <= r, [31:0] for even q, [63:32] for odd q (words 176 to 193)
   * - SYM
     - ``194 + (q >> 1)``
     - R0Ts, the same way (words 194 to 211)
   * - SYM
     - ``212 + r*4 + cp``
     - R1s row r, [31:0] column 2cp, [63:32] column 2cp+1 (words 212 to 243).
       Words 244 to 255 are spare.
   * - FACTOR
     - ``16i + (q >> 1)``, q = r(r-1)/2 + m
     - L(i)[r][m] for m < r, [31:0] for even q, [63:32] for odd q (words 0 to 13)
   * - FACTOR
     - ``16i + 14``, ``16i + 15``
     - INV(i)[0..3] and INV(i)[4..7], 16 bits each, lowest index in [15:0]
   * - FACTOR
     - ``352 + 32(i-1) + r*4 + cp``, i = 1..21
     - W(i) row r, [31:0] column 2cp, [63:32] column 2cp+1

Fields that belong to users k >= K, RESP offset 31 and SYM words 244 to 255
are not specified. The model writes 0 there.


Throughput
==========

The processing of one slot, from its first accepted estimate word to READY,
must take at most 96,000/LANES cycles and never more than the 69,120 cycles of
a slot (675 us at 102.4 MHz). With LANES = 2 the limit is 48,000 cycles. The
budget for K = 8, with both streams offered at full rate, is 45,000 cycles,
control included, which leaves 6% of the limit. The RTL takes 31,835 cycles,
34% under the limit.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - Phase
     - Budget
     - RTL
     - Basis (K = 8)
   * - Intake
     - 600
     - 515
     - 512 estimate words at one a cycle. The 352 symbol words arrive in parallel.
   * - Response
     - 2,100
     - 2,056
     - 1,024 words, one every two cycles (the two users of a pair share one
       delay line)
   * - Gram
     - 9,800
     - 9,917
     - a diagonal pass of about 1,000 cycles for s, then 16,608 complex MACs
       (R0 lower triangle 8,928, R1 7,680) with two accumulators per lane.
       R0T is taken from the products of R0 and needs no MACs of its own.
   * - Factor
     - 24,000
     - 14,153
     - 14,560 operations, and 176 diagonals in series
   * - Solve
     - 7,000
     - 5,191
     - 8,544 MACs and reciprocal products, one field per lane
   * - Control
     - 1,500
     - 3
     - phase hand-overs
   * - Total
     - 45,000
     - 31,835
     - FIGURE slot_cycles of the testbench's workload run

The RTL column counts cycles from start to done of each unit in the unit
simulations, and the total is the testbench's figure from the first accepted
estimate word to chip_slot_ready.

Lanes
-----

``LANES`` is a parameter of the top and sets the number of complex MAC lanes.
The Gram, factor and solve schedules are written for two lanes, one for each
data field, so the RTL takes ``LANES = 2`` only and stops elaboration for any
other value. Two lanes is also the count nearest the planned size: the first
synthesis gave 59,379 cells at two lanes (49,033 after the lanes moved to three
real multiplies), against about 32,000 planned, because the kit has no
full-adder cell and each 16x16 multiplier takes about 920 cells. A third lane
would add about 6,300 cells and would need a schedule that splits the factor
rows three ways.

The 176 diagonals pace the factor. Each reciprocal must be usable within 13
cycles of the FACTOR read request for the last operand of its diagonal, the 3
cycles of the memory read included. The RTL splits them as read 3, multiply
2, accumulate 1, round and normalize 1, table 1, Newton step 4 and
denormalize 1, and the factor sequencer takes the reciprocal straight from the
denormalize stage. An assertion in the RTL holds this count in every run.

The register SLOT_CYCLES reports the figure of the last slot.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 9.765625 ns (102.4 MHz)
     - everything but the register-port front end
   * - ``reg_clk``
     - 40 ns, asynchronous to clk
     - register-port front end

The register port is the only crossing. Its request and acknowledge each pass
a two-stage synchronizer (``jtp_sync2``), and address and data are held stable
by the four-phase protocol. Each domain has an asynchronous active-low reset
(``rst_n``, ``reg_rst_n``) that asserts at once and releases through a
two-flop reset synchronizer (``jtp_reset_sync``). Every register has an
asynchronous reset from its own synchronized reset, except pure datapath
pipeline registers. What a reset of each domain does at the ports is given in
*jtp interface*.

There are two modes. In ``func`` both clocks run at their own rates. In
``shift`` scan_en and test_mode are 1, both clocks run at 25 MHz, test_mode
selects the raw resets in place of the synchronized ones, and scan_en opens
every clock gate through its test enable. Scan is full on eight balanced
chains stitched by location, with a lockup latch wherever a chain passes from
one clock tree to the other. In the RTL, scan_in is unused and scan_out is
tied to 0, and the flow inserts the chains.

Port budgets
------------

External delays are counted from the mean clock arrival at the port
registers. With 0.3 ns of setup uncertainty this leaves the following time
inside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - External
     - Inside the block
   * - est_*
     - 3.9 ns each way
     - 5.57 ns
   * - sym_*
     - 4.9 ns each way
     - 4.57 ns
   * - fe_* (in)
     - 3.9 ns
     - 5.57 ns
   * - chip_* (out)
     - 5.3 ns
     - 4.17 ns
   * - reg_* on reg_clk
     - 18 ns each way
     - 21.7 ns
   * - all ports in shift
     - 25% of 40 ns
     - 29.7 ns

Every input is driven by ``sg13g2_buf_4`` and every output drives 10 fF.


Clocking
========

The core clock tree has gates (``jtp_clock_gate``, a latch-based
``sg13g2_slgcp_1`` with test enable) at the roots of the lane and factor
tree, the Gram tree, the response-builder tree and the spreader tree. Each
gate is enabled while its phase runs and one cycle before the start pulse, so
the first edge of the phase reaches its flops. The block idles through uplink
slots and guard periods, and the idle power limit (15% of full-load power) is
met by these gates. At least 90% of the core flops must sit behind a gate.
Below the roots, the request and capture registers of the SRAM wrappers, the
register file, the slot controller's parameter copies and the intake sit
behind gates of their own, enabled by their load conditions. The synthesized
netlist has 98.6% of the core flops behind a gate.

The tree must meet these targets over every sink of clk, SRAM clock pins
included:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Target
   * - insertion delay
     - at most 2.7 ns
   * - skew
     - at most 0.6 ns

The enable of a root gate is launched by a flop at a leaf of the tree and
captured at the gate, near the root. With the gate's clock pin at about 0.5 ns
of insertion and the launching flop at up to 2.7 ns, the path loses up to
2.2 ns of the 9.77 ns period, and 0.3 ns goes to uncertainty. About 7.2 ns
remain for clock to output, the wire and the setup of the gate, so each enable
comes straight from a flop in ``jtp_control`` with no logic after it. The
gates are placed at the tree roots in the middle column, so their enable wires
stay short.

SRAM read paths set the other tight margin. At the slow corner the macros
give data 7.3 ns (1024x64), 6.4 ns (512x64) and 5.2 ns (256x64) after their
clock. With 5% derate and 0.3 ns of uncertainty, the 1024x64 leaves
9.77 - 0.3 - 1.05 x 7.3 = 1.80 ns for the wire to the capture register and its
setup, so the capture register sits beside the pins with no logic before it.
Macro input hold is about 1.0 ns on A_DIN and A_BM and 0.85 ns on A_ADDR at the
slow corner, and 0.4 ns at the fast corner. The first placement read about
-0.8 ns of hold at these pins before repair and +0.7 ns of setup to spare on
every path, so the launch registers stay on the rising edge and hold repair
adds delay cells at both corners. Hold is repaired after global routing, with
more margin at the SRAM inputs than elsewhere, and again on extracted wires in
the routed ECO stage, never at the clock tree, whose estimate is worse. A falling-edge launch would have given the
hold at the cost of half a period of setup on the request paths, which the
routed figures did not call for: the routed block holds +0.067 ns at the fast
corner with the delay cells (run 9).


Floorplan
=========

The block is a rectangle 1.4 times wider east to west than it is high. The
seven single-port SRAMs stand in two columns along the west and east edges, and
the logic fills the middle column and the channels that the SRAMs' pin edges
face. Every SRAM has all its signal pins on one long edge (the bottom edge in
R0), so each one is turned to face logic, never another macro's back or the die
edge.

.. image:: layout.png

The figures below are those of the first placement of the full RTL (run 0, the first placement record). They follow
the netlist: the floorplan stage reads the cell area from the synthesized
netlist and recomputes every size, so you only change the settings in
``flow/settings.tcl`` when a rule changes, never when the netlist grows.

Die and core
------------

The core is sized for a utilization of 53% at the floorplan, counting the
macros and the synthesized standard cells with every flop at the area of its
scan twin. The core lies exactly 10 um inside the die on every side.

=====================================  ===================================
Quantity                               First placement
=====================================  ===================================
Macro area (7 SRAMs)                   1,278,404 um2
Standard cells, scanned                985,210 um2
Core area, (macros + cells) / 0.53     4,270,854 um2
Core                                   2450.88 x 1742.58 um
Die                                    2470.88 x 1762.58 um (1.402 : 1)
Utilization at the floorplan           53.00%
Utilization after placement            54.15%
=====================================  ===================================

At RTL freeze (run 12, 48,901 synthesized cells) the same rule gives a core of
2393.28 x 1701.00 um and a die of 2413.28 x 1721.00 um (4,153,255 um2, 1.402 : 1).

The flow solves (w - 20)(h - 20) = A with w = 1.4 h for the die, where A is the
core area, and then rounds the core height to whole rows (3.78 um) and the
width to whole sites (0.48 um). The row and site grid counts from the origin,
so the core's lower left corner is put on the first grid point at or beyond
10 um, and the die is drawn 10 um outside the core.

Macro columns
-------------

Both columns are as wide as the SRAMs (784.48 um) and sit flush with the west
and east core edges, the top macro of each flush with the top edge and the
bottom macro flush with the bottom edge. Each macro has a 10 um halo on its
inner sides, where the rows are cut, so no cell is placed there. Channels that
hold logic get no placement blockage.

===========  =======  ===========  ==============  ========================
Instance     Macro    Orientation  Place           Pins face
===========  =======  ===========  ==============  ========================
u_est0       512x64   R0           north-west      south, estimate channel
u_est1       512x64   MX           below u_est0    north, estimate channel
u_sym0       256x64   R0           above u_sym1    south, symbol channel
u_sym1       256x64   MX           south-west      north, symbol channel
u_factor     1024x64  R0           north-east      south, factor band
u_resp0      1024x64  R0           above u_resp1   south, response channel
u_resp1      1024x64  MX           south-east      north, response channel
===========  =======  ===========  ==============  ========================

The west column holds 2 x 191.34 + 2 x 118.78 = 620.24 um of macro. The
estimate channel and the symbol channel are each 100 um high, which leaves
80 um of rows between the halos. That holds the launch and capture registers
of two 64-bit macros and their hold cells: the estimate channel is 41% full
after placement, before hold repair. The rest of the column, 1742.58 - 820.24
= 922.34 um, lies between u_est1 and u_sym0 and holds the response builder and
the intake's control. Only the backs of u_est1 and u_sym0 face it, so a net
from there to a channel runs round the east end of a macro, up to 784 um out
and back.

The east column holds 3 x 336.46 = 1009.38 um of macro. Its free height,
1742.58 - 1009.38 = 733.20 um, is split in the ratio 340 : 265 between the
response channel and the factor band. The response channel is rounded down to
whole rows and gets 412.02 um, because it holds the spreader's capture and
output registers and the east pins, while the spreader's multipliers sit at its
mouth in the middle column. It is 41% full after placement. The factor band
gets the remaining 321.18 um, is 28% full and opens west to the lanes. The
middle column is 2450.88 - 2 x 794.48 = 861.92 um wide.

Pins
----

Pins stand only where no macro backs onto the edge, so that every port reaches
logic without crossing a macro. The stream ports enter the channel of the
memories that they write, so the write data runs along the channel to the
launch registers and never round the end of the column. Signal pins are on
Metal3 on the west and east edges and on Metal2 on the north edge. No pin is on
the south edge.

=====  =======================================  ==============================================
Edge   Ports                                    Span
=====  =======================================  ==============================================
West   est_*, sym_*                             est_* in the estimate channel, sym_* in the symbol channel, inside the halos
East   chip_*, fe_*                             the response channel, inside the halos
North  reg_*, clk, rst_n, test_mode, scan_*     the middle column, inside the halos
=====  =======================================  ==============================================

The scan pins are kept in pairs (scan_in[i] beside scan_out[i]) in order from
west to east, which matches the order of the chains.

Power grid
----------

The grid has Metal1 rails along the rows, Metal5 straps over the rows and
over each macro, and TopMetal1 straps over the whole block, which are the
block's VDD and VSS pins. TopMetal2 is left to the chip. Static IR drop must stay at most 2% on each rail.

==========  ===========  ==========  ==========  ===========================================
Layer       Direction    Width (um)  Pitch (um)  Purpose
==========  ===========  ==========  ==========  ===========================================
Metal1      east-west    0.44        3.78        rails, joined to TopMetal1 by via stacks
Metal5      east-west    1.4         52.92       straps over the rows, centred on a row
Metal5      east-west    1.8         30          straps over each SRAM
TopMetal1   north-south  4.0         75.6        block supply pins, joined to Metal5
==========  ===========  ==========  ==========  ===========================================

The SRAMs' supply pins (VDD!, VDDARRAY! and VSS!) run north-south on Metal4,
and the Metal5 straps over each macro cross them. VDDARRAY! is joined to VDD.
The periphery pins of VDD! cover only the 38.8 um next to the pin edge, and the
30 um pitch puts at least one VDD strap over that band in either orientation.
The Metal5 straps over the rows are 1.4 um wide and centred between two rails,
because a strap over a rail, or a wider one, leaves the rails beside it no room
for their via stacks. The macro grid's halo is 5 um, inside the 10 um row cut,
so the first rail beside a macro keeps its vias.

Signals route on Metal2 to Metal5, with Metal1 for pin access. Over a macro
only Metal5 is free, so buses cross the columns east to west only.

Scan
----

After the floorplan every flop is replaced by its scan twin under the same
name (sg13g2_dfrbpq_1 by sg13g2_sdfrbpq_1, and so on), with its scan enable on
scan_en. After a first global placement the flops are split by x into eight
slabs of equal count, one chain each. A chain runs down the west half of its
slab and up the east half in bands of two rows, with the reg_clk flops first.
A lockup latch (sg13g2_dllrq_1, RESET_B tied high, transparent while the
launching clock is low) joins the two clock trees, and no chain ends on the
first stage of a synchronizer. The first placement has eight chains of 976 or
977 flops (7,813 in all) and two lockup latches. The chain order is written to
``build/place/chains.txt``, one element a line (chain, position, kind, clock,
name), for the floorplan check and the scan shift simulation.

Spare cells
-----------

From release 1.2 the block carries groups of spare cells, so that a later fix can be made in the metal
and via layers alone. Each group holds what a small change in control, register or datapath logic
needs, within a short wire:

================================  ======  ==============================================================
Cell                              Count   Use
================================  ======  ==============================================================
sg13g2_sdfrbpq_1                  2       a register bit, the block's own scan flop with reset
sg13g2_mux2_1                     1       a select, or a register that holds its value
sg13g2_nand2_1, sg13g2_nor2_1     2 each  decode and enables
sg13g2_a21oi_1, sg13g2_o21ai_1    1 each  a term added to existing logic
sg13g2_xor2_1                     1       a parity or a sign
sg13g2_inv_2                      2       polarity, or a flop that must reset to 1
sg13g2_buf_4                      1       a load split or a long wire
sg13g2_buf_2                      2       taps on the reset and scan enable trees
sg13g2_buf_2 (clock)              1       a new clock leaf, the leaf size of the tree
sg13g2_dlygate4sd3_1              1       a hold fix, the delay cell that hold repair uses most
sg13g2_tielo                      5       ties, at most 8 inputs each
================================  ======  ==============================================================

That is 17 logic cells with 36 inputs and 5 tie cells a group. Every input is tied low and every output
is left open, so a spare flop is held in reset with its clock and scan enable low. Spare flops take no
clock and stay out of the scan chains, which keep 968 flops each in release 1.2. Spare cells are
dont_touch, so timing repair never uses, resizes or removes them. A cell is named ``spare_gNN_ROLE_N`` (for example
``spare_g07_flop_1`` or ``spare_g30_tie_4``) and its tie nets ``spare_gNN_low_N``, where ``gNN`` is
the group.

The groups lie on a grid over the standard-cell regions, which are the placement rows. No row point
lies further than 200 um, in a straight line, from the centre of its nearest group, and one group stands
beside each block that changes most often: the register block, the sequencer, the reciprocal square
root, the spreader's output registers and the intake of each stream. Release 1.2 has 49 groups
(*Layout flow*, "Spare cells", derives them). A group takes about 316 um2, and the 49 take 0.58% of the
row area. Along the axes, as a wire runs, the worst distance is 276 um. A spare gate at the end of such a
wire and back costs about 1.1 ns at the slow corner (an estimate from the cell tables), so a path with
less than about 1.5 ns of setup slack takes one spare gate at most.

A fix that uses a spare flop gives it the clock, reset and chain segment of the domain it joins. Inside
the register-port front end that is reg_clk, the register-port reset and the reg_clk part of a chain,
ahead of its lockup latch. Everywhere else it is clk, the core reset and the clk part of a chain, behind
the latch. The flop's clock comes from a leaf behind the clock gate of the registers it joins, or from
the group's clock buffer driven from a tree node. The chains are stitched again with metal alone so
that the eight lengths still differ by at most one. The fix lifts dont_touch on the spares it uses,
connects them, sets dont_touch again, and leaves the fill as it is.

Release 1.3 fix
---------------

Release 1.3 adds STATUS.LOST and INFO.REVISION to release 1.2 in the metal and via layers alone. The
logic is two register bits in ``jtp_regs`` on clk, both cleared by the core reset::

    gain_read   = access & ~captured_write & (captured_word == WORD_GAIN)
    gain_unread <= proc_finished | (gain_unread & ~gain_read)
    lost        <= (proc_finished & gain_unread & ~gain_read) | (lost & ~(write_status & captured_wdata[24]))

``access`` is high for one cycle per register request, the cycle after the core captures it, and
``write_status`` is a write access to STATUS (word 2). ``proc_finished`` is high for the one cycle in
which a slot becomes ready and ``jtp_control`` records its results. It is the enable of the sequencer's result clock gate (``u_result_gate``), and the fix takes it
from that net. In the read multiplexer STATUS[24] takes ``lost`` and INFO[11:8] the constant 1. The read
data register is unchanged and loads the read value on a read access, and 0 on a write access and when
the acknowledge falls.

The cells come from the group beside the register block (g30), the group beside the sequencer (g31) and the
next nearest group (g33), which stands beside the register decode. The two bits are spare flops on clk with
the core reset. Both can change in any cycle, so they take their clock from a leaf of the ungated tree that
drives register-block flops alone, as the other sticky bits do. A leaf that drives clock gates arrives about
0.4 ns ahead of the flops and would widen the skew past its limit. Their reset and scan enable come through
the tap buffers of their group. Each flop is stitched into the clk part of a different chain, so two chains
hold 969 flops and six hold 968. Each goes into a link that has a hold buffer, which then serves the link
whose capture clock comes later, and a group's delay cell joins the other link where its capture clock comes
more than 0.1 ns after its launch at the fast corner. Hold is fixed with these cells alone. No cell is
added, removed, moved, resized or turned, and the filler cells are left as they are, so every cell and
filler of release 1.2 keeps its place. The block has no metal fill, so no fill shape stands in the way of
the new wires.

The fix file ``eco/eco3_fix.tcl`` finds every net by query and names each gate's function. Release 1.1's
decode nets give the read access, the word hit of words 2 and 6 and the GAIN read. One shared term, the
exclusive OR of address bits 1 and 2, serves both new decodes, since those bits are close to the fanout
limit of 8. In g33 the a21oi and o21ai serve as NAND gates with their third input left on its tie.

=================  =====================================================================================
Group              Spare cells used
=================  =====================================================================================
g30 (register)     the INFO decode (2 nand2, 2 nor2) and the mux of read data bit 8
g31 (sequencer)    the next-state terms of both bits (2 inverters, 2 nand2, 1 nor2, 1 a21oi)
g33                both flops, both taps, the STATUS decode and the clear (xor2, 2 nand2, 2 nor2, a21oi,
                   o21ai), the mux of read data bit 24 and the inverter of the next LOST
=================  =====================================================================================

Placement results
-----------------

The first placement of the full RTL gave these figures at the slow corner,
with ideal clocks, the functional constraints, 5% derate and 0.3 ns of setup
uncertainty. The wire estimates use the platform's layer resistance and
capacitance, since the fit to this block's extraction does not exist yet, so
the slack is an estimate.

===============================  ==============================================
Figure                           First placement
===============================  ==============================================
Cells placed                     66,287 (59,379 synthesized, 7,813 flops)
Worst setup slack, clk           +0.696 ns (spreader product, then lane 0)
Total negative slack             0
Global route, average use        14.1%, no overflow after repair
Tightest area                    117% beside the west end of u_sym0
===============================  ==============================================

The tightest area then lay in the die margin beside the west end of u_sym0,
where wires from the west half of the symbol channel ran north to the intake.
Since the stream pins moved into the channels (run 14), the intake's data
registers sit in the channels, and global routing of run 18 ends with no gcell
edge short of tracks and 63 tracks over the capacity that it holds back for
pin access.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.py``, which holds the
placed design and the flow's settings to these rules: utilization at the
floorplan (53 +- 1%), the outline, macro orientations, corners and channels,
halos and blockages, pin sides and layers, Metal5 straps over each macro, the
supply pin layer, nothing on TopMetal2, and eight chains that differ by at most
one flop, cover every flop and change clock trees only through a lockup latch.


Compact derivative
------------------

Release 2.0 is the compact derivative of the block, signed off as the level ``jtp_compact``. It has the
function of release 1.3 (INFO.REVISION reads 1) and is built on every layer from a new synthesis of
release 1.3's sources, on a smaller outline. The rules of this section hold for it, except for the
utilization and the time at which the spare groups are placed. The core is sized for 65% utilization at
the floorplan, counted as above, and the die area must not exceed 3,425,000 um2. The floorplan script is
the one that builds releases 1.0 to 1.3, and the settings of the level stand in
``flow/compact/settings.tcl``, which each stage of the level reads right after ``flow/settings.tcl``.

The figures below come from run 28, the layout of the derivative that is released, whose floorplan equals
that of run 26, its first placement. The column of
release 1.3 is the floorplan and placement of run 18, which releases 1.1 to 1.3 keep, with the spare
groups of release 1.2 (run 22).

That netlist has 883,076 um2 of standard cells with every flop at its scan twin's area, so the core area
is (1,278,404 + 883,076) / 0.65 = 3,325,354 um2. With w = 1.4 h, the equation
(w - 20)(h - 20) = A becomes 1.4 h^2 - 48 h + 400 - A = 0, which gives a die height of 1558.33 um. The
core height of 1538.33 um is 406.97 rows and is rounded to 407 rows (1538.46 um). The core width is then
A / 1538.46 = 2161.48 um, or 4503.09 sites, and is rounded to 4503 sites (2161.44 um). The core's lower
left corner lies at (10.08, 11.34) um as before, and the die is 2181.44 x 1558.46 um (1.400 : 1). Its
area of 3,399,687 um2 is 25,313 um2 under the limit and 18.1% below that of release 1.3.

The macro columns are as wide as before, so the middle column shrinks with the core to
2161.44 - 2 x 794.48 = 572.48 um. It holds the lanes, the reciprocal square root, the sequencer and the
register block. The east column's free height is 1538.46 - 1009.38 = 529.08 um. Its share of 340 / 605,
297.33 um or 78.66 rows, is rounded down to 78 rows and gives a response channel of 294.84 um, and the
factor band takes the other 234.24 um. The west column keeps its estimate and symbol channels of 100 um,
which leaves 1538.46 - 820.24 = 718.22 um between u_est1 and u_sym0.

=====================================  =================================  =================================
Quantity                               Release 1.3 (run 18)               Release 2.0 (run 28)
=====================================  =================================  =================================
Utilization target                     53%                                65%
Macro area (7 SRAMs)                   1,278,404 um2                      1,278,404 um2
Standard cells, scanned                879,180 um2                        883,076 um2
Core area, (macros + cells) / target   4,070,913 um2                      3,325,354 um2
Core                                   2393.28 x 1701.00 um               2161.44 x 1538.46 um
Rows and sites                         450 rows of 4986 sites             407 rows of 4503 sites
Die                                    2413.28 x 1721.00 um (1.402 : 1)   2181.44 x 1558.46 um (1.400 : 1)
Die area                               4,153,255 um2                      3,399,687 um2
Utilization at the floorplan           53.00%                             65.00%
Utilization after placement            54.28%                             66.60%
Middle column                          804.32 um                          572.48 um
West column, between the pairs         880.76 um                          718.22 um
East column, free height               691.62 um                          529.08 um
Response channel                       385.56 um (102 rows)               294.84 um (78 rows)
Factor band                            306.06 um                          234.24 um
Estimate and symbol channels           100 um each                        100 um each
=====================================  =================================  =================================

Utilization after placement counts the macros and every placed cell, tie cells and repair buffers
included, against the core area (2,209,870 um2 in run 18 and 2,214,569 um2 in run 28). Every macro keeps
its column, orientation and pin edge. The lower pair of the west column keeps its places, since it is
placed up from the core's bottom edge, and every other macro moves with the core's top or east edge.

========  ===========  ==========================  ==========================
Instance  Orientation  Lower left, release 1.3     Lower left, release 2.0
========  ===========  ==========================  ==========================
u_est0    R0           10.08, 1521.00              10.08, 1358.46
u_est1    MX           10.08, 1229.66              10.08, 1067.12
u_sym0    R0           10.08, 230.12               10.08, 230.12
u_sym1    MX           10.08, 11.34                10.08, 11.34
u_factor  R0           1618.88, 1375.88            1387.04, 1213.34
u_resp0   R0           1618.88, 733.36             1387.04, 642.64
u_resp1   MX           1618.88, 11.34              1387.04, 11.34
========  ===========  ==========================  ==========================

The pins stand on the same edges, layers and channels and in the same order as in release 1.3. A pin stage
after the floorplan deals the floorplan's own pin shapes out again in release 1.3's order, since the pin
placer orders every edge afresh for another outline, and first moves any shape that reaches into a macro's
halo inward by two tracks at a time (est_ready by 3.36 um and fe_slot_strobe by 1.68 um in run 28). The windows are
y 1268.46 to 1348.46 um for ``est_*``, y 140.12 to 220.12 um for ``sym_*``, y 357.80 to 632.64 um for the
east pins and x 804.56 to 1377.04 um on the north edge.

The spare groups have the contents and tie rule of release 1.2 ("Spare cells"), and every standard-cell
site must again lie within 200 um of the centre of a group. They are placed after detailed placement and
before the clock tree, and then locked and marked dont_touch, so that the tree, repair and routing
work round them. A group's clock buffer and delay cell are settings of the level (sg13g2_buf_2 and
sg13g2_dlygate4sd3_1), because neither a clock tree nor hold repair exists when the groups are placed. A
report after the routed ECO stage says whether they are still the tree's leaf buffer and the delay cell
that hold repair used most, and a report after the clock tree gives each group's nearest clock leaf.

The grids are laid out by the rules of release 1.2 (*Layout flow*, "Spare cells") on the regions of the
new outline:

==============================  ==================  ============  ====================
Region                          Size (um)           Grid          Corner to centre
==============================  ==================  ============  ====================
West column, symbol channel     795 x 76            3 x 1         138 um
West column, middle             795 x 696           3 x 3         176 um
West column, estimate channel   795 x 76            3 x 1         138 um
Middle column                   572 x 1,538         2 x 6         192 um
East column, response channel   795 x 272           3 x 1         190 um
East column, factor band        795 x 212           3 x 1         170 um
==============================  ==================  ============  ====================

Six of the 33 grid nodes moved beside the often-changed blocks, by 41.1 to 121.1 um. That left eight row
points beyond 195 um, up to 303 um at the north-east corner of the middle column, all in regions where a
node had moved, and a group was added at each.

=====================================================  ==================  ==================
Spare groups                                           Release 1.2         Release 2.0
=====================================================  ==================  ==================
Grid nodes, moved beside blocks, added                 45, 6, 4            33, 6, 8
Groups                                                 49                  41
Cells (logic and tie)                                  1,078 (833, 245)    902 (697, 205)
Cell area, share of the row area                       15,470 um2, 0.58%   12,944 um2, 0.67%
Worst distance from a row point to its nearest group   195.4 um            193.4 um
The same along the axes                                276.2 um            273.0 um
=====================================================  ==================  ==================

Each spare cell of run 28 landed within 28.1 um of its group's place, and the worst row point lies at the
south-west corner of the middle column (805.0, 13.2 um). The spare flops stay out of the scan chains. The
eight chains of run 28 hold 969, 969 and six times 968 flops (7,746 in all) and have three lockup
latches.

Low-power release
-----------------

Release 2.1 is the low-power release of the compact derivative, signed off as the level
``jtp_low_power``. It has the function of release 1.3 at every port and register (INFO.REVISION still
reads 1), release 2.0's die of 2181.44 x 1558.46 um and release 2.0's pins, and it draws at most 18.0 mW
at the typical corner over the whole sustained workload run, on the final netlist with extracted
parasitics. Release 2.0 draws 19.98 mW measured the same way. Every other target of release 2.0 holds,
the idle limit of 15% of full-load power included. The rules of "Compact derivative" hold for it, except
that the core is release 2.0's (2161.44 x 1538.46 um) and the utilization is whatever the level's
netlist gives on it.

Its RTL is release 1.3's with three changes in the spreader, all inside the block:

- **Accumulators.** The eight antenna accumulators no longer turn as a ring of 640 flops that loads in
  every cycle. Each antenna keeps its 40-bit I and Q sums in a slot of its own, and slot s is loaded only
  in the cycle in which the chip count is s modulo 8, from the seed (count 10) to count 74. Antenna a
  therefore sits in slot (a + 10) modulo 8. The adder reads the slot through an 8-to-1 choice, and in
  the eight cycles of the finish window (counts 66 to 73) the final sum is rounded to the chip as it is
  written. The ring rounded the same sum one cycle later, on its way from entry 7 to entry 6, and nothing
  read the unrounded value in between. Each slot has a clock gate of its own.
- **Chip bus.** The 192 flops of ``chip_data`` are clocked only in the cycle that presents a chip and in
  the cycle after, which clears the bus.
- **Symbol registers.** ``symbol_next`` and the pair ``symbol_first`` and ``symbol_second`` are clocked
  only on their loads.

The eleven new gates are ``jtp_clock_gate`` cells with the test enable on scan_en. Their enables come
from flops of the spreader (the chip count and the symbol delay line) and from ``chip_valid``, and must
settle at the slow corner ahead of the gate's clock edge, which leads the deepest branch that the gate
drives. In run 34 they met it with 2.25 ns to spare at the chip bus's gate and over 3.1 ns at the others
(``make low-power-gate-enables``). Synthesis of the patched sources also puts the symbol intake's 32 hold
bits (``u_intake.sym_hold``) behind four gates that it infers, enabled by sym_valid, with the test enable
moved to scan_en as for every inferred gate, where release 2.0's synthesis left them as flops with an
enable. Those meet the same check with 3.29 ns to spare. The SRAM wrappers are unchanged, because the
workload's activity report shows every chip enable
on exactly in the cycles of an access. The flop count stays 7,746, so the eight chains keep their
lengths of 969, 969 and six of 968.

Flow bring-up
=============

The technology set-up is written at build time by ``flow/tech_setup.tcl`` from the installed kit. It only
removes or restricts: the don't-use, clock-cell, hold-cell and tie lists, and the layer limits (signals on
Metal1 to Metal5, supply on Metal5 and TopMetal1, TopMetal2 left free). The wire models and stage margins
below were fitted to this block.

Layer RC
--------

The placement, clock-tree and global-route stages estimate wires from
``flow/layer_rc.tcl``. The flow stops if that file is missing. It is
generated, and its first line names the script and the run that made it. The
values are fitted to this block's own extraction: the routed DEF of run 9 and
the sign-off's slow-corner SPEF of it, which carries 1.12 times the nominal
capacitance.

===========  ============  ============  ===========================================
Wire         R             C             Used by
===========  ============  ============  ===========================================
Metal2       0.462 ohm/um  0.162 fF/um   global-route estimate, per routed um
Metal3       0.454 ohm/um  0.168 fF/um   global-route estimate, per routed um
Metal4       0.425 ohm/um  0.168 fF/um   global-route estimate, per routed um
Metal5       0.450 ohm/um  0.163 fF/um   global-route estimate, per routed um
Signal       1.370 ohm/um  0.173 fF/um   placement estimate, vias between layers in R
Clock        2.063 ohm/um  0.139 fF/um   placement estimate, vias between layers in R
Via1 to 4    20 ohm                      every estimate, per cut, as in the LEF
TopVia1      4 ohm                       every estimate, per cut, as in the LEF
===========  ============  ============  ===========================================

Only nets of 100 um or more are fitted, and the values are scaled so that
the median net is estimated exactly. The fast corner takes the same values
with the capacitance scaled by 0.88 / 1.12, because the sign-off extracts it
with 0.88 times the nominal capacitance.

To refit after a layout changes much, sign the routed layout off, then run
``make rc-fit RC_RUN="run N"``. It writes ``flow/layer_rc.tcl`` and a report
in ``build/rc/fit``. The stage stamps include the table, so every stage from
the floorplan on runs again when it changes.

Stage margins
-------------

Each stage repairs setup to its margin, set in ``flow/settings.tcl``. Hold is
repaired only after global routing and in the routed ECO stage. A margin is the
most by which the stage's own estimate read better than the extraction, over
the worst 200 endpoints of the estimate and the worst 200 after extraction, on
runs 14 and 16, rounded up to 10 ps. Setup is timed at the slow corner and hold
at the fast one, which binds every hold check of the block.

===============  =========  ========  =============================================================
Stage            Setup      Hold      What sets it
===============  =========  ========  =============================================================
Placement        0.22 ns    0.14 ns   lane accumulators (report only; placement repairs no timing)
Clock tree       0.13 ns    0.15 ns   lane accumulators (hold: report only, no repair)
Global routing   0.04 ns    0.06 ns   SRAM capture registers; 99% of data and scan inputs
SRAM inputs      --         0.12 ns   SRAM write data, 0.113 ns better than extracted
Routed ECO       0.00 ns    0.01 ns   the stage's extraction against the sign-off's
===============  =========  ========  =============================================================

The SRAM inputs get their larger hold margin as clock uncertainty on the
SRAM clock pins during repair, so no other endpoint pays for it. Up to run 13
the placement and clock-tree setup margins were 1.01 and 0.92 ns, set by one
net that ran round the SRAMs, and the clock tree repaired hold to 0.29 ns,
which padded nearly every scan input.

Correlation
-----------

``make correlation`` measures both targets on the layout in ``build/route``
and ``build/final`` with the sign-off's SPEFs, and ``make correlation-bad``
shows that each check fails on a bad input. Override ``RC_GLOBAL_DB``,
``RC_ROUTED_DB``, ``RC_ROUTED_DEF``, ``RC_SLOW_SPEF`` and ``RC_FAST_SPEF`` to
measure another layout.

================================================  ==========  ========================  =======
Target                                            Platform    Fitted                    Result
================================================  ==========  ========================  =======
Net capacitance within 10%, nets over 100 um      29.6%       44.0 to 45.8%             miss
Worst 200 endpoints within the setup margin       48 below    none below                met
================================================  ==========  ========================  =======

The platform column is run 9 with the platform's values and the old 0.05 ns
margin. The fitted column covers runs 9 and 10, check runs 1 to 3
(``runs/07_layer_rc_fit.rst``), runs 12 and 13 and run 19 (44.3%). The capacitance target cannot be met by any
value per layer on this block, because the extracted capacitance per um
spreads from 0.124 to 0.214 fF/um with the coupling to neighbouring nets. It
stays open.

RTL freeze
==========

The RTL is frozen at the commit "Hold x one bit below y*G in place of three"
(1905de9). The clean rebuild of run 12 passed every check of the sign-off
command on it, with coverage of 99.2% of lines and 97.8% of branches and 29 of
30 mutants caught. From then on an RTL
change needs a reason from a report, a review or a failing test, and the
change and its reason go into the run records.


Revisions
=========

========  ============================================================================================
Revision  Content
========  ============================================================================================
RTL       The RTL frozen at commit 1905de9, signed off in runs 12 and 13.
1.0       Release 1.0: the layout of run 18 (stream pins in their channels, hold repaired after global
          routing and in the routed ECO stage, margins from runs 14 and 16), built from commit 4b7f030
          and signed off in run 19 (``runs/14_release.rst``). The capacitance correlation stays open.
1.1       Release 1.1: the slot gain register GAIN at 0x018, made as a functional ECO on the routed
          layout of release 1.0, built from commit 357e969 and signed off in run 21
          (``runs/15_release_1_1.rst``). The capacitance correlation stays open.
1.2       Release 1.2: 49 groups of spare cells ("Spare cells") added by ECO on the routed layout of
          release 1.1 for later metal-only fixes, with the same function, built from commit 50566ce and
          signed off in run 23 (``runs/16_release_1_2.rst``). The capacitance correlation stays open.
1.3       Release 1.3: the overrun flag STATUS.LOST for GAIN and INFO.REVISION, which reads 1, made
          from 24 spare cells of release 1.2 in the metal and via layers alone ("Release 1.3 fix"),
          with the base layers of release 1.2 unchanged. Built from commit 634bb1d and signed off in
          run 25 (``runs/17_release_1_3.rst``). The capacitance correlation stays open.
2.0       Release 2.0, the compact derivative (level ``jtp_compact``): the function of release 1.3, with
          INFO.REVISION still at 1, built anew on every layer from a synthesis of release 1.3's sources
          on a die of 2181.44 x 1558.46 um at 65% utilization ("Compact derivative"). Its 41 spare groups
          are placed before the clock tree. Built from commit 120dbcc and signed off in run 29
          (``runs/18_release_2_0.rst``). The capacitance correlation stays open.
2.1       Release 2.1, the low-power release (level ``jtp_low_power``): release 2.0's function, die and
          pins, with the spreader's accumulators, chip bus and symbol registers behind clock gates and a
          power recovery stage after the clock tree ("Low-power release"). Built from commit cb8d7e1
          and signed off in run 35 (``runs/19_release_2_1.rst``). The capacitance correlation stays
          open.
2.2       Release 2.2 (level ``jtp_bugfix``): release 2.1's function, die, pins and abstract with five
          faults of the RTL mended: a ready slot at diff 128 is discarded, chip_slot_ready rises in the
          first cycle in which a ready slot waits, SLOT_CYCLES counts to the ready cycle, and the words
          that cross between the two clocks are held through the other domain's reset. Laid out anew with
          release 2.1's stages and settings, built from commit 1822211 and signed off in run 37
          (``runs/20_release_2_2.rst``). The capacitance correlation stays open.
========  ============================================================================================


Test vectors and model use
==========================

``model/gen_cases.py`` writes the vectors in ``tests/cases`` from the model,
with fixed seeds, so that two runs give identical files. Each case has five
files (``.par``, ``.est``, ``.sym``, ``.chip``, ``.res``) that the testbench
reads with ``$readmemh``. The fifth line of ``.res`` is the solve saturation
flag. Unless the table says otherwise, a case has a per-antenna energy of
-6 dB, QPSK at ±0x1000, A = 0x4000 and T = 0x0400. The generator checks that
each case still does what the table says (drop mask, s, ec, eg, the rails of B
and the saturation flag) and exits with an error when one does not.

.. list-table::
   :header-rows: 1
   :widths: 14 8 40 38

   * - Case
     - K
     - Settings
     - Purpose
   * - one_user
     - 1
     - paths at delays 0, 4 and 9
     - a single user, whole slot and handset check
   * - eight_users
     - 8
     -
     - full load, handset check
   * - dead_user
     - 8
     - all-zero estimates for user 5, T = 0
     - the floor of 128 drops user 5
   * - late_path
     - 1
     - one path at delay 15, A = 0x1000
     - symbol 0 reaches the handset through one chip, A is lowered to avoid
       clipping
   * - collinear
     - 6
     - user 3 has the code of user 2 and 0.999 times its channel plus noise
     - T drops user 2 or 3 (3 in the vectors)
   * - late_drop
     - 2
     - one code, correlated channels, a faint path at delay 1, T = 0x125A
     - user 1 passes row 0 and drops in row 1 at D = T, one LSB below its
       row-0 diagonal
   * - redrop
     - 2
     - user 1 has the all-ones code (CODE_1 = 0) and taps that sum to 0 on
       every antenna, T = 0x114F
     - the diagonal of user 1 runs 4433, 4436, 4435, 4434, 4432 and falls to
       T in row 5, then rises to 8888, so the drop must hold for the rest of
       the slot
   * - amp_strong
     - 4
     - -3 dB
     - chip energy does not depend on channel strength
   * - amp_weak
     - 4
     - the channels of amp_strong divided by 4
     - as amp_strong, 12 dB lower
   * - weak
     - 4
     - -72 dB, QPSK at ±0x0040
     - s = -5 and eg = 20, so the Gram scaling shifts left and the chip
       rounding shift 18 - ec is -2
   * - strong
     - 8
     - +3 dB, QPSK at ±0x2800
     - eg = -1, so back substitution rounds ``y * G`` by 2 bits, without
       saturation
   * - clip
     - 4
     - +9 dB
     - B clips at both rails (7 values at 0x7FFF, 3 at 0x8000)
   * - sat
     - 4
     - user 3 at -20 dB, 14 dB below the others, T = 0
     - y and x of user 3 clip and set STATUS.SAT
   * - cancel
     - 2
     - user 0 with paths at delays 0 and 15 (half the energy), user 1 at
       -22 dB with the code of user 0 delayed by one chip, symbols R x (peak
       component 0x7000) with QPSK in x for user 0 and 0 for user 1,
       A = 0x6000, T = 0
     - in every block row but the last, the first back substitution term of
       user 1 (``y * G``) would clip alone after its reciprocal, and the W term
       of user 0 cancels it, so nothing saturates
   * - work0 to work3
     - 8, 5, 3, 7
     - slot numbers 0 to 3
     - the sustained workload
   * - frame_early
     - 4
     - 200 estimate and 100 symbol words sent
     - early est_last and sym_last, the missing words read as zero
   * - frame_late
     - 3
     -
     - late est_last and sym_last (the testbench sends the extra words)
   * - frame_odd
     - 3
     - all 192 estimate words, 67 symbol words sent
     - early sym_last on a field-1 word, so field 2 of symbol 11, user 0 reads
       as zero

frame_early is the only case with clipped chips, and sat is the only case that
sets the saturation flag. The late_drop and redrop cases find their seed and
threshold by a search over the model, which the generator repeats on every
run. R in the cancel case is the system of the slot built from R0Ts, R0s and
R1s.

To compare memory contents of the RTL with the model, run::

    python3 model/jtp_model.py --case NAME --dump build/model/NAME

It checks its chips against the case file and writes the images ``est``,
``resp``, ``sym_intake`` (d), ``sym_gram`` (d, R0s, R0Ts, R1s), ``factor``,
``sym_forward`` (y), ``sym_back`` (x) and ``chip`` in the word layouts above,
with a ``.mask`` file beside each image that marks the specified bits, and
``trace.txt`` with s, E, G, eg, ec, the drop mask, the saturation flag, the
exact R0, R0T and R1, and D and INV of every row and user.
