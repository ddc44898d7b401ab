Integration notes
=================

vector_tracker is hardened flat on sky130hd with met1 to met5, on a die of
3,137.66 um by 2,099.84 um with ten SRAM macros inside. These notes tell you,
the team that places it in the receiver chip, what the block expects at its
edges. ``make all`` builds every view below, and ``make handoff`` copies
them to ``build/handoff/``.

Unless a line names another source, the figures come from the build of
commit a3d62fd and the whole sign-off run on it (Whole sign-off run with the
Steiner trunk), which passed every check of the sign-off command and every
project check.

Release 1.1 adds the register ``LOCK_LOST`` as an ECO on that layout. Its
ports, pin shapes and order, outline, supply grid and every 1.0 cell's
place are unchanged, so what these notes say of the edges holds for it as
written. ``make eco-handoff`` writes its views, the same set as 1.0's, to
``build/eco1/handoff/``. Its timing figures differ from 1.0's by a few
picoseconds (setup at ss aged +1.222 ns in both, hold at ff +0.090 ns
against +0.094 ns, from the whole sign-off run of both levels on commit
617caf9).

Release 1.2
-----------

Release 1.2 is a new layout of the 1.1 function in which each SRAM port on
``core_clk`` is clocked only in the cycles it is selected. It replaces 1.1
in the chip as it is: its outline, pins (layers, shapes, places and
order), macro places and strap ends are 1.0's, held by the sign-off frozen
check against 1.1 and by ``make lp-check-same-floorplan`` against 1.0. The
ports, registers, packets and cycle counts do not change, so nothing
changes at the pins. ``make lp-handoff`` writes its views, the same set as
1.0's, to ``build/lp/handoff/``.

What changes for you are figures, from the whole sign-off run of the three
levels on commit 47b1260 (runs/signoff-lp.rst) and the project's checks
on the same build:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - power at the workload, typical corner
     - 127.8 mW
     - 91.96 mW
   * - static IR drop, ``VPWR`` / ``VGND``
     - 0.51% / 0.51%
     - 0.36% / 0.35%
   * - setup slack, ss aged, func / shift
     - +1.222 / +2.762 ns
     - +0.958 ns func, +2.621 ns shift
   * - hold slack, ff / ss aged
     - +0.090 / +0.244 ns
     - +0.076 ns, +0.111 ns
   * - ``core_clk`` insertion, ss aged / tt / ff
     - 3.170 / 1.651 / 1.138 ns
     - 3.381 / 1.731 / 1.175 ns
   * - ``core_clk`` skew, ss aged / tt / ff
     - 0.504 / 0.283 / 0.218 ns
     - 0.548 / 0.292 / 0.211 ns
   * - transition on the tree, ss aged
     - 0.448 ns
     - 0.477 ns
   * - clock-pin slew, typical
     - 0.140 ns
     - 0.141 ns
   * - scan chains 0 to 13 (``core_clk``)
     - 621 to 623 flip-flops
     - 623 or 624 flip-flops (8,880 in all)

The hand-off constraints, timing models and SPEF of 1.2 are written from
its own layout, so take them with its GDS, not 1.1's. In scan
shift the SRAM clock gates are held open by ``scan_en``, so the macros'
clocks run as in 1.1.

Release 2.0
-----------

Release 2.0 is the 1.2 function at 32 correlator lanes, laid out anew with
spare cells for later metal-only changes. It replaces 1.2 in the chip as it
is: the outline, pins (layers, shapes, places and order), macro places and
strap ends are 1.0's, held by the sign-off frozen check against 1.2 and by
``make l32-check-same-floorplan`` against 1.0. Ports, registers, packets
and the filter do not change, so nothing changes at the pins. What changes
for software is the search window and the lane count:

- ``ID`` reads ``0x56540020``, lane count 32 in bits 15:0 (``0x56540018``
  at 24 lanes). Software that sizes its grid reads from the lane count
  finds the 32-lane map, 2,472 of the 2,560 grid words.
- A channel is found when its code prediction is off by up to 8 chips
  either way (6 at 24 lanes). The lane offset in ``code_err`` runs from -16
  to +15 half-chips, so ``code_err`` runs from -1,048,576 to 983,040 in
  units of 2^-16 half-chip. Scale host corrections by 2^-16 half-chip as
  before, not by the window.
- A pass is 1,056 cycles and an epoch 38,030 cycles in the workload run, 70
  cycles within the 38,100-cycle limit.

