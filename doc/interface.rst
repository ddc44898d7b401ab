vector_tracker interface
========================

This is what you see at the ports and registers of vector_tracker. What the
engine computes is in the vector_tracker specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - south, west corner
     - core clock, 79 MHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - south, west end
     - core reset, active low
   * - ``sample_clk``
     - in
     - 1
     -
     - west
     - sample clock, 4.092 MHz within 10% (with ``core_clk`` at 79 MHz)
   * - ``sample_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - sample-domain reset, active low
   * - ``sample_valid``
     - in
     - 1
     - ``sample_clk``
     - west
     - a sample is present
   * - ``sample_i``, ``sample_q``
     - in
     - 2 each
     - ``sample_clk``
     - west
     - sign (bit 1) and magnitude (bit 0)
   * - ``pclk``
     - in
     - 1
     -
     - south
     - APB clock, 40 MHz
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - south
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - south
     - APB4
   * - ``paddr``
     - in
     - 16
     - ``pclk``
     - south
     - byte address; bits 1:0 are ignored
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - south
     - write data
   * - ``pstrb``
     - in
     - 4
     - ``pclk``
     - south
     - byte strobes
   * - ``pprot``
     - in
     - 3
     - ``pclk``
     - south
     - ignored
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - south
     - read data
   * - ``pready``, ``pslverr``
     - out
     - 1 each
     - ``pclk``
     - south
     - APB4
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - static in each mode
     - south
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in``
     - in
     - 16
     - chain's clock
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - chain's clock
     - south
     - chain outputs
   * - ``result_valid``, ``result_last``
     - out
     - 1 each
     - ``core_clk``
     - east
     - stream handshake and packet end
   * - ``result_data``
     - out
     - 32
     - ``core_clk``
     - east
     - packet word
   * - ``result_ready``
     - in
     - 1
     - ``core_clk``
     - east
     - the receiver takes a word

A word moves on the result stream at each rising ``core_clk`` edge at which
``result_valid`` and ``result_ready`` are both 1. Once raised,
``result_valid`` stays 1 until its word is taken, except at a core reset. ``result_data`` and
``result_last`` are stable while ``result_valid`` is 1 and ``result_ready``
is 0. ``result_valid`` is driven from a register, and ``result_ready`` goes
only to registers.

APB transfers
-------------

Every transfer has wait states: ``pready`` stays low in the access phase
until the core has done the access, which takes about eight ``pclk`` cycles.
A transfer completes with ``pslverr`` 1 and no effect in these cases:

* the core is in reset, or has not yet recovered from it (see Resets at
  the ports),
* the address is not mapped,
* an access to the covariance window while ``STATUS.FILTER_BUSY`` is 1,
* a write to a code slot that an enabled channel points at.

A write that a core reset interrupts completes with ``pslverr``; a memory
word that it wrote may already hold the new value.

A write to a read-only register completes without error and has no effect.
``pstrb`` selects the bytes written to a register or a grid or covariance
word. A code-store write stores ``pwdata[7:0]`` if ``pstrb[0]`` is 1.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - ``paddr``
     - Contents
   * - 0x0000 to 0x00FF
     - registers
   * - 0x2000 to 0x3FFF
     - code store: byte k (0 to 127) of slot s (0 to 15) at
       ``0x2000 + 4 * (128*s + k)``, one byte a word in bits 7:0, bits
       31:8 read 0
   * - 0x4000 to 0x67FF
     - grid word n (0 to 2,559) at ``0x4000 + 4*n``
   * - 0x8000 to 0x83FF
     - covariance store word m (0 to 255) at ``0x8000 + 4*m``

Slots 0 to 7 lie in ``u_code_mem0`` and slots 8 to 15 in ``u_code_mem1``,
at address ``128 * (s mod 8) + k``. Chip i of a slot is bit ``i mod 8`` of
byte ``i >> 3``; bit 7 of byte 127 is unused. The grid and covariance word
layouts are in the vector_tracker specification (Grid memory, Filter).

Registers
---------

