vector_tracker specification
============================

vector_tracker is the vector-tracking reacquisition engine of a flight-safety
GNSS receiver. It keeps 12 GPS L1 C/A channels placed through a signal
dropout. Every millisecond it correlates one block of front-end samples
against code and carrier replicas placed around the navigation filter's
predictions, finds the correlation peak of each channel, and feeds the code
and Doppler errors to an eight-state error-state extended Kalman filter. The
filter's predictions place the correlators for the block two epochs later.

The block is closed flat on sky130hd at 79 MHz to the long-life grade, with
ten SRAM macros and 47,954 placed standard cells (see Cell count). The
ports, register map, packet formats and the outcome of every access are in
the vector_tracker interface description. This document describes what the
engine computes, in enough detail that a bit-exact model can be written from
it (the reference model under ``model/`` is one), and how it is built.

Overview
--------

The engine is made of these units. Each is one module in one file.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``sample_capture``
     - ``sample_clk``
     - Packs eight samples a word and fills the two sample buffers in turn.
   * - ``host_interface``
     - ``pclk``, ``core_clk``
     - APB4 slave, request and acknowledge handshake into the core,
       configuration and status registers, host access to the memories.
   * - ``pass_scheduler``
     - ``core_clk``
     - Epoch sequencing of the 36 passes, block interval check, prediction
       set rotation, detection and filter start.
   * - ``replica_generator``
     - ``core_clk``
     - Carrier and code NCOs for four samples a cycle, code fetch, code tap
       line, carrier wipe-off.
   * - ``correlator_array``, ``correlator_lane``
     - ``core_clk``
     - ``LANES`` lanes at half-chip spacing with 18-bit I and Q accumulators,
       dumped one lane a cycle.
   * - ``grid_accumulator``
     - ``core_clk``
     - Owner of the five grid memories: dump path, power sums, arbitration.
   * - ``detector``
     - ``core_clk``
     - Peak search, early-minus-late, Doppler interpolation, lock test,
       measurement buffer.
   * - ``kalman_filter``, ``fma32``, ``filter_registers``
     - ``core_clk``
     - The filter program on one FP32 fused multiply-add.
   * - ``result_stream``
     - ``core_clk``
     - Result packets, a 16-word FIFO and the valid/ready port.
   * - wrappers
     - all
     - ``sram_512x32``, ``sram_1024x8``, ``sram_256x32``, ``clock_gate``,
       ``sync_bit``, ``reset_sync``.

The parameter ``LANES`` sets the number of correlator lanes, and with it the
search window of ``LANES/2`` chips. Its legal range is 24 to 32, even values
only. Its default is 24, the smallest legal value and so the smallest
block: the first synthesis at 32 lanes counted 42,224 standard cells, about
316 of them for each lane. Every figure below that depends on ``LANES`` is
given as a formula and, in brackets, its value at 24.

Normal operation
----------------

You bring the engine up in this order:

1. Release the three resets.
2. Write the code slots, the channel settings, the filter settings, the
   covariance P and the measurement rows, and the prediction sets of
   area 0 and area 1 (see Prediction sets).
3. Start the sample stream. ``CTRL.CAPTURE`` is 1 from reset, so the
   capture starts filling a sample buffer with the first valid sample.
4. Set ``CTRL.RUN``. Each complete block now starts an epoch.
5. Set ``CTRL.FILTER_EN``. From the next epoch start the filter runs at the
   end of every epoch and writes the predictions.

Each epoch then runs without the host. The host reads result packets from
the result stream and may read any register or memory word at any time.

Samples and capture
-------------------

A sample is 2-bit sign and magnitude for each of I and Q. Bit 1 is the sign
(1 is negative) and bit 0 the magnitude (1 is 3, 0 is 1), so the values are
-3, -1, +1 and +3.

The capture takes a sample at each rising ``sample_clk`` edge at which
``sample_valid`` is 1 and ``CTRL.CAPTURE`` (after its synchroniser) is 1.
Eight samples form a word. Sample j of a word (j = 0 is the earliest) is
held in bits ``4j+3:4j``, with I in bits ``4j+1:4j`` and Q in bits
``4j+3:4j+2``. A block is 512 words (4,096 samples, 1.001 ms). Words are
written to addresses 0 to 511 of one sample buffer in order.

After ``sample_rst_n`` is released, the capture takes samples from the
fifth rising ``sample_clk`` edge on: two edges release the reset
synchroniser and two more refill the capture-enable synchroniser.

As word 511 of a block is issued to its buffer, the capture records the
buffer index in its block index register. A ``sample_clk`` cycle later it
inverts its block toggle and continues with the other buffer, so the index
has settled in the core before the toggle arrives. The toggle changes at
the first ``sample_clk`` edge after the block's last sample. A sample-domain reset asserted before that
edge, or within three ``core_clk`` cycles after it, can discard the block,
because the in-reset status may then reach the core before the toggle. A
reset asserted later leaves the block complete. After a sample-domain reset, or when ``CTRL.CAPTURE``
has been 0, the capture starts at word 0 of the buffer that the core does
not own. A partial block is discarded when capture is disabled or the
sample domain is reset.

Epoch schedule
--------------

An epoch is one sample block, 79,077 core cycles at the nominal clocks. It
starts when a changed block toggle reaches ``core_clk`` while ``CTRL.RUN``
is 1, and the work of the previous epoch (passes, detections and the filter
run) is complete. A toggle that arrives earlier is held until that work is
complete; its interval is measured at its arrival. Toggles are held only
with ``sample_clk`` above its range (see Clocks and resets), because the
work takes at most 38,100 cycles of passes, the last detection and 30,000
cycles of filter. While a toggle is held the core still owns the previous
buffer, so a capture restart then (``sample_rst_n``, or ``CAPTURE`` cleared
and set) starts in the held block's buffer and overwrites it while the held
epoch reads it, and the held epoch's ``EPOCH_CYCLES`` counts the hold and
can pass 38,100.

At the epoch start the core takes ownership of the block's buffer (the block
index), increments ``EPOCH_COUNT``, checks the block interval, applies a
pending filter enable, and rotates the prediction sets (see Prediction
sets). The 36 passes then run, channel by channel, bins 0, 1 and 2 of each
channel in turn: pass p (0 to 35) covers channel ``c = p / 3`` and bin
``b = p mod 3``. Every pass runs, whether its channel is enabled or not.

A pass is 1,024 correlation cycles and a dump of ``LANES`` cycles, so passes
follow each other every ``1024 + LANES`` [1,048] cycles with no gap. The
next pass's NCO load, code tap-line fill and sample prefetch overlap the
dump; those of the first pass run while the core waits for the block.

``EPOCH_CYCLES`` counts the core cycles from the toggle's arrival to the
last grid write of pass 36. It is at most 38,100. ``PASS_CYCLES`` holds the
distance between the starts of the first and second passes of the last
epoch, which is ``1024 + LANES``.

After the last pass of a channel (bin 2), the channel's non-coherent count
``nc[c]`` is incremented. When it reaches or passes the channel's setting ``N``
(``CHAN_CFG.NONCOH``, 1 to 20 blocks; 0 is taken as 1 and values over 20 as
20) the count returns to 0 and, if the channel is enabled, a detection is
started. Detections run in channel order in the shadow of the next
channel's passes. A disabled channel keeps ``nc[c]`` at 0.

After the last grid write of pass 36, and once no detection is waiting or
running, the filter starts if it is enabled. Its run ends within 30,000
cycles, well before the next block is due.

Block interval and time-base break
----------------------------------