``make l32-handoff`` writes the views, the same set as 1.2's, to
``build/l32/handoff/``, and with them ``vector_tracker_spares.csv``, which
lists every spare cell by instance, cell, place and orientation. There
are 95 clusters on a 250 um grid over the standard-cell rows, each of two
``inv_2``, two ``nand2_2``, a ``nor2_2``, an ``a21oi_2``, a ``mux2_2``, an
``xor2_2``, a ``buf_2`` and a ``dfrtp_2``, with a ``conb_1`` whose low
output ties every data input and whose high output holds the flip-flop's
reset released. Outputs are open. Each spare flip-flop is clocked by
``core_clk`` through the clock tree like any register, so a change that
uses one needs no clock rework; it is on no scan chain. A change that uses a
spare gate cuts its input from the cluster's tie net and connects it in
metal. The 30 um strip of rows under the macro columns along the south
edge has no cluster, because clusters there needed clock taps of their own
where the trunk runs; its rows lie up to 421 um from a cluster, every other
row within 200 um.

What changes for you are figures, from the whole sign-off run from a clean
checkout of commit 32013ce (runs/signoff-l32.rst) and the project's checks
on the same build. The shift mode's worst path is now the raw
``core_rst_n`` to the fourth correlator group's resets, which the
constraints bound to 12 ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - power at the workload, typical corner
     - 91.96 mW
     - 95.13 mW
   * - static IR drop, ``VPWR`` / ``VGND``
     - 0.36% / 0.35%
     - 0.36% / 0.36%
   * - setup slack, ss aged, func / shift
     - +0.958 / +2.621 ns
     - +0.979 / +0.785 ns
   * - hold slack, ff / ss aged
     - +0.076 / +0.111 ns
     - +0.077 / +0.165 ns
   * - ``core_clk`` insertion, ss aged / tt / ff
     - 3.381 / 1.731 / 1.175 ns
     - 3.335 / 1.713 / 1.167 ns
   * - ``core_clk`` skew, ss aged / tt / ff
     - 0.548 / 0.292 / 0.211 ns
     - 0.521 / 0.275 / 0.200 ns
   * - transition on the tree, ss aged
     - 0.477 ns
     - 0.432 ns
   * - clock-pin slew, typical
     - 0.141 ns
     - 0.138 ns
   * - scan chains 0 to 13 (``core_clk``)
     - 623 or 624 flip-flops
     - 658 or 659 flip-flops (9,221 in all)

Take the hand-off constraints, timing models and SPEF of 2.0 with its own
GDS.

Releases 1.2 and 2.0 are signed off on the revised testbench: the whole run
from a clean checkout of commit 16a28ea (runs/signoff-rev2.rst) rebuilt
every layout byte for byte as released and gave ``SIGNOFF PASS`` at all
four levels, with coverage of 99.92% of lines and 99.79% of branches and 29
of 30 mutants (19 of 20 in control logic) at 1.2 and 2.0. The figures in
these notes are those of the released builds and stand unchanged.

Release 2.1
-----------

Release 2.1 is the 2.0 layout with ``LOCK_RATIO`` reset to 0xFF, changed in
metal (met1 to met3 and their contacts and vias) with spare cells. Its
outline, pins, cells, clock tree and the masks below metal are 2.0's, so
what these notes say of 2.0's edges holds for it.

A host that relied on ``LOCK_RATIO`` reading 0 after a core reset must now
write the ratio it wants, 0 included, before it starts the channels. A
host that writes ``LOCK_RATIO`` after every core reset sees no change. Until
the first write the default holds, under which a detection on noise alone
passes the lock test about 3.8e-5 of the time for a 1 ms sum at 32 lanes
and about 4e-10 for sums of 2 ms or longer (specification, Release 2.1).
An APB reset alone keeps the written value.

Release 2.2
-----------

Release 2.2 mends three faults of release 2.1 in the RTL and is laid out
anew in the same outline and pins (vector_tracker specification, Release
2.2). Its abstract has the pins of 2.0 and 2.1, but its cells, clock tree
and parasitics are new, so take its own hand-off views, constraints and
SPEF. After ``core_rst_n`` is released, the first APB transfer completes
normally about ten ``pclk`` cycles later, where it took a few at 2.1. A
transfer that is in progress when the core is reset completes with
``pslverr``, and a memory word that a write had already reached may hold
the new value.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - File in ``build/handoff/``
     - View
     - Conditions
   * - ``vector_tracker.gds``
     - layout, cells and SRAMs merged
     -
   * - ``vector_tracker.lef``
     - abstract
     - pins and supply pins, with every layer from li1 to met5 blocked
       over the whole outline
   * - ``vector_tracker_ss.lib``
     - timing model, slow and aged
     - ss_100C_1v60, maximum-RC parasitics, the functional-mode
       constraints with the slow corner's derates (5% on-chip variation,
       8% end-of-life on late cell delays, 10% on the SRAMs)
   * - ``vector_tracker_ff.lib``
     - timing model, fast and fresh
     - ff_n40C_1v95, minimum-RC parasitics, the functional-mode
       constraints with 5% on-chip variation and 10% on the SRAMs
   * - ``vector_tracker.v``
     - netlist of the routed layout
     -
   * - ``vector_tracker_ss.spef``, ``_tt``, ``_ff``
     - extracted parasitics
     - sign-off's own extraction, maximum, nominal and minimum RC
   * - ``constraints/``
     - ``vector_tracker_func_ss.sdc`` and the like, one for each mode
       (``func``, ``shift``) and corner (``ss``, ``tt``, ``ff``)
     - self-contained, with port delays as numbers, propagated clocks and
       the corner's derates (Hand-off constraints)