All registers are 32 bits. Unlisted bits read 0. Reset values are 0 unless
given. The core reset sets every register to its reset value, and the APB
reset alone changes none of them.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - ``0x56540000 + LANES``
   * - 0x04
     - ``CTRL``
     - RW
     - 0 ``RUN``, 1 ``CAPTURE`` (reset value 1), 2 ``FILTER_EN`` (reads 1
       while the filter is enabled or an enable is pending). ``RUN``
       cleared during an epoch lets the epoch finish (passes, detections
       and filter), drops a held toggle and starts no further epoch. Keep
       ``CAPTURE`` at 0 for at least two ``sample_clk`` cycles (0.5 us) to
       restart the capture. ``FILTER_EN`` written 1 while it reads 1
       changes nothing (no restart).
   * - 0x08
     - ``STATUS``
     - RO, bit 1 W1C
     - 0 ``FILTER_BUSY``, 1 ``BREAK``, 3:2 ``ACTIVE_SET``, 4 ``EPOCH_BUSY``,
       5 ``DETECT_BUSY``
   * - 0x0C
     - ``CHAN_EN``
     - RW
     - 11:0 channel enables
   * - 0x10 + 4c
     - ``CHAN_CFG[c]``
     - RW
     - 3:0 ``SLOT``, 12:8 ``NONCOH`` (reset value 1; reads back as
       written, and the engine takes 0 as 1 and values over 20 as 20)
   * - 0x40
     - ``BIN_STEP``
     - RW
     - Doppler bin spacing, 2^-32 cycles per sample
   * - 0x44
     - ``LOCK_RATIO``
     - RW
     - 7:0, units of 1/16 (reset value 0xFF from release 2.1, 0 before)
   * - 0x48
     - ``LOCK``
     - RO
     - 11:0 lock flag of each channel's last detection
   * - 0x4C
     - ``NEW_MEAS``
     - RO
     - 11:0 new-measurement flags
   * - 0x50
     - ``DROP_COUNT``
     - RO
     - 15:0 packets dropped, saturating
   * - 0x54
     - ``SKIP_COUNT``
     - RO
     - 15:0 filter updates skipped, saturating
   * - 0x58
     - ``FMA_FLAGS``
     - RW1C
     - 0 NV, 1 OF, 2 UF, 3 NX
   * - 0x5C
     - ``EPOCH_COUNT``
     - RO
     - 15:0 epochs started since reset
   * - 0x60
     - ``INTERVAL``
     - RO
     - last block interval in core cycles, saturating. The first value
       after a core reset counts from the reset's release.
   * - 0x64
     - ``PASS_CYCLES``
     - RO
     - pass length measured in the last epoch
   * - 0x68
     - ``EPOCH_CYCLES``
     - RO
     - toggle arrival to the last grid write of pass 36, last epoch
   * - 0x6C
     - ``FILTER_CYCLES``
     - RO
     - filter start to its last prediction word, last run
   * - 0x70
     - ``DT``
     - RW
     - binary32
   * - 0x74
     - ``R_CODE``
     - RW
     - binary32
   * - 0x78
     - ``R_DOPP``
     - RW
     - binary32
   * - 0x7C
     - ``UPDATE_COUNT``
     - RO
     - 4:0 updates done in the last filter run
   * - 0x80 + 4i
     - ``Q[i]``
     - RW
     - binary32, i = 0 to 7
   * - 0xA0
     - ``LOCK_LOST``
     - RW1C
     - 11:0 loss-of-lock flag of each channel (from release 1.1)

Register offsets from 0xA4 to 0xFC are not mapped. In release 1.0 offset
0xA0 is not mapped either, and a transfer to it completes with ``pslverr``.

Loss-of-lock flags
------------------

``LOCK`` holds only the result of each channel's last detection. A host
that polls less often than a channel is detected cannot see a loss of lock
that was regained in between, so release 1.1 adds ``LOCK_LOST``, which
keeps each loss until the host clears it.

Bit c of ``LOCK_LOST`` is set in the core cycle after ``LOCK[c]`` falls from
1 to 0, whatever clears it: a failed lock test of channel c, or a restart of
all sums (see the vector_tracker specification, Restart of all sums). A
write clears bit c when ``pwdata[c]`` is 1 and the byte strobe of that bit
(``pstrb[0]`` for bits 7:0, ``pstrb[1]`` for bits 11:8) is 1. A write of
0x00000F00 with ``pstrb`` 0001 therefore clears nothing. Where a fall and a
clear of one bit land in the same core cycle, the bit ends set. Bits 31:12
read 0 and ignore writes. A core reset clears every bit, and the APB reset
leaves them as they are.

Result packets
--------------