The core counts the cycles between block toggle arrivals in ``INTERVAL``. At
each epoch start it declares a time-base break if either of these holds:

* the interval differs from 79,077 by more than 150 cycles, or
* the sample-in-reset status has been high at any time since the previous
  epoch start.

The first epoch after a core reset, and the first after ``CTRL.RUN``
changes from 0 to 1,
make no interval check, but the second condition still applies, so release
the sample-domain reset before the core reset at power-up to avoid a break
in the first epoch. A block toggle that arrives while ``CTRL.RUN`` is 0
starts no epoch, but it still updates ``INTERVAL``.

A break has these effects, all at the epoch start:

* every channel is marked unlocked (``LOCK`` cleared),
* ``CTRL.FILTER_EN`` is cleared, so the filter stops until you write new
  prediction sets and enable it again,
* ``STATUS.BREAK`` is set,
* a time-base packet is sent (see Result packets),
* a pending filter enable is dropped,
* all sums restart, as described below.

The passes of that epoch still run, on the active prediction set, and
detections still report packets.

Restart of all sums
-------------------

All sums restart at a time-base break and at the epoch start that applies a
filter enable. Every ``nc[c]`` is set to 0, every new-measurement flag is
cleared, every lock flag is cleared, and the filter takes every carried
correction as zero in that epoch. The prediction sets still rotate at that
epoch start if the filter completed its run in the previous epoch. A non-coherent sum that is accepted by the filter therefore always
began on the prediction sets that were in force at or after the restart.

From release 1.1, the restart also sets ``LOCK_LOST[c]`` of every channel
whose ``LOCK[c]`` it clears from 1. The flag stays set when the channel locks
again in the same epoch (see the interface description, Loss-of-lock flags).

Replica generation
------------------

Each pass takes its channel's prediction set from the active area: the code
phase word ``PHASE``, the code rate ``RATE``, the carrier frequency ``FREQ``
and the carrier phase ``CPHASE`` (see Prediction sets). The carrier
frequency of bin b is ``FREQ + (b - 1) * BIN_STEP``, modulo 2^32. The pass
scheduler takes a pass's slot, prediction set and ``BIN_STEP`` 64 cycles
after the start of the pass before it, so that the code tap line can be
filled during the dump. Those of an epoch's first pass are taken while the
core waits for the block, and read again every 512 cycles.

Code NCO
~~~~~~~~

The code phase is a 43-bit value in units of 2^-32 half-chips, modulo
``M = 2046 * 2^32``. The phase of sample k of the block (k = 0 to 4,095) is