Both timing models are written from ``constraints/func.sdc`` on the
extracted layout with propagated clocks. There is no model of the shift
mode and none at the typical corner. The clock ports are left undriven
in them, so that no driving cell is counted into every arc. Each derate is
listed in Derates and limits. Both files give 1.80 V and 25 C as their
nominal conditions in the header, so tell the corners apart by the file
name.

Outline and pins
----------------

Signal pins are on met2 along the south edge and on met3 along the west and
east edges. ``core_clk`` alone is on met4. Buses whose pins lie more than
100 um apart are split into rows.

.. pin table start

Generated by ``scripts/pin_table.py`` from the abstract of the build of
commit a3d62fd (``build/pnr/vector_tracker.lef``). Positions run along the
edge, x on the south and north edges and y on the west and east edges, from
the block's lower left corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Direction
     - Layer
     - Shapes
     - From (um)
     - To (um)
   * - west
     - ``VGND``
     - ground
     - met5
     - 38
     - 37.28
     - 2,051.68
   * - west
     - ``VPWR``
     - power
     - met5
     - 38
     - 64.48
     - 2,078.88
   * - west
     - ``sample_rst_n``
     - input
     - met3
     - 1
     - 568.67
     - 568.97
   * - west
     - ``sample_valid``
     - input
     - met3
     - 1
     - 571.39
     - 571.69
   * - west
     - ``sample_q[1:0]``
     - input
     - met3
     - 2
     - 590.43
     - 593.45
   * - west
     - ``sample_i[1:0]``
     - input
     - met3
     - 2
     - 591.79
     - 594.81
   * - west
     - ``sample_clk``
     - input
     - met3
     - 1
     - 648.91
     - 649.21
   * - south
     - ``core_clk``
     - input
     - met4
     - 1
     - 14.88
     - 15.48
   * - south
     - ``core_rst_n``
     - input
     - met2
     - 1
     - 19.94
     - 20.08
   * - south
     - ``paddr[1:0]``
     - input
     - met2
     - 2
     - 35.12
     - 36.18
   * - south
     - ``VGND``
     - ground
     - met4
     - 57
     - 36.46
     - 3,077.74
   * - south
     - ``pprot[2:0]``
     - input
     - met2
     - 3
     - 36.96
     - 38.94
   * - south
     - ``scan_in[12:10,0]``
     - input
     - met2
     - 4
     - 39.72
     - 42.62
   * - south
     - ``VPWR``
     - power
     - met4
     - 57
     - 63.60
     - 3,104.88
   * - south
     - ``scan_mode``
     - input
     - met2
     - 1
     - 824.48
     - 824.62
   * - south
     - ``scan_out[15:0]``
     - output
     - met2
     - 16
     - 1,635.92
     - 1,650.78
   * - south
     - ``presetn``
     - input
     - met2
     - 1
     - 1,874.20
     - 1,874.34
   * - south
     - ``pclk``
     - input
     - met2
     - 1
     - 1,880.64
     - 1,880.78
   * - south
     - ``paddr[15:2]``
     - input
     - met2
     - 14
     - 1,883.40
     - 1,982.90
   * - south
     - ``penable``
     - input
     - met2
     - 1
     - 1,884.32
     - 1,884.46
   * - south
     - ``psel``
     - input
     - met2
     - 1
     - 1,885.24
     - 1,885.38
   * - south
     - ``pready``
     - output
     - met2
     - 1
     - 1,888.92
     - 1,889.06
   * - south
     - ``pslverr``
     - output
     - met2
     - 1
     - 1,889.84
     - 1,889.98
   * - south
     - ``prdata[31:0]``
     - output
     - met2
     - 32
     - 1,907.32
     - 1,990.26
   * - south
     - ``pwdata[31:0]``
     - input
     - met2
     - 32
     - 1,910.08
     - 1,980.14
   * - south
     - ``pwrite``
     - input
     - met2
     - 1
     - 1,925.72
     - 1,925.86
   * - south
     - ``pstrb[3:0]``
     - input
     - met2
     - 4
     - 1,935.84
     - 1,970.02
   * - south
     - ``scan_en``
     - input
     - met2
     - 1
     - 1,991.04
     - 1,991.18
   * - south
     - ``scan_in[15:13,9:1]``
     - input
     - met2
     - 12
     - 3,105.16
     - 3,117.26
   * - east
     - ``VGND``
     - ground
     - met5
     - 38
     - 37.28
     - 2,051.68
   * - east
     - ``VPWR``
     - power
     - met5
     - 38
     - 64.48
     - 2,078.88
   * - east
     - ``result_last``
     - output
     - met3
     - 1
     - 506.11
     - 506.41
   * - east
     - ``result_data[31:0]``
     - output
     - met3
     - 32
     - 507.47
     - 611.13
   * - east
     - ``result_valid``
     - output
     - met3
     - 1
     - 534.67
     - 534.97
   * - east
     - ``result_ready``
     - input
     - met3
     - 1
     - 537.39
     - 537.69
   * - north
     - ``VGND``
     - ground
     - met4
     - 57
     - 36.46
     - 3,077.74
   * - north
     - ``VPWR``
     - power
     - met4
     - 57
     - 63.60
     - 3,104.88