.. list-table::
   :header-rows: 1

   * - Packet
     - Words
     - Word 0
     - Further words
   * - detection
     - 4
     - 31:28 = 1, 27:24 channel, 23 lock, 22:21 peak bin, 20:16 N,
       15:8 peak lane, 7:0 epoch
     - 1 ``code_err``, 2 ``dopp_err``, 3 peak power
   * - time-base break
     - 2
     - 31:28 = 2, 9 a sample reset was seen, 8 interval out of range,
       7:0 epoch
     - 1 the interval
   * - filter
     - 2
     - 31:28 = 3, 27:23 updates done, 22:18 updates skipped, 17:14 FMA flags
       raised in the run (NX, UF, OF, NV from bit 17 down), 7:0 epoch
     - 1 ``FILTER_CYCLES``

``result_last`` is 1 on the last word of each packet. Unlisted bits of
packet words are 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - dump and host read of one grid word
     - the host read waits until the dump and its read-modify-write tail
       have ended, and returns the word as written
   * - dump, filter and host writes to one grid memory
     - the dump goes first, then the filter, then the host
   * - filter and host writes to one grid word (prediction sets, carried
       corrections) in one epoch
     - the order is free; write sets only while the filter is disabled
   * - read ports of one grid memory
     - dump, pass scheduler, detector, filter, host, in that order
   * - detector reads and a dump
     - the detector waits while a dump is in progress
   * - host access to the covariance store during a filter run
     - completes with ``pslverr`` and no effect
   * - host write to a code slot that an enabled channel points at
     - completes with ``pslverr`` and no effect; reads are always served
   * - host write to a code byte that a pass reads (a slot that no enabled
       channel points at, or one a channel has just left)
     - a pass that reads a code byte while you write it sees the old or the
       new byte
   * - host write of ``CTRL.FILTER_EN`` during an epoch
     - an enable takes effect at the next epoch start, which restarts all
       sums; a disable acts at once (a run already started finishes, and
       no further run starts)
   * - host write of ``CHAN_CFG``, ``CHAN_EN`` or ``BIN_STEP`` during an
       epoch
     - a pass takes its slot, prediction set and ``BIN_STEP`` 64 cycles
       after the start of the pass before it, and the first pass of an
       epoch takes them while the core waits for the block, reading them
       again every 512 cycles. So a ``SLOT`` written 120 to 925 cycles into
       channel c's bin 0 pass reaches bin 2, not bin 1. ``NONCOH`` and
       ``CHAN_EN`` are taken at the last grid write of each channel's last
       pass, which is also when a disable clears ``nc[c]``. A slot that a
       channel leaves is still read until the end of the last pass that
       took it.
   * - host write of ``DT``, ``R_CODE``, ``R_DOPP``, ``Q`` or ``BIN_STEP``
       while ``STATUS.FILTER_BUSY`` is 1
     - the filter reads each when a step uses it, so the write may reach
       part of the run; write them only while ``FILTER_BUSY`` is 0
   * - fall of ``LOCK[c]`` and a host clear of ``LOCK_LOST[c]`` in one core
       cycle (release 1.1)
     - the bit ends set
   * - packet offered while the FIFO lacks room
     - dropped whole and counted
   * - two packets offered in one cycle
     - time-base break first, then detection, then filter
   * - block toggle while the previous epoch's work is running (only
       with ``sample_clk`` above its range)
     - held, and the epoch starts when the work is complete

Resets at the ports
-------------------

No port accepts a transfer while the logic behind it is in reset:

* While the core is in reset, ``result_valid`` is 0 and APB transfers
  complete with ``pslverr``.
* While the APB front end is in reset, ``pready`` and ``pslverr`` are 0, so
  no transfer completes.
* While the sample domain is in reset, samples are ignored.

The first APB transfer after ``core_rst_n`` is released completes normally
once the core has recovered from the reset, which takes about ten ``pclk``
cycles; until then it completes with ``pslverr``. A transfer that is in
progress when the core is reset completes with ``pslverr``. A transfer in the first ``pclk``
cycle after ``presetn`` is released is served.

From release 2.1, ``LOCK_RATIO`` reads 0xFF (15.94) after a core reset, so
that no detection passes its lock test on noise alone before you set the
ratio for your signal. A value that you write is kept through an APB reset
alone and replaced by 0xFF at the next core reset.