``P(k) = (P0 + k * RATE) mod M``, where ``P0 = ({PHASE, 11'b0}) mod M``.

``RATE`` is unsigned, in 2^-32 half-chips per sample (nominally 2^31). The
half-chip index of sample k is ``h(k) = floor(P(k) / 2^32)``, 0 to 2,045.

Lane l (0 to ``LANES - 1``) uses chip
``ch(l, k) = ((h(k) + l - LANES/2) mod 2046) >> 1``, 0 to 1,022. Lane
``LANES/2`` is therefore the prompt lane, and the window spans ``LANES/2``
chips. The chip's bit is bit ``ch mod 8`` of byte ``ch >> 3`` of the
channel's code slot. Bit value 0 gives the replica +1 and bit value 1 gives
-1.

The replica generator reads a pass's code bytes through port 1 of the code
store, and host writes use port 0. A host write to the byte that the
generator reads in the same cycle waits one cycle, so a pass sees the old
or the new byte and the macro never writes and reads one address at once.

Carrier NCO
~~~~~~~~~~~

The carrier phase of sample k is ``T(k) = (CPHASE + k * F) mod 2^32``, with
F the bin's carrier frequency, signed, in 2^-32 cycles per sample. Its top
three bits select the wipe-off values:

.. list-table::
   :header-rows: 1

   * - ``T[31:29]``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1
     - 1
     - 2
   * - sin
     - 1
     - 2
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1

The wiped-off sample is the product with ``exp(-jT)``:

``wI(k) = sI(k) * cos + sQ(k) * sin`` and ``wQ(k) = sQ(k) * cos - sI(k) * sin``.

Both lie in -12 to +12.

Correlation
-----------

Cycle t (0 to 1,023) of a pass takes samples 4t to 4t+3 of the block: the
four samples of the lower or upper half (t even or odd) of word ``t >> 1``.
Lane l accumulates

``I(l) = sum over k of wI(k) * rep(l, k)`` and ``Q(l) = sum over k of wQ(k) * rep(l, k)``

over the 4,096 samples of the block, in 18-bit two's complement. The sum is
at most 49,152 in magnitude, so it never wraps. After cycle 1,023 the lanes
are dumped, lane 0 first, one lane a cycle.

Grid memory
-----------

The five grid memories form one space of 2,560 32-bit words. Word n lies in
``u_grid_mem(n / 512)`` at address ``n mod 512``.

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
   * - 0 to ``36*LANES - 1`` [0 to 863]
     - I/Q word of grid cell n
   * - ``36*LANES`` to ``72*LANES - 1`` [864 to 1,727]
     - power word of grid cell ``n - 36*LANES``
   * - ``72*LANES + 48*a + 4*c + w`` [1,728 to 1,871]
     - prediction set area a (0 to 2), channel c, word w (0 to 3)
   * - ``72*LANES + 144 + 2*c + k`` [1,872 to 1,895]
     - carried correction of channel c, code (k = 0) and Doppler (k = 1), FP32
   * - the rest [1,896 to 2,559]
     - unused

Grid cell ``n = (3*c + b) * LANES + l`` holds lane l of channel c, bin b.
Its I/Q word and its power word are ``36*LANES`` words apart and so always
lie in different memories, which lets a dump write both in one cycle.

The I/Q word is ``{I[17:2], Q[17:2]}``. The power word is
``p = (I*I + Q*Q) >> 4``, unsigned. The first block of a non-coherent sum
(``nc[c] = 0`` when the pass runs) writes p. Every later block writes
``min(old + p, 2^32 - 1)``. A full-scale 20 ms sum is below 2^31, so the
saturation is a guard only.

The grid memories are never reset. Read port priority in each memory is:
dump read-modify-write, pass scheduler, detector, filter, host. Write port
priority is: dump, filter, host. Host reads also wait while a dump or its
read-modify-write tail is in progress.

Detector
--------

A detection of channel c reads the ``3*LANES`` power words ``Pw[b][l]`` of
the channel and computes the following, in this order. All arithmetic is on
integers of sufficient width.

1. Peak: ``(b*, l*)`` is the first maximum of ``Pw`` in the order b = 0 to 2
   (outer), l = 0 to ``LANES - 1`` (inner). ``Pk = Pw[b*][l*]``.
2. Code: ``E = Pw[b*][l* - 1]`` (0 if l* = 0) and ``L = Pw[b*][l* + 1]``
   (0 if l* is the last lane). ``q = div(L - E, 2 * (2*Pk - E - L))``.
   ``code_err = ((l* - LANES/2) << 16) + q``, a signed 32-bit value in
   units of 2^-16 half-chips.
3. Doppler: ``Bm = Pw[b* - 1][l*]`` (0 if b* = 0) and ``Bp = Pw[b* + 1][l*]``
   (0 if b* = 2). ``q = div(Bp - Bm, 2 * (2*Pk - Bm - Bp))``.
   ``dopp_err = ((b* - 1) << 16) + q``, signed, in units of 2^-16 bins.
4. Lock: with ``S`` the sum of all ``3*LANES`` words,
   ``lock = (Pk * (3*LANES - 1) * 16 > LOCK_RATIO * (S - Pk))``.
   ``LOCK_RATIO`` is in units of 1/16.

``div(x, y)`` is 0 when y is 0 and otherwise ``(x * 2^16) / y`` truncated
toward zero. Its magnitude is at most 2^15. One sequential divider serves
both divisions.

The detector stores ``code_err``, ``dopp_err`` and the sum length N in the
channel's measurement buffer entry, and sets both ``LOCK[c]`` and the
channel's new-measurement flag to ``lock``. A failed lock test therefore also
clears a flag that the filter has not yet taken. A measurement whose
lock test failed never reaches the filter, so during a dropout the filter
coasts on its predictions. The detector then sends a detection packet.

From release 1.1, a failed lock test of a channel whose ``LOCK[c]`` was 1
also sets ``LOCK_LOST[c]``, which holds the loss of lock until you clear it
(see the interface description, Loss-of-lock flags).

Filter
------

The filter is an eight-state error-state extended Kalman filter in IEEE 754
binary32 on one fused multiply-add unit. The state order is position x, y,
z, clock bias, velocity x, y, z and clock drift. The units are yours to
choose, because every coupling between the state and the measurements goes
through the measurement rows that you write.

Arithmetic
~~~~~~~~~~

Every operation below is one of these:

* ``fma(a, b, c)``: ``a*b + c`` computed exactly and rounded once, to
  nearest even. Negated operands (``-a``) are free.
* ``i2f(x, s)``: the signed 32-bit integer x times 2^-s, rounded to nearest
  even.
* ``f2i(f, s)``: ``f * 2^s`` rounded to the nearest integer, ties to even,
  saturated to the signed 32-bit range.
* ``seed(S)``: the reciprocal seed below.

Subnormal operands are taken as zero of the same sign, and a result whose
magnitude after rounding is below 2^-126 is flushed to zero of its sign. A
NaN result is always ``0x7FC00000``. The sticky flags in ``FMA_FLAGS`` are:
NV (invalid: a NaN operand, infinity times zero, infinities of opposite
sign added, ``f2i`` of a NaN or out of range), OF (overflow to infinity), UF
(a non-zero result flushed to zero) and NX (inexact). An exact zero sum
takes the sign that IEEE 754 gives under round to nearest. ``f2i`` of a NaN
gives 0.

Flush to zero is judged after rounding to 24 bits with an unbounded
exponent; a flush sets UF and NX, and an overflow sets OF and NX. Subnormal
operands raise no flag. Any NaN operand, quiet or signalling, raises NV.
``f2i`` judges its range after rounding: out of range sets NV alone, and an
inexact result in range sets NX. ``i2f`` sets NX when inexact. ``seed``
sets no flag. ``BIN_STEP`` is read as a signed value.

``seed(S)`` for S with sign 0, exponent field e and fraction m gives the
binary32 value with sign 0, exponent field ``253 - e`` and fraction
``T[m[22:16]] << 15``, where
``T[i] = floor((2 / (1 + (i + 0.5) / 128) - 1) * 256 + 0.5)``.
It is only used on S that passed the validity test.

A dependent operation issues at most six cycles after its producer, operand
read included. Independent operations may issue every cycle.

Constants used below are ``ZERO = +0.0``, ``ONE = 1.0``, ``TWO = 2.0``,
``K770 = 0x3AAA392F`` (1/770 rounded to binary32) and ``INV[N]``, 1/N
rounded to binary32, for N = 1 to 20. ``dot(u, v, init)`` is the chain
``acc = init`` then ``acc = fma(u[j], v[j], acc)`` for j = 0 to 7.

Inputs
~~~~~~

* P, the 8 x 8 covariance, row-major in ``u_cov_mem`` words 0 to 63.
* Measurement row r (0 to 23), eight words at ``64 + 8*r``. Row ``2c`` is
  channel c's code row, in half-chips per state unit. Row ``2c + 1`` is its
  Doppler row, in carrier frequency units (2^-32 cycles per sample) per
  state unit.
* The registers ``DT``, ``R_CODE``, ``R_DOPP``, ``Q0`` to ``Q7`` (binary32)
  and ``BIN_STEP``.
* For each channel, the measurement buffer entry, the new-measurement flag,
  the count ``nc[c]`` after this epoch's passes, and a restart flag, which
  is set when the channel's sum completed in this epoch or the channel is
  disabled.
* The carried corrections ``A[c][k]`` in the grid words above, taken as zero
  in an epoch that restarted all sums.

Program
~~~~~~~

Each run executes these steps in order. ``x`` is the error state, eight
values, set to ``+0.0`` at the start of each run.

1. Set ``BINF = i2f(BIN_STEP, 0)`` and ``DT2 = fma(DT, TWO, ZERO)``.
2. For each channel c from 0 to 11 whose new-measurement flag is set, run
   the code update (k = 0) and then the Doppler update (k = 1). For update
   k, h is row ``2c + k``, R is ``R_CODE`` or ``R_DOPP``, and
   ``z = i2f(code_err, 16)`` or ``z = fma(i2f(dopp_err, 16), BINF, ZERO)``.
   The update is:

   a. ``z1 = fma(A[c][k], -INV[N], z)`` with N the measurement's sum length.
   b. ``v[i] = dot(P[i], h, ZERO)`` for i = 0 to 7.
   c. ``S = dot(h, v, R)``.
   d. ``y = z1`` then ``y = fma(-h[j], x[j], y)`` for j = 0 to 7.
   e. If S is not valid (sign 1, or exponent field 0 or above 252), the
      update is skipped and counted in ``SKIP_COUNT``. Otherwise:
   f. ``r = seed(S)``, then twice: ``t = fma(-S, r, TWO)`` and
      ``r = fma(r, t, ZERO)``.
   g. ``K[i] = fma(v[i], r, ZERO)`` for i = 0 to 7.
   h. ``x[i] = fma(K[i], y, x[i])`` for i = 0 to 7.
   i. For i from 0 to 7 and j from i to 7,
      ``P[i][j] = fma(-K[i], v[j], P[i][j])`` and ``P[j][i]`` takes the same
      value.

   Step a removes the share of the earlier corrections that the blocks of
   this measurement did not yet have. Without it, the two-epoch delay
   between a correction and the prediction set that carries it would make
   the filter apply the same error twice.
3. Clear the new-measurement flags of the channels taken in step 2,
   skipped updates included.
4. Propagate P with ``F = [[I, DT*I], [0, I]]`` (4 x 4 blocks) and Q
   diagonal. With old values A = P[0:4][0:4], B = P[0:4][4:8] and
   C = P[4:8][4:8], for i and j from 0 to 3:

   * ``Bn[i][j] = fma(DT, C[i][j], B[i][j])``, stored at ``P[i][4+j]`` and
     ``P[4+j][i]``.
   * For ``j >= i``: ``a = A[i][j]``, or ``fma(Q[i], ONE, A[i][i])`` on the
     diagonal; ``a = fma(DT, B[j][i], a)``; ``a = fma(DT, Bn[i][j], a)``,
     stored at ``P[i][j]`` and ``P[j][i]``.
   * For ``j >= i``: ``C[i][j]``, or ``fma(Q[4+i], ONE, C[i][i])`` on the
     diagonal, stored at ``P[4+i][4+j]`` and ``P[4+j][4+i]``.

5. Project the correction two blocks ahead: ``u[i] = fma(DT2, x[4+i], x[i])``
   and ``u[4+i] = x[4+i]`` for i = 0 to 3.
6. For each channel c from 0 to 11:

   * ``gc = dot(row 2c, u, ZERO)`` and ``gd = dot(row 2c+1, u, ZERO)``.
   * Read the channel's set from the next area: ``PHASE``, ``RATE``,
     ``FREQ``, ``CPHASE``. Write the output area with
     ``PHASE' = (PHASE + 2*RATE + f2i(gc, 21)) mod (2046 * 2^21)`` (the
     result in 0 to ``2046 * 2^21 - 1``),
     ``RATE' = RATE + f2i(fma(gd, K770, ZERO), 0)``,
     ``FREQ' = FREQ + f2i(gd, 0)`` (both modulo 2^32) and
     ``CPHASE' = CPHASE``.
   * With ``w = i2f(nc[c] + 1, 0)``, write the carried corrections
     ``A[c][0] = fma(w, gc, A0)`` and ``A[c][1] = fma(w, gd, A1)``, where A0
     and A1 are the old words, or ``ZERO`` if the channel's restart flag is
     set or the epoch restarted all sums.

7. Send the filter packet, and set ``UPDATE_COUNT`` (updates done, skipped
   ones excluded) and ``FILTER_CYCLES``. The packet's flag field holds the
   flags raised in this run, not the sticky register.

``2*RATE`` in step 6 is the code advance over one block (4,096 samples) in
units of 2^-21 half-chips. The carried correction after step 6 is the sum,
over the blocks of the channel's current sum including the next block, of
the projected corrections that each block's prediction set lacks.
``FILTER_CYCLES`` counts the cycles from the filter start to the last word
written in step 6. With 24 updates it is at most 30,000.

The covariance store belongs to the filter from its start to its end.
``u_cov_mem`` is never reset, so the filter runs only once you have written
P and enabled it.

Prediction sets
---------------

A prediction set holds four words for each channel:

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Format
   * - 0
     - ``PHASE``
     - code phase at the block start: bits 31:21 half-chip (0 to 2,045),
       bits 20:0 fraction
   * - 1
     - ``RATE``
     - code rate, unsigned, 2^-32 half-chips per sample
   * - 2
     - ``FREQ``
     - carrier frequency, signed, 2^-32 cycles per sample
   * - 3
     - ``CPHASE``
     - carrier phase at the block start, 2^-32 cycles

Three areas exist. At any time one is active (used by this epoch's passes),
one is next (for the following block) and one is the filter's output (for
the block after that). The active area index is in ``STATUS.ACTIVE_SET``.
After reset the active area is 0, so next is 1 and output is 2.

At an epoch start the areas rotate (active becomes the old next) only if
the filter completed its run in the previous epoch. While the filter is
disabled the active area stays the same in every epoch, so the sets hold
what you wrote until the filter replaces them. The filter's output for block
n is therefore used by block n+2.

Result packets
--------------

Three kinds of packet leave on the result stream. Word 0 of each carries its
type in bits 31:28 and the low eight bits of ``EPOCH_COUNT``, as
incremented at the start of the packet's epoch, in bits 7:0.
The formats are given in the interface description. A packet enters the
16-word FIFO whole, or, if there is not room for all of it, is dropped and
counted in ``DROP_COUNT``. The engine never waits for room. The 16 words
include the word on ``result_data``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 12.658 ns (79 MHz)
     - all units but the capture and the APB front end
   * - ``pclk``
     - 25 ns (40 MHz)
     - APB front end
   * - ``sample_clk``
     - 244.379 ns (4.092 MHz), within 10% with ``core_clk`` at 79 MHz, so
       that every block arrives after the previous epoch's work is complete
     - sample capture and the sample buffers' write ports

The three clocks are asynchronous to each other. Each domain has its own
active-low reset port, asserted asynchronously and released through a reset
synchroniser. In scan shift (``scan_mode`` 1) the raw reset ports are used
instead of the synchronisers. Memories are never reset.

.. list-table::
   :header-rows: 1

   * - Reset asserted alone
     - Effect
   * - ``core_rst_n``
     - Core registers return to their reset values. ``result_valid`` falls
       and a packet in the FIFO or being sent is dropped. APB transfers
       complete at once with ``pslverr`` and no effect, except that a
       memory word written by a write that the reset interrupts may already
       hold the new value. The capture goes on.
       After release the core takes the block toggle's value as its baseline
       on the third cycle and waits for the next complete block.
   * - ``presetn``
     - The APB front end returns to idle. A request already passed to the
       core completes there without an acknowledge. The front end holds the
       request low for at least 50 ns.
   * - ``sample_rst_n``
     - The block being filled is discarded. The core ignores the block
       toggle while the sample domain is in reset and takes its value as the
       baseline when the in-reset status falls. An epoch in progress
       finishes on its own buffer. The next epoch start reports a time-base
       break.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
   * - APB request level
     - ``pclk`` to core
     - two-stage synchroniser; address, data, strobes and direction held
       stable and copied by the core when it first sees the request
   * - acknowledge level
     - core to ``pclk``
     - two-stage synchroniser; read data and error held stable, qualified
   * - core-in-reset status
     - core to ``pclk``
     - two-stage synchroniser
   * - the front end's synchronised copy of that status
     - ``pclk`` to core
     - two-stage synchroniser
   * - block toggle, block index
     - sample to core
     - three-stage synchronisers; the index changes a ``sample_clk`` cycle
       before the toggle and holds until the cycle before the next
   * - sample-in-reset status
     - sample to core
     - two-stage synchroniser
   * - owned buffer index, capture enable
     - core to sample
     - two-stage synchronisers (quasi-static)
   * - each reset port
     - into its domain
     - reset synchroniser

The APB handshake is a four-phase request and acknowledge. It is safe
against a short reset on either side:

* A core reset raises the in-reset status and the acknowledge, and sets
  the error register. The status falls once the core has read the front
  end's copy of it high and the request low: the front end has then seen
  the reset and ended any transfer it had passed to the core. The
  acknowledge falls, and the core takes requests again, once it has then
  read that copy low and the request still low: the front end has then
  seen the status fall.
* A transfer that the front end has passed to the core when the core is
  reset completes with ``pslverr``, on that acknowledge or when the front
  end sees the status, and the core never serves it.
* The core finishes, without an acknowledge, a request that fell before it
  was served.
* A ``presetn`` assertion holds the request low for at least 50 ns, so the
  core sees it fall.
* The front end raises no request until the acknowledge has read low for
  two cycles, counted after its own release and after it last saw the core
  in reset.
* The request payload registers (address, write data, strobes, direction)
  in the front end, and the read data register in the core, have no reset.
  The core copies the payload when it first sees the request and uses the
  copy until the access ends, so a reset on either side never changes data
  that the other side is about to use.

The sample buffers are the only data path between the sample and core
domains. Ownership is by block, so the two ports never touch the same macro
at once. The core takes the block index in the cycle its toggle arrives,
and since the index changed a ``sample_clk`` cycle (244 ns) before the
toggle, with each path bounded to 12 ns, it is the index of that block. The block toggle has three synchroniser stages and the
sample-in-reset status two, so the status never arrives after the toggle.

Test structures
---------------

Every flip-flop is a scan flip-flop. There are 16 chains: 14 on
``core_clk``, balanced by length and placement, one on ``pclk`` and one on
``sample_clk``. Each chain stays in one clock domain, and no chain ends on a
synchroniser's first stage. In scan shift ``scan_en`` and ``scan_mode`` are
1 and each clock port is driven at 20 MHz. Every register bank with a load
enable is clock-gated by ``sky130_fd_sc_hd__sdlclkp`` behind
``clock_gate``, whose test enable is ``scan_en``. ``scan_out`` is tied low in
the RTL. The chains are stitched after placement.

Internal interfaces
-------------------

All signals below are in the ``core_clk`` domain unless stated, active
high, and registered at their source unless stated. ``LANES`` is written L.

Grid requesters
~~~~~~~~~~~~~~~

The grid accumulator serves four requesters (``sched``, ``det``, ``filt``,
``host``) besides its own dump path. Each has a read port, and ``filt`` and
``host`` also have a write port:

* ``X_rd_req``, ``X_rd_addr[11:0]`` in, ``X_rd_gnt`` out (combinational,
  in the cycle the request is taken). The requester holds the request until
  it is granted. ``X_rd_valid`` pulses two cycles after the grant cycle,
  with the word on ``grid_rd_data[31:0]`` (shared by all requesters).
* ``X_wr_req``, ``X_wr_addr[11:0]``, ``X_wr_data[31:0]``, ``X_wr_mask[3:0]``
  (``host`` only; others write whole words) in, ``X_wr_gnt`` out
  (combinational).

Dump path
~~~~~~~~~

* ``replica_generator`` to ``correlator_array``: ``corr_valid``,
  ``corr_first`` (first cycle of a pass: load in place of add),
  ``corr_wi[4][4:0]``, ``corr_wq[4][4:0]`` (signed, sample k of the cycle at
  index k), ``corr_code[L][4]`` (1 means -1), and ``dump_start``.
* ``correlator_array`` to ``grid_accumulator``: ``dump_valid``,
  ``dump_i[17:0]``, ``dump_q[17:0]``, lanes in order 0 to L-1.
* ``pass_scheduler`` to ``grid_accumulator``: ``dump_base[11:0]`` (first
  cell, ``(3c + b) * L``) and ``dump_overwrite``, both stable from
  ``dump_start`` to the end of the dump.
* ``grid_accumulator`` to ``pass_scheduler``: ``dump_busy`` (a dump or its
  read-modify-write tail is in progress) and ``dump_done`` (one-cycle pulse
  at the last grid write of the pass).

Pass parameters
~~~~~~~~~~~~~~~

``pass_scheduler`` to ``replica_generator``: ``pass_load`` (pulse),
``pass_phase``, ``pass_rate``, ``pass_freq`` (bin offset applied),
``pass_cphase`` (32 bits each), ``pass_slot[3:0]``, ``pass_buffer``, and
``pass_go`` (pulse: first correlation cycle). ``replica_generator`` returns
``pass_ready`` (NCOs loaded and tap line filled). The replica generator
reads ``u_code_mem0/1`` port 1 and ``u_sample_mem0/1`` port 1 directly.

Detection and filter control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``pass_scheduler`` to ``detector``: ``det_start`` (pulse),
  ``det_channel[3:0]``, ``det_nsum[4:0]``; ``det_clear_all`` (pulse: clear
  every new-measurement flag and lock flag). ``detector`` returns
  ``det_busy``.
* ``detector`` to ``kalman_filter``: ``meas_flags[11:0]``; for
  ``meas_sel[3:0]`` from the filter, combinationally ``meas_code[31:0]``,
  ``meas_dopp[31:0]``, ``meas_nsum[4:0]``; the filter's
  ``meas_clear[11:0]`` clears flags (pulse).
* ``pass_scheduler`` to ``kalman_filter``: ``filt_start`` (pulse),
  ``filt_active_set[1:0]``, ``filt_nc[12*5-1:0]`` (channel c at bits
  ``5c+4:5c``), ``filt_restart[11:0]``, ``filt_restart_all``.
  ``kalman_filter`` returns ``filt_busy`` and ``filt_done`` (pulse after its
  last write).
* ``kalman_filter`` drives ``u_cov_mem`` while ``filt_busy`` is 1, the host
  at other times.

Result packets
~~~~~~~~~~~~~~

Each source (``sched`` for the time-base packet, ``det``, ``filt``) offers a
whole packet: ``X_pkt_req``, ``X_pkt_len[2:0]`` (2 or 4), and
``X_pkt_word0`` to ``X_pkt_word3``. ``result_stream`` answers
``X_pkt_ack`` (pulse) when it has taken or dropped the packet. Priority is
sched, det, filt.

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

``host_interface`` holds the registers of the interface description and
drives them to the units as ``cfg_*`` signals (``cfg_run``,
``cfg_capture``, ``cfg_chan_en[11:0]``, ``cfg_slot[47:0]`` (4 bits a
channel), ``cfg_noncoh[59:0]`` (5 bits a channel, clamped to 1 to 20),
``cfg_bin_step``, ``cfg_lock_ratio[7:0]``, ``cfg_dt``, ``cfg_r_code``,
``cfg_r_dopp``, ``cfg_q[255:0]``). A write of 1 to ``CTRL.FILTER_EN``
pulses ``cfg_filter_arm`` and a write of 0 pulses ``cfg_filter_disarm``; the
pass scheduler keeps the state and returns ``sched_filter_en``. A disarm
takes effect at once: a run already started finishes, and no further run
starts. The status
inputs come from the unit that owns each figure.

Floorplan and clocking
----------------------

The outline is a rectangle of 1.5:1 with the core sized for 46%
utilization (standard-cell area plus macro area over core area, at the
floorplan, scan and taps excluded). The macros stand in three columns with
the logic in bands between them, so data flows from west to east:

.. list-table::
   :header-rows: 1

   * - Column or band
     - Contents
   * - west column
     - ``u_code_mem0``, ``u_sample_mem0``, ``u_sample_mem1``,
       ``u_code_mem1``, south to north, read ports toward the east
   * - band 1
     - capture at the west pins, replica generator, correlator array, pass
       scheduler
   * - middle column
     - ``u_grid_mem0`` to ``u_grid_mem2``
   * - band 2
     - grid accumulator, detector
   * - east column
     - ``u_grid_mem3``, ``u_grid_mem4``, ``u_cov_mem``
   * - band 3
     - filter and result stream at the east pins; host interface along the
       south edge

Channels between macros are at least 60 um and every macro stands at least
40 um from the core edge. The registers that capture an SRAM's read data
stand within about 100 um of its ``dout`` pins, because each pin allows
only 27.6 fF.

``core_clk`` enters at the southwest corner, so the registers lie between
0.3 and 4.9 mm of wire from the port. The trunk is a Steiner tree in which
every path runs north and east only, as long as the tap's distance from the
port, with inverters, buffers and pairs of inverters in parallel where the
planner of the clock script puts them for the least delay to the latest
tap. It runs on met4 and met5 only, at double width and spacing, from the
port to the tap buffers. Each tap drives up to four leaf inverters, and
each leaf inverter drives up to 16 clock gates, leaf buffers or SRAM clock
buffers of one kind within 150 um. The taps and leaves near the port get
delay cells in front of them, first on the placement estimate and then on
the extracted layout, so that every sink arrives within the skew goal of
the latest one.

Clock stage budget
~~~~~~~~~~~~~~~~~~

The stage model is fitted to the slow corner, aged, on the routed trees of
this design: a clkinv_16 takes 0.10 ns plus 1.27 ns per pF of its load, with
its input edge from a like stage, two clkinv_16 in parallel on one net take
half of that per pF, and a clkbuf_16 takes 0.40 ns plus 1.10 ns per pF.
Behind a heavier stage a lightly loaded clkinv_16 takes up to 0.05 ns more
than the model. Trunk wire on met4 and met5 at double width carries 0.19 to
0.30 pF per mm (0.27 in the planner, 0.26 in the estimate). A clkinv_16
input is 0.038 pF, a clkbuf_16 input 0.0075 pF.

The budget is given for the path to the latest sink, which the trunk
planner builds from the stages below their load bounds. The last column
gives that path in the routed, extracted layout of the whole sign-off run
(Whole sign-off run with the Steiner trunk, build of commit a3d62fd).

.. list-table:: Stages to the latest sink, slow corner, aged
   :header-rows: 1

   * - Stage
     - Cell
     - Load bound
     - Budget
     - Routed
   * - port and its wire
     - driving cell of the constraints
     - 0.05 pF
     - 0.16 ns
     - 0.161 ns
   * - port inverter
     - clkinv_16
     - 0.34 pF
     - 0.38 ns
     - 0.370 ns (0.271 pF)
   * - trunk stages, four on this path (up to five elsewhere)
     - pair, clkinv_16 or clkbuf_16
     - 0.40 pF a pair, 0.34 pF a clkinv_16, 0.26 pF a clkbuf_16
     - 1.25 ns together
     - 1.238 ns (clkinv_16, then three pairs)
   * - tap
     - clkbuf_16 or clkinv_16
     - 0.22 pF
     - 0.71 ns (buffer), 0.40 ns (inverter)
     - 0.710 ns (clkbuf_16, 0.217 pF)
   * - leaf inverter
     - clkinv_16
     - 16 cells of one kind in 150 um, about 0.15 pF
     - 0.25 ns
     - 0.245 ns (0.113 pF)
   * - clock gate
     - sdlclkp_4
     - 8 registers in 50 um, up to 0.043 pF
     - 0.45 ns
     - 0.441 ns (0.022 pF)
   * - sum
     -
     -
     - 3.20 ns
     - 3.166 ns

The load bounds alone do not give the budget: four single clkinv_16 trunk
stages, a port inverter and a tap at their bounds, with the leaf and the
gate, would take about 4.1 ns. The planner minimizes the delay to the
latest tap rather than each stage's load, so that path runs on pairs below
their bounds, and the clock script reports it. A buffer tap costs 0.3 ns
more than an inverter tap, and the latest path has one, so its trunk must
stay within 1.25 ns. Leaf buffers (clkbuf_8 or clkbuf_4 on
up to 12 registers, 0.038 to 0.049 pF) take 0.38 to 0.40 ns and the SRAM
clock buffers (clkbuf_2 on one 6.9 fF pin) about 0.30 ns, so their leaves
are early and get delay cells.

Polarity is counted in inverting stages: a pair counts once, the port
inverter and the leaf inverter count, and delay cells and buffers do not.
A tap behind an odd count is a buffer and one behind an even count an
inverter, so every sink sees an even number and the gates' latches see the
true clock; the clock script stops on any sink that does not. Every tree
net is held to 0.45 ns of transition at the slow corner, aged, by the load
bounds. A pair's net is held to 0.40 pF, not twice a single inverter's,
because the far end of a long net sees the wire's own resistance: pairs on
0.66 pF and 0.48 pF gave 0.61 ns and 0.51 ns there. Delay cells drive one
cell each, 0.02 to 0.045 pF, where their transition stays under 0.4 ns.
Skew is balanced to 0.5 ns on the extracted layout, against the 0.6 ns
limit.

The ``pclk`` and ``sample_clk`` trees are small: a ``clkbuf_16`` at the
port drives one ``clkbuf_16`` for each 200 um group of leaf cells. Where
the groups lie far apart, one driver cannot hold that root net's
transition to the 0.5 ns clock limit at the slow corner. After the ECO
round, every root net whose transition at the slow corner is over 0.40 ns
is split: its branch buffers are gathered into groups within 1 mm (width
plus height), each group gets a ``clkbuf_16`` repeater, and the root drives
the repeaters, so every branch keeps the same number of stages. On
``sample_clk``, whose port is on the west edge and whose groups reach up
to 1.7 mm east, that gives two repeaters at every level. The guard lies
under the limit because sign-off extracts the wires with rules of its own
and reads up to about 17% more transition on these nets. The clock tree
check holds every input along all three trees, and every sink, to the
0.5 ns limit at every corner in both modes.

A register-to-register stage has about 9.7 ns of logic at the slow corner,
aged: the 12.658 ns period less clock-to-output, setup, the 0.38 ns
uncertainty, the 0.6 ns skew and the derate on unshared clock paths. The
placed trial netlist must meet setup with a further 1.1 ns held back for the
clock tree, so the RTL is pipelined to about 8.6 ns of logic a stage.

Cell count
~~~~~~~~~~

At ``LANES`` = 24 the block has 36,631 standard cells at synthesis and
47,954 placed, besides the ten SRAMs. Both figures are from the build of
commit a3d62fd and the whole sign-off run on it (Whole sign-off run with
the Steiner trunk); the first whole run, with the H-tree, placed 47,650.
The synthesized netlist holds the whole function. Place and
route add the clock trees and the buffers of their repairs, and scan adds
only its output gates, because each flip-flop becomes a scan flip-flop in
place. Most of the added cells are buffers that timing-driven placement
puts on the worst paths. The clock gate copies come next: each drives at
most 8 registers within 50 um, so that every clock pin stays under 150 ps
of slew at the typical corner. Well taps, decoupling and fill cells are
not counted.

.. cell table start

Counted by ``scripts/cell_growth.py`` from the synthesized netlist and the
final DEF of the build of commit a3d62fd. Added cells are grouped by the
names that each flow step gives them.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - synthesized standard cells
     - 36,631
   * - removed or replaced after synthesis
     - -481
   * - clock tree buffers and inverters
     - +1,107
   * - clock gate copies
     - +1,759
   * - buffers from timing-driven placement
     - +7,531
   * - slew, load and fanout repair
     - +620
   * - port buffers
     - +144
   * - cells remapped by setup repair
     - +339
   * - hold buffers
     - +118
   * - antenna diodes and buffers
     - +138
   * - scan output gates and buffers
     - +32
   * - tie cells
     - +16
   * - placed standard cells
     - 47,954
   * - well taps, not counted
     - 49,683
   * - decoupling cells, not counted
     - 248,446
   * - fill cells, not counted
     - 32,655

.. cell table end

To refresh the table after a new build, run::

    python3 scripts/cell_growth.py build/synth/vector_tracker.v build/pnr/final.def --build "the build of commit <commit>" --update doc/specification.rst

The script fails when a file is missing or cut short, or when an added cell
fits none of its groups.

ECO 1: loss-of-lock flags
-------------------------

Release 1.1 adds ``LOCK_LOST`` (interface specification, Loss-of-lock
flags) as a functional ECO on the routed layout of release 1.0. The RTL,
bench and flow of 1.0 stay as they are, and ``make`` still rebuilds its
database. The RTL and bench change is a set of patches in ``eco/`` that
make applies to a copy of the sources under ``build/eco1/src``, which is
synthesized again as the reference of the patch. The ECO has its own
sign-off level, ``vector_tracker_eco1``, with the same locked limits.

The new logic in ``u_host.u_registers`` is a delayed copy of ``LOCK`` and
the flags (24 flip-flops), the fall and clear terms of each flag, the
decode of offset 0x28 and the flags in the read data. The patch puts a
small gate patch in front of the existing decode and read-data registers
rather than a copy of the resynthesized read multiplexer. Only the D inputs
of ``rsp_rdata[11:0]`` and ``rsp_error`` change among the existing
registers, because no existing register is written at offset 0x28 and
DECODE ends in the same state whether the offset is mapped or not.

.. list-table::
   :header-rows: 1

   * - Part of the planned patch
     - Cells
   * - delayed copy of ``LOCK`` and the flags, scan flip-flops with reset
     - 24
   * - decode of offset 0x28 and of the DECODE state
     - 6
   * - read and write strobes of ``LOCK_LOST``, byte clears
     - 4
   * - fall, keep and next-state terms, read data, 12 channels
     - 48
   * - error decode
     - 1
   * - leaf buffers of the new flip-flops
     - 2
   * - buffers of their reset and scan enable
     - 2
   * - planned patch
     - 87

The patch is laid out by ``flow/eco1_patch.tcl`` on the routed database of
1.0:

* Room. Decap and fill wholly inside a window around the response
  registers are taken out, and the window grows until its free length is
  twice the patch's width. The new cells are legalized with every other
  cell locked, and the fill step closes the gaps afterwards. Every removed
  cell is listed with its reason.
* Sources. A signal is taken where its buffer tree comes nearest the
  patch. A source whose nearest pin stands more than 150 um away gets a
  buffer in the place of one decap or fill cell beside that pin, so that
  its own driver sees only a short branch.
* Clock. Two new leaf buffers (clkbuf_8, 12 flip-flops each) hang under the
  nearby leaf inverter with the most spare drive, at the depth of their
  neighbours. The finishing step puts a delay cell in front of them only if
  their flip-flops would leave the tree's window of arrival.
* Scan. Each pair of new flip-flops is cut into the tail of one
  ``core_clk`` chain, between its last flop and its ``scan_out`` gate, where
  the tail comes nearest the patch. Twelve chains take two flops each, no
  synchroniser is entered, and the chains then hold 621 to 623 flops. A
  tail that would run more than 900 um into the patch gets a buffer beside
  its ``scan_out`` gate.
* Routing. The router moves neighbouring wires and the trunk even when
  they are marked fixed, so ``flow/eco_route.tcl`` routes the changed nets
  with every other net held as special wiring, and ``scripts/def_splice.py``
  joins their routes into the patched DEF and checks that every other net
  is unchanged. Wires of other nets that cross a new cell on li1 or met1
  are routed again with the patch.

The goals of the ECO follow from the plan. No cell of 1.0 moves, changes
size or is removed, decap and fill aside. The patch adds at most twice the
planned 87 cells, which leaves room for the source and tail buffers. It
reroutes its own 159 nets (87 new and 72 existing ones whose pins change)
and at most as many again whose wires cross the new cells, so at most 318.

In the whole sign-off run on the build of commit 617caf9 (Whole sign-off
run of release 1.0 and ECO 1) the patch added 109 cells: the planned 87
and 22 buffers, 21 beside far sources and one on a scan tail from the west
half. It took out 400 decap and fill cells, moved none of 1.0's, and
rerouted 268 nets.

Release 1.2: gated SRAM clocks
------------------------------

Release 1.2 is a new layout of the 1.1 function with less power at the
workload, on the 1.0 floorplan: the same outline, pins, macro places and
power straps, so that it replaces 1.1 in the chip as it is. Release 1.0
and 1.1 stay as they are and make still rebuilds both of their layouts
byte for byte. The level is ``vector_tracker_lp``, with the goal
``power_mw`` at most 100 at the workload and settings of 1.1.

In 1.1 the workload took 127.8 mW, 85.6 mW of it in the ten SRAMs: 50 mW
of fixed charge and 35.6 mW at their clock pins, which the macros' Liberty
charges with the same energy on every edge, selected or not. The RTL change
after freeze that this report gives reason for is one patch,
``lp/power.patch``, which make applies after the ECO 1 patches to the copy
under ``build/lp/src``:

* Each ``core_clk`` port of an SRAM wrapper gets its own ``clock_gate``,
  enabled by that port's select, so the macro's clock pin pulses only in
  cycles where the port is selected. The two ``sample_clk`` write ports
  stay free.
* Each wrapper's read-data register gets a second gate, enabled by a
  register of the read select (select and not write) of the cycle before,
  so it loads only in the cycle after a read and a write's unknown output
  never reaches it.
* Both gates take ``scan_en`` as their test enable, like every other gate,
  so every macro clock runs in scan shift as in 1.1.

Ports, registers, packets and cycle counts do not change. With a gated
clock the macro's output holds between reads, where the 1.1 model made it
unknown after an unselected edge, so a consumer that used read data late
would no longer show up as an unknown. The patch therefore asserts, beside
each consumer, that every use of read data, qualified by its valid signal,
follows its read by exactly the planned cycles:

.. list-table::
   :header-rows: 1

   * - Consumer
     - Use
     - Cycles after the read
   * - grid pipeline
     - ``valid5`` with an old power word to add
     - 3
   * - grid accumulator, detector, scheduler, filter, host registers
     - the grid read-valid of each requester, with its address
     - 2
   * - filter
     - micro-op stage 3 with a covariance operand
     - 2
   * - host registers
     - capture of a code-store or covariance read, with its address
     - 2
   * - replica generator
     - code fetch and sample halves
     - 2

Loads that are not uses are left alone: ``old5`` outside ``valid5``, the
host response register on a write or error completion.

The clock tree step takes a gate that drives an SRAM clock pin as a leaf
kind of its own, with leaf inverters of its own, because it runs about
0.08 ns ahead of a gate on a register group. The gate takes the place of
1.1's SRAM clock buffer, so no clock level is added. The rest of the
layout follows the 1.0 flow with the settings of ``flow/settings_lp.tcl``,
each with its reason there and in runs/lp-power.rst.

Release 2.0: 32 lanes
---------------------

Release 2.0 is the 1.2 function with ``LANES`` at 32, which widens the
search window from 12 to 16 chips. The RTL change is one patch,
``l32/lanes.patch``, which make applies after the 1.2 patches to the copy
under ``build/l32/src``. It sets the default of ``LANES`` to 32 in every
module that takes it, and the top passes its value to each unit. Ports,
registers and packet formats do not change, and the formulas of ``LANES``
in this document apply with L = 32. The level is
``vector_tracker_l32``, and it replaces 1.2 in the chip with the same pins
and outline.

The reference model takes the lane count, and the case generator writes a
32-lane set of the model's cases (``--lanes 32``) beside the 24-lane set,
which stays as it is. The testbench reads the lane count from ``ID`` and
takes the 32-lane cases with ``+cases=tests/cases_l32``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 24 lanes (1.2)
     - 32 lanes (2.0)
   * - search window, ``LANES/2`` chips
     - 12 chips
     - 16 chips
   * - grid words used, ``72*LANES`` cell words, 144 prediction-set words
       and 24 carried corrections, of 2,560
     - 1,896
     - 2,472
   * - pass length ``PASS_CYCLES``, ``1024 + LANES``
     - 1,048
     - 1,056
   * - ``EPOCH_CYCLES`` of the workload run's last epoch
     - 37,760
     - 38,030
   * - lane offset ``l* - LANES/2``, half-chips
     - -12 to +11
     - -16 to +15
   * - ``code_err``, units of 2^-16 half-chips
     - -786,432 to 720,896
     - -1,048,576 to 983,040
   * - ``ID``, lane field in bits 15:0
     - ``0x56540018`` (24)
     - ``0x56540020`` (32)

At 32 lanes the grid leaves 88 words unused (2,472 to 2,559) where 24
lanes leave 664. The I/Q and power words of a cell are 1,152 words apart,
so they still lie in different memories.

``EPOCH_CYCLES`` is the register's value after the workload run, the same in
the four-state simulator and in Verilator. At 32 lanes it stays 70 cycles
within the limit of 38,100, against 340 at 24 lanes. ``FILTER_CYCLES``
read 7,746 at both lane counts.

The interpolation term of ``code_err`` is at most half a half-chip either
way, but an edge lane has no outer neighbour, which the detector takes as
0, so the term there points inward. The code error therefore spans exactly
the lane offsets, from ``-LANES/2`` half-chips at lane 0 to
``LANES/2 - 1`` at the last lane. At 32 lanes that is -16 to +15
half-chips (-8 to +7.5 chips), and ``code_err`` fits in the detector's
22-bit register, which holds up to 32 half-chips either way.

The 2.0 layout keeps the 1.0 outline, pins, macro places and strap ends.
Its outline is read from the 1.2 floorplan, and the netlist's area is
measured against it: 433,464 um2 of standard cells with the spares (scan
flip-flops counted as their plain twins) and 2,589,028 um2 of macros over
the 6,478,248 um2 core, 46.65% where 1.0 was sized to 46%. The floorplan
check holds the level to 46.5% within 0.2 points. Spare clusters of ten
cells and a tie cell (``flow/settings_l32.tcl``) stand on a 250 um grid
over the rows, placed and fixed before global placement. Each cluster's
``dfrtp_2`` is a ``core_clk`` sink of the clock tree, on no scan chain,
with its data tied low and its reset held released. The rows within 35 um
of the south edge take no cluster (run record Release 2.0 layout, Attempts).

Releases 1.2 and 2.0 were signed off on the revised testbench in the whole
run from a clean checkout of commit 16a28ea (run record Whole sign-off run
on the revised testbench): ``SIGNOFF PASS`` at every level, with every
layout equal to its release, and the cycle figures above measured again
(``EPOCH_CYCLES`` 37,760 at 24 lanes and 38,030 at 32, ``FILTER_CYCLES``
7,746).

Release 2.1: lock-test default
------------------------------

Release 2.1 is release 2.0 with one reset value changed: ``LOCK_RATIO``
reads 0xFF (15.94) after a core reset, where it read 0. The APB reset alone
leaves it as it is, and a written value is kept until the next core reset,
as before. Ports, other registers, packets, cycle counts and the filter do
not change. The level is ``vector_tracker_l32_eco1``.

With ``LOCK_RATIO`` at 0 the lock test of the detector passes any peak above
zero, so between a core reset and your first write of ``LOCK_RATIO`` every
detection, noise included, is declared locked, sets the channel's
new-measurement flag and reaches the filter. A receiver must not start in a
state that takes noise as a measurement.

At 0xFF a detection on noise passes only if its peak is at least
c = 255/16 = 15.9375 times the mean of the other ``3*LANES - 1`` cells. The
figures below take the cells as independent, which is an assumption: the
lanes lie half a chip apart, and their noise is correlated, which raises
the figures. For a sum of N milliseconds a noise cell's power is a gamma
variable of shape N, and the sum of the other M = 95 cells (32 lanes) one of
shape M*N, so a given cell passes with probability

``P(N) = sum over k = 0 to N-1 of (a^k / k!) * (Gamma(M*N + k) / Gamma(M*N)) * (1 + a)^-(M*N + k)``,
with ``a = c/M``.

For N = 1 this is ``(1 + c/95)^-95``. A false lock needs one of the 96 cells
to pass, and two cells passing together is far less likely, so a detection
locks falsely with probability 96 P(N). With 12 channels, each detected once
every N milliseconds:

.. list-table::
   :header-rows: 1

   * - Sum N
     - One cell, P(N)
     - One detection, 96 P(N)
     - False locks a second, 12 channels
   * - 1 ms
     - 4.0e-7
     - 3.8e-5
     - 0.46
   * - 2 ms
     - 4.5e-12
     - 4.3e-10
     - 2.6e-6
   * - 20 ms
     - 2.0e-99
     - 1.9e-97
     - 1.1e-94

The reset value is therefore safe only for sums of 2 ms or longer, and you
must still set ``NONCOH`` and ``LOCK_RATIO`` for your signal after a reset.
A channel whose peak stands well above the ratio still locks. The figures
are printed by ``model/false_lock.py``, which also checks them with a short
Monte Carlo run of the exact test.

The change is made in metal on the routed 2.0 layout with its spare cells.
The flip-flops of ``LOCK_RATIO`` are reset-to-0 cells and metal cannot turn
them into set cells, so each bit is stored inverted. A spare inverting cell
stands between the write data bit and the flip-flop's D pin, and another
between its Q pin and its old loads (the read multiplexer and the
detector's lock step). The scan path from Q to the next flip-flop's scan
input stays outside the inversions, so the chains keep their order and
length, and only the captured value of these eight bits is inverted in
scan capture. The RTL patch ``l32_eco1/lock_ratio_rtl.patch`` writes the
register in the same form, so the flip-flops keep their names and the
routed netlist is proved equal to the resynthesized patched RTL register by
register.

An inverter serves as an inversion, and so does a NAND2 or XOR2 with its
other input high, a NOR2 with it low, or an A21OI through B1 with A1 and A2
low. ``l32_eco1/spare_map.csv`` names the spare that serves each of the 16
inversions, the ties it keeps or takes in metal from its cluster's
``conb_1``, and each new net's estimated load and transition at the slow
aged corner. The plan changes 37 nets: the 16 nets that lose or gain a load
(the eight write data bits and the eight flip-flop outputs), the 16 new
nets between the spares and their loads, and 5 tie nets of the three
clusters used. The changed nets are routed on met1 to met3 only, with every
other net held as it was, and no cell is added, removed, moved, resized or
renamed, fill and decap included. Where a changed net already had wiring on
via3 or met4 in 2.0, that wiring is kept and the new pins are joined to it
on met1 to met3, since those layers are frozen.

Goals of release 2.1, beside every limit of the specification:

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
   * - cells added, removed, moved and resized
     - 0
   * - nets rerouted
     - 74, twice the 37 planned nets
   * - power at the workload run
     - 100 mW
   * - masks below mcon against release 2.0
     - unchanged

Release 2.2: handshake, block index and code-store mends
--------------------------------------------------------

Release 2.2 is release 2.1 with three faults mended in the RTL and laid out
anew at 32 lanes in the same outline and pins. The level is
``vector_tracker_l32_fix``. Releases 1.0 to 2.1 keep the faults:

* A core reset of a few nanoseconds while a transfer waited could leave the
  in-reset status low before the front end had seen it rise. The front end
  then aborted a request that the core served after the reset, and the
  core's acknowledge completed the next transfer. From 2.2 the core
  recovers in the two steps given under Crossings.
* The block toggle and the block index changed at one ``sample_clk`` edge
  and crossed apart, so the core could take the previous block's index
  with a toggle and correlate the buffer being overwritten. From 2.2 the
  index changes a ``sample_clk`` cycle before the toggle (Samples and
  capture).
* A host write to a code byte could meet the replica generator's read of
  it in the same cycle, for which the macro gives undefined data. From 2.2
  the write waits a cycle (Code NCO).

Ports, registers, packets, the cycle figures and the filter do not change,
except that the first transfer after a core reset completes normally a few
``pclk`` cycles later than before. The layout takes the 2.0 settings with
two changes to the clock trunk: a trunk cell whose pin legalization leaves
within 0.9 um of a met4 strap's edge moves clear by whole sites, and each
delay cell on the trunk gets an antenna diode beside it (run record Release
2.2 layout). The goal of the level is the power at the workload run, at
most 100 mW, beside every limit of the specification.