.. pin table end

To refresh the table after a new build, run::

    python3 scripts/pin_table.py build/pnr/vector_tracker.lef --build "the build of commit <commit>" --update doc/integration.rst

The script fails when the abstract is missing, when a line of a pin cannot
be read, or when a pin touches no edge or two.

The abstract blocks every layer over the whole outline, so no chip wiring
can cross the block, the chip's power grid included. Route every signal to
its pin from outside the edge.

Supplies and IR drop
--------------------

``VPWR`` and ``VGND`` are the only supplies. The SRAMs' ``vccd1`` and
``vssd1`` are joined to them inside the block. The core grid has met4
straps running north to south at a pitch of 54.28 um and met5 straps
running west to east at a pitch of 54.4 um, all 1.6 um wide and extended to
the die edge. The supply pins are the last 2 um of every strap:

.. list-table::
   :header-rows: 1

   * - Edges
     - Layer
     - Strap ends of each net
     - ``VGND`` and ``VPWR`` apart
   * - south and north
     - met4
     - 57 on each edge
     - 27.14 um
   * - west and east
     - met5
     - 38 on each edge
     - 27.2 um

Join the chip grid to every strap end, 190 for each net. The sign-off IR
analysis fed the grid at exactly these points with ideal supplies, and
fewer joins raise the drop inside the block above the figures below.

The block is allowed a static drop of 2% of the supply on each rail. The
sign-off run found these, both worst at ``u_grid_mem1`` near the centre
(1,589.07, 1,055.63 um), at 127.6 mW:

.. list-table::
   :header-rows: 1

   * - Rail
     - Static drop
   * - ``VPWR``
     - 0.51% (9.19 mV)
   * - ``VGND``
     - 0.51% (9.09 mV)

That power is the bench's workload run at the typical corner (1.8 V), with
85.6 mW of it in the ten SRAMs. The drop of the chip grid up to the strap
ends comes on top. If your budget for the block's supply is the same 2%,
1.49% of it is left for the chip grid at this power.

Clocks
------

``core_clk`` (79 MHz) enters on met4 at the south edge, 14.88 um to
15.48 um from the southwest corner. The pin is 0.6 um wide and 2 um deep.
It drives one ``sky130_fd_sc_hd__clkinv_16`` (``clock_trunk_port``) placed
beside it at (16.1, 19.04) um, so the port carries 0.042 pF at the slow
corner (0.038 pF of input pin and 3.9 fF of extracted wire).

From that inverter the trunk is a Steiner tree in which every path runs
north and east only. Its 67 nets run on met4 (9.97 mm) and met5
(11.86 mm), apart from the short drops to the cell pins, at twice the
minimum width and spacing (0.6 um on met4, 3.2 um on met5), with no piece
left at the default rule. Every tap lies behind at most five trunk stages,
a pair counted once. Each tap drives leaf inverters, and each leaf inverter
drives clock gates, leaf buffers or the SRAMs' clock buffers. Delay cells
in front of the taps and leaf inverters near the port, and those that the
balancing stage adds on the extracted layout, bring every sink within the
skew goal. The cells were counted in the routed layout (``final.def``):

.. list-table:: Cells of the ``core_clk`` tree, build of commit a3d62fd
   :header-rows: 1

   * - Stage
     - Instances
     - Cells
   * - port inverter
     - ``clock_trunk_port``
     - 1 ``clkinv_16``
   * - trunk stages
     - ``clock_trunk_*``
     - 39 ``clkinv_16``, 18 ``clkbuf_16``
   * - second inverter of a pair, on long nets
     - ``clock_trunk_*_twin``
     - 21 ``clkinv_16``
   * - taps
     - ``clock_tap_*``
     - 54 ``clkinv_16``, 26 ``clkbuf_16``
   * - leaf inverters
     - ``clock_leaf_*``
     - 209 ``clkinv_16``, 47 ``clkinv_8``
   * - leaf buffers and SRAM clock buffers
     - ``clock_leaf_buffer_*``, ``clock_leaf_sram_*``
     - 505 and 18
   * - delay cells in front of taps, from the clock tree step
     - ``clock_trunk_pad_*``
     - 8
   * - delay cells in front of leaf inverters, from the clock tree step
     - ``clock_leaf_pad_*``
     - 38
   * - delay cells from the balancing stage after routing
     - ``clock_balance_pad_*``
     - 93

The project's clock check on the same layout found the tree within every
limit:

.. list-table:: ``core_clk`` tree figures, build of commit a3d62fd
   :header-rows: 1

   * - Figure
     - ss_100C_1v60, aged
     - tt_025C_1v80
     - ff_n40C_1v95
     - Limit
   * - insertion delay
     - 3.166 ns
     - 1.648 ns
     - 1.136 ns
     - 3.5 ns
   * - skew
     - 0.500 ns
     - 0.280 ns
     - 0.217 ns
     - 0.6 ns
   * - transition on the tree
     - 0.448 ns
     - 0.262 ns
     - 0.196 ns
     - 0.5 ns

At the port, the block assumes this from the chip:

* A driver at least as strong as ``sky130_fd_sc_hd__buf_4``. The block was
  signed off with a ``buf_4`` on every input, the clock ports included,
  which gives ``core_clk`` about 0.20 ns rise and 0.12 ns fall at the slow
  corner into the port's 0.042 pF (the slow library's ``buf_4`` table).
  A slower edge adds to the insertion delay, which has 0.33 ns left to its
  limit at the slow corner.
* A clock route on met4 to the pin, at the trunk's double width and
  spacing, so that the rule the block keeps on its trunk runs up to the
  edge.

``pclk`` (40 MHz, met2, south edge) and ``sample_clk`` (4.092 MHz, met3,
west edge) each drive one ``sky130_fd_sc_hd__clkbuf_16`` at the pin and
were signed off with the same ``buf_4`` driver. Their trees use the default
routing rule. The constraints limit every clock path inside the block to
0.5 ns of transition. In the layouts 1.0.1 to 2.2.1 the buffer at the
``sample_clk`` pin drives two ``clkbuf_16`` repeaters, one beside it and
one 0.5 to 1.0 mm east of it, which drive the branch buffers; the layouts
released before them drive the branch buffers straight from the pin's
buffer and break that limit (``doc/releases.rst``, Sample clock
repeaters).

The three clocks are asynchronous to each other. Every crossing inside
the block is synchronised, so no timing relation between them is needed at
the chip level. ``sample_clk`` must stay within 10% of 4.092 MHz (with
``core_clk`` at 79 MHz), so that every block arrives after the previous
epoch's work is complete. Only above that range is a block toggle held
(vector_tracker specification, Epoch schedule).

Resets
------

Each domain has its own active-low reset port, asserted asynchronously
and released through a reset synchroniser inside the block, so the resets
need no timing relation to the clocks or to each other. Bring the block up
in this order:

1. Assert ``core_rst_n``, ``presetn`` and ``sample_rst_n`` while the clocks
   start.
2. Release ``sample_rst_n`` at least three ``sample_clk`` cycles (about
   0.75 us) before ``core_rst_n``. The sample-in-reset status falls at the
   third ``sample_clk`` edge after the release and reaches the core two
   cycles later, and a status that the core sees after its own release
   makes the first epoch report a time-base break (vector_tracker
   specification, Block interval and time-base break). A lead of 300 ns
   gives that break. ``presetn`` can be released at any time.
3. Wait for the core to recover from its reset before the first APB
   transfer, about ten ``pclk`` cycles after ``core_rst_n`` is released.
   Until then a transfer completes with ``pslverr`` (vector_tracker interface,
   Resets at the ports). The capture takes samples from the fifth
   ``sample_clk`` edge after ``sample_rst_n`` is released (vector_tracker
   specification, Samples and capture).
4. Write the memories and start the engine as described in the
   vector_tracker specification, Normal operation.

Each reset can also be asserted alone while the others run. The full
description is in the vector_tracker specification, Clocks and resets:

.. list-table::
   :header-rows: 1

   * - Reset asserted alone
     - Effect
   * - ``core_rst_n``
     - The core registers return to their reset values, ``result_valid``
       falls and a packet in the FIFO or being sent is dropped. APB
       transfers complete at once with ``pslverr``. A write that the reset
       interrupts completes with ``pslverr``, and a memory word that it
       wrote may already hold the new value. The capture goes on,
       and after release the core waits for the next complete block.
   * - ``presetn``
     - The APB front end returns to idle, and ``pready`` and ``pslverr``
       stay 0 while it is in reset. A request already passed to the core
       completes there without an acknowledge.
   * - ``sample_rst_n``
     - The block being filled is discarded and samples are ignored. An
       epoch in progress finishes, and the next epoch start reports a
       time-base break.

The memories are never reset.

Port budgets
------------

Each budget is the share of the clock period left to the chip, counted
from the mean arrival of the clock at the block's registers, not from the
clock port. Drive every input with at least a ``buf_4`` and load each
output with at most 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, ``func``
     - Outside the block, ``shift``
   * - ``sample_valid``, ``sample_i``, ``sample_q``
     - ``sample_clk``
     - 98 ns of 244.379 ns (40%), in
     - 20 ns of 50 ns
   * - APB inputs and outputs
     - ``pclk``
     - 11.3 ns of 25 ns (45%), each way
     - 22.5 ns of 50 ns
   * - ``result_valid``, ``result_data``, ``result_last``, ``result_ready``
     - ``core_clk``
     - 6.3 ns of 12.658 ns (50%), each way
     - 25 ns of 50 ns
   * - ``scan_in``, ``scan_out`` of chains 0 to 13, 14, 15
     - the chain's clock
     - 5.063 ns, 10 ns and 97.752 ns (40%)
     - 20 ns of 50 ns

The scan ports are timed in functional mode too, because the scan inputs
of the flip-flops keep their setup check with ``scan_en`` low. The mean
clock arrivals that the budgets start from, as the sign-off run measured
them in ``func`` (``shift`` gives the same), are:

.. list-table::
   :header-rows: 1

   * - Clock
     - ss_100C_1v60, aged
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``core_clk``
     - 2.59 ns
     - 1.41 ns
     - 0.96 ns
   * - ``pclk``
     - 1.16 ns
     - 0.61 ns
     - 0.41 ns
   * - ``sample_clk``
     - 1.63 ns
     - 0.85 ns
     - 0.56 ns

Scan
----

Every flip-flop, 8,843 of them, is on one of 16 chains from ``scan_in[i]``
to ``scan_out[i]``. In scan shift, hold ``scan_en`` and ``scan_mode`` at 1
and drive every clock port at 20 MHz. ``scan_mode`` makes the reset ports
drive the resets directly, past the synchronisers, and holds ``scan_out``
at 0 in functional mode through an AND gate on each chain. Every chain
shifts on the rising edge of its clock and none inverts the data.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops on each chain
   * - 0 to 13
     - ``core_clk``
     - 620 (chains 0, 5 and 13) or 621
   * - 14
     - ``pclk``
     - 95
   * - 15
     - ``sample_clk``
     - 57

The lengths were read from the routed netlist of the build of commit
a3d62fd with ``scripts/scan_chains.py``. ``make scan-sim`` shifts every
chain of that netlist its exact length in simulation, and passed in the
sign-off run.

Memories
--------

The ten SRAMs are the kit's OpenRAM macros, which ship with a typical
timing view only. Every timing figure through them is an estimate, and the
constraints derate them 10% at every corner. They are never reset, so the
host must write the code slots, the covariance store and the prediction
sets before enabling the engine.

Hand-off constraints
--------------------

``build/handoff/constraints/`` holds one SDC for each mode and corner,
``vector_tracker_MODE_CORNER.sdc`` with ``func`` or ``shift`` and ``ss``,
``tt`` or ``ff``. Each file stands alone: it sources nothing and reads no
variable. It holds the clocks, propagated, with their uncertainty, the
mode's case analysis, the bounds on crossings and resets, the drivers and
loads, the transition limits and the derates of its corner as
``set_timing_derate`` lines, and it states its units (ns, pF) and the
on-chip-variation analysis. To time the block, read the kit's Liberty for
the corner, the three SRAM views, the netlist, the corner's SPEF and the
SDC in a session of their own.

Every port delay is a number counted from the clock edge at the clock port.
``flow/handoff_sdc.tcl`` reads the mode's constraints on the routed layout
at the corner, where each budget refers to the register nearest the mean
clock arrival, and adds that register's arrival of the rising edge to the
budget: the late arrival to a ``-max`` delay and the early one to a
``-min`` delay, subtracted for outputs. That is how sign-off's timer reads
a reference pin. The place-and-route timer counts an output delay from the
other arrival, which moved the output slacks by up to 0.38 ns on the build
of commit a09cc24, so the hand-off gives numbers that no timer can read its
own way. On the build of commit a3d62fd the arrivals added, read back from
the hand-off SDCs of ``func`` (the input ports ``sample_i[1]``,
``pwdata[0]`` and ``result_ready``), were:

.. list-table::
   :header-rows: 1

   * - Clock
     - ss_100C_1v60, aged, early / late
     - tt_025C_1v80, early / late
     - ff_n40C_1v95, early / late
   * - ``core_clk``
     - 2.367 / 2.808 ns
     - 1.336 / 1.478 ns
     - 0.916 / 1.014 ns
   * - ``pclk``
     - 1.059 / 1.260 ns
     - 0.581 / 0.642 ns
     - 0.386 / 0.427 ns
   * - ``sample_clk``
     - 1.493 / 1.777 ns
     - 0.805 / 0.890 ns
     - 0.533 / 0.589 ns

The hand-off SPEF files are sign-off's own extraction of the layout (the
parasitics of ``signoff run --only slack``, which ``make signoff-slack``
runs), and the SDCs and the timing models are written from them. The SDC
headers name commit b294cf9, at which they were written from the layout of
commit a3d62fd; the commits between them change documents, run records and
the hand-off step only.

``make check-handoff-timing`` times the hand-off netlist, SPEF and SDC of
each mode and corner in a fresh session with the kit's views alone. It
compares the worst setup and hold slack and every port's own with the
session that wrote the SDC from the project's constraints, to 1 ps, and the
worst slacks with sign-off's, to 0.25 ns. A figure out of tolerance,
missing or unreadable fails it. On the build of commit a3d62fd it passed,
and every worst slack equals sign-off's to 0.1 ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, hand-off and sign-off
     - Hold, hand-off and sign-off
   * - ``func``
     - ss aged
     - 1.2217 ns
     - 0.2396 ns
   * - ``func``
     - tt
     - 3.9636 ns
     - 0.1724 ns
   * - ``func``
     - ff
     - 4.7284 ns
     - 0.0937 ns
   * - ``shift``
     - ss aged
     - 2.7708 ns
     - 0.2396 ns
   * - ``shift``
     - tt
     - 7.1931 ns
     - 0.1839 ns
   * - ``shift``
     - ff
     - 8.7714 ns
     - 0.0937 ns

The hand-off first carried the router's own extraction. On the same build
that SPEF had 7.9% more capacitance and 3.7% less resistance at ss (3.6% and
3.5% at ff), and the check failed: the worst setup slack of ``func`` at ss
read 0.8012 ns against sign-off's 1.2217 ns, and hold read up to 53 ps
better than sign-off's at ss and 7 ps at ff. The difference came from the
parasitics alone, since constraints written and timed on sign-off's
extraction matched sign-off exactly (``make check-handoff-sdc``), so the
hand-off now carries sign-off's extraction.

``make check-handoff-timing-selftest`` shows the check failing on two bad
SDCs made from the ss ``func`` one: without the ``-max`` delay of
``sample_i[1]`` (1 figure off, the port then has no setup path) and with the
aged late cell derate put back to 1.05 (224 figures off). It was run on the
hand-off files of the build of commit a3d62fd.

Timing models
-------------

``vector_tracker_ss.lib`` carries ss_100C_1v60 delays with the aged
derates (1.134 late and 0.95 early on cells, 1.05 and 0.95 on nets, 1.188
and 0.90 on the SRAMs) and ``vector_tracker_ff.lib`` ff_n40C_1v95 delays
with the fresh ones (1.05 and 0.95). Each is written by ``flow/views.tcl``
in a session of its own. The model writer keeps the derates in the input
checks but leaves them out of the clock-to-output arcs, so
``flow/views.tcl`` scales each output's delay tables by its derated over
its underated arrival at the port, late tables by the late ratio and early
ones by the early ratio.

``make check-models`` reads each model in a wrapper with the corner's
hand-off SDC, without its derates, and the routed block with the same SDC,
clock drivers left out of both as in the models, and compares the worst
setup and hold slack of an input check (``sample_valid``, ``psel``,
``pwdata[0]``), the result stream (``result_valid``, ``result_data[5]``)
and the APB read data (``pready``, ``prdata[31]``). It fails beyond 10 ps.
On the models of the build of commit a3d62fd, written from sign-off's
extraction, it passed, with every arc within 4.6 ps of the block's:

.. list-table:: Timing models, build of commit a3d62fd
   :header-rows: 1

   * - Port
     - ss block, setup / hold
     - ss model - block
     - ff block, setup / hold
     - ff model - block
   * - ``sample_valid``
     - 142.7559 / 0.5474 ns
     - -0.0005 / +0.0012 ns
     - 145.1559 / 0.1633 ns
     - +0.0005 / +0.0006 ns
   * - ``psel``
     - 9.7847 / 0.8305 ns
     - +0.0005 / +0.0024 ns
     - 12.3763 / 0.2371 ns
     - +0.0002 / +0.0009 ns
   * - ``pwdata[0]``
     - 11.8020 / 0.7221 ns
     - +0.0005 / +0.0011 ns
     - 12.8499 / 0.2649 ns
     - +0.0000 / +0.0006 ns
   * - ``result_valid``
     - 4.1833 / 1.3330 ns
     - -0.0019 / -0.0046 ns
     - 5.4031 / 0.4170 ns
     - +0.0005 / -0.0011 ns
   * - ``result_data[5]``
     - 4.1418 / 1.1752 ns
     - -0.0021 / -0.0012 ns
     - 5.4216 / 0.3582 ns
     - +0.0000 / -0.0018 ns
   * - ``pready``
     - 11.7269 / 1.1805 ns
     - -0.0010 / -0.0010 ns
     - 12.8097 / 0.3637 ns
     - -0.0001 / -0.0003 ns
   * - ``prdata[31]``
     - 12.0343 / 0.8418 ns
     - -0.0012 / -0.0004 ns
     - 12.9277 / 0.2430 ns
     - -0.0001 / -0.0002 ns

``make check-models-selftest`` swaps the two models, and on this build it
failed 28 of the 28 arcs as it must.

The output scaling was added after the build of commit a09cc24. Its models,
written without it, timed the outputs as an underated block does. On that
layout the check gave these model - block figures, before and after the
change:

.. list-table:: Timing models, build of commit a09cc24
   :header-rows: 1

   * - Port
     - ss, before
     - ss, after
     - ff, before
     - ff, after
   * - ``sample_valid``
     - +0.001 / +0.001 ns
     - +0.001 / +0.001 ns
     - +0.000 / +0.000 ns
     - +0.000 / +0.000 ns
   * - ``psel``
     - +0.001 / +0.002 ns
     - +0.001 / +0.002 ns
     - +0.000 / +0.001 ns
     - +0.000 / +0.001 ns
   * - ``pwdata[0]``
     - +0.001 / +0.001 ns
     - +0.001 / +0.001 ns
     - +0.000 / +0.001 ns
     - +0.000 / +0.001 ns
   * - ``result_valid``
     - +0.606 / +0.221 ns
     - -0.005 / +0.000 ns
     - +0.083 / +0.077 ns
     - +0.000 / -0.001 ns
   * - ``result_data[5]``
     - +0.623 / +0.223 ns
     - -0.005 / +0.001 ns
     - +0.084 / +0.079 ns
     - -0.001 / -0.001 ns
   * - ``pready``
     - +0.334 / +0.119 ns
     - -0.001 / -0.002 ns
     - +0.044 / +0.041 ns
     - +0.000 / +0.000 ns
   * - ``prdata[31]``
     - +0.301 / +0.103 ns
     - -0.001 / +0.000 ns
     - +0.039 / +0.035 ns
     - +0.000 / +0.000 ns

The models of a09cc24 were up to 0.62 ns optimistic on output setup at ss
and 79 ps on output hold at ff, and failed the check. Use models written
with the scaling, such as those of a3d62fd.

Open items
----------

The whole sign-off run on the build of commit a3d62fd passed every check
of the sign-off command and every project check, the release bars of the
sign-off command passed on it, and nothing is held open against it. The
same holds for releases 1.1, 1.2 and 2.0 in the whole run from a clean
checkout of commit 16a28ea. The
hand-off checks (``make check-handoff-timing``, ``check-handoff-sdc``,
``check-models`` and their self-tests) passed on its hand-off files. What
remains is a limit of the data:

.. list-table::
   :header-rows: 1

   * - Item
     - State
     - What it means for you
   * - SRAM timing views
     - typical only, standing in at every corner with a 10% derate
     - Every timing figure through the SRAMs is an estimate, in sign-off,
       in the hand-off SDCs and in both timing models. How far their arcs
       may move is given in Derates and limits, SRAM estimate room.
