Hold buffers of the 1.2 layout
==============================

Release 1.2's layout (``build/lp/pnr``) has 737 hold buffers, and release
1.0's (``build/pnr``) has 118. Hold repair runs three times in the flow,
each time at ss and ff with scan_en and scan_mode free of case analysis:
after the clock trees on placement estimates (``flow/cts.tcl``, 0.1 ns
margin), on the global routes (``flow/route.tcl``, 0.1 ns) and in the
timing ECO on the extracted layout (``flow/eco.tcl``, 0.05 ns, three rounds
at 1.2). Its buffers are named ``hold`` and a number. The balancing stage
(``flow/balance.tcl``) runs between routing and the ECO. It puts delay
cells (``clock_balance_pad_*``) in front of leaf inverters whose sinks
arrive early, and repairs no hold itself.

What was run
------------

OpenROAD (``openroad``, 26Q2) read each layout's ``final.def`` with the
kit's ff_n40C_1v95 library, the SRAM views, ``final_ff.spef`` and the
functional constraints with the fast role, with propagated clocks and the
scan ports freed as in the repairs. ``scripts/hold_buffer_trace.tcl``
follows each hold buffer through any chain of hold buffers to the pins it
drives, takes the worst hold path through it, and writes its stage (from
``cts.def`` and ``route.def``), kind, start, end, slack, the launch and
capture clock arrivals and the balance pad delay on each clock branch past
the point where the two paths part::

    THREADS=3 BUILD_DIR=build/lp openroad -exit scripts/hold_buffer_trace.tcl

A one-off survey, not kept, took the worst ff hold path of every endpoint
with less than 0.6 ns of slack, traced every clock pin to the port, and
split the capture clock's lead over the launch clock by the class of clock
cell on the parted branches. It ran on the final layouts and on the balance
stage (``balance.def``), the last state before the ECO. All figures are at
the fast corner. OpenROAD reads a final hold WNS of 0.101 ns at 1.0 and
0.068 ns at 1.2, where the flow read 0.095 and 0.086 ns.

Where the buffers are
---------------------

The stage logs and the DEFs agree on the counts. A buffer's kind is that of
the worst hold path through it, and its unit is that of the path's end.

.. list-table:: Hold buffers by stage
   :header-rows: 1

   * - Stage
     - 1.0
     - 1.2
   * - Clock trees
     - 50
     - 97
   * - Global routes (two repairs)
     - 60 (1 + 59)
     - 208 (2 + 206)
   * - Timing ECO (one round at 1.0, three at 1.2)
     - 8
     - 432 (420 + 11 + 1)
   * - Total
     - 118
     - 737

.. list-table:: Hold buffers by kind of path
   :header-rows: 1

   * - Kind
     - 1.0
     - 1.2
   * - Scan shift (flop to the next flop's SCD, scan ports)
     - 85
     - 575
   * - Register to register (D pins)
     - 21
     - 146
   * - Input port to register (scan_in, APB)
     - 10
     - 16
   * - Reset removal
     - 2
     - 0
   * - Into SRAM pins (address, data, selects)
     - 0
     - 0
   * - SRAM outputs to read-data registers
     - 0
     - 0

.. list-table:: Hold buffers by unit
   :header-rows: 1

   * - Unit
     - 1.0
     - 1.2
   * - u_filter
     - 65
     - 265
   * - u_result
     - 0
     - 123
   * - u_grid
     - 5
     - 78
   * - u_correlator
     - 10
     - 75
   * - u_replica
     - 9
     - 71
   * - u_detector
     - 11
     - 64
   * - u_scheduler
     - 2
     - 27
   * - u_host
     - 13
     - 25
   * - SRAM wrappers (read-data and read-select registers)
     - 3
     - 9

At 1.2 the clock tree repair gave 54 scan shift, 27 register and 16 port
buffers, the repair on global routes 147 scan shift and 61 register
buffers, and the ECO 374 scan shift and 58 register buffers. Most are
clkbuf_1 (619 at 1.2, 96 at 1.0).

Clock arrivals
--------------

The gated SRAM clocks do not arrive late. The whole core_clk tree at 1.2
runs about 0.03 ns later than at 1.0, and the SRAM clock pins move with it.
On the paths into SRAM pins the SRAM clock leads the start register's clock
by less than at 1.0. The SRAM outputs launch on the falling edge, so their
paths to the read-data registers hold by half a period.

.. list-table:: Fast corner, clock arrivals late unless named (ns)
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.2
   * - core_clk SRAM clock pins (18), mean and range
     - 1.004 (0.956 to 1.047)
     - 1.035 (1.005 to 1.066)
   * - Register clock pins on core_clk, mean
     - 1.022
     - 1.053
   * - Into SRAM pins, SRAM clock late less start clock early, mean and most
     - 0.102, 0.188
     - 0.091, 0.153
   * - Worst hold slack into core_clk SRAM pins
     - 0.218
     - 0.230
   * - Worst hold slack from SRAM outputs to read-data registers
     - 6.448
     - 6.475
   * - Balance pads
     - 93
     - 722
   * - Endpoints under 0.10 and 0.15 ns of hold slack before the ECO
     - 3, 188
     - 65, 358
   * - The same with the balance pads' net share taken out
     - 12, 229
     - 14, 337

Per pin, the SRAM clocks moved by -0.022 to +0.103 ns, 0.031 ns on average.
On the 624 endpoints that have more hold buffers at 1.2 and are timed in
both layouts, the capture clock arrives 0.066 ns later than at 1.0 on
average and the launch clock 0.015 ns later. Only 152 of them kept their
start, because the scan chains are stitched on each placement.

Cause
-----

The measurements show that the ECO's 432 buffers follow the balance pads.
They sit on 365 endpoints, and before the ECO 288 of these had more pad
delay on the capture clock's branch than on the launch clock's, by 0.083 ns
at the median. 62 of the 65 endpoints under 0.10 ns got ECO buffers, and
with the pads' net share taken out 14 endpoints would be under 0.10 ns. The
pads go in after the repair on global routes has closed its margin. A
register on a padded leaf then captures later than the unpadded neighbour
that launches into it, most often its predecessor in the scan chain, whose
path to SCD holds no logic. The balancing stage added 722 pads at 1.2 and
93 at 1.0, on routed trees that spread 0.838 ns and 0.683 ns at ss.

That the 195 more buffers of the clock tree and routing repairs come from a
tree that spread wider before any pad is inferred. Their endpoints needed
about the same as at 1.0 (capture less launch, pads left out, 0.107 and
0.099 ns against 0.105 and 0.095 ns), but 1.2 had more such pairs, 1,008
core_clk scan and register paths over 0.10 ns against 776, and 280 over
0.15 ns against 75. The 1.2 settings try the next smaller size for every
leaf cell more than 0.1 ns ahead of the latest, so 374 of its 437 leaf
buffers are clkbuf_4 (158 of 505 at 1.0) and 204 of its 263 leaf inverters
clkinv_8 (47 of 256), and the clock tree stage made 1,968 cells slower
against 489. On the paths whose clocks part by over 0.12 ns with the pads
left out, the leaf buffers add 0.019 ns at 1.2 and take 0.032 ns off at
1.0, while the clock gates take 0.001 ns off at 1.2 and add 0.043 ns at
1.0. No layout with 1.0's leaf sizes and the 1.2
gating was built to confirm this.

A late arrival of the gated macro clocks at the SRAM clock pins does not
explain the buffers. No hold buffer is on an SRAM path at either release,
and the SRAM pins keep over 0.2 ns of hold slack. The gating shows only in
the 9 scan shift buffers of the SRAM wrappers (3 at 1.0).

The buffers cost little. The power class that holds them with the data
logic, port and slew buffers went from 2.37 mW at 1.1 to 2.43 mW at 1.2
(Release 1.2 power recovery, table of power by class). Two ways to fewer
buffers were not tried: the balancing stage could take back a pad that puts
a hold path through its sinks under the ECO margin, as it already takes
back one that makes its subtree the latest, or the leaves could keep 1.0's
size window.

Release 2.0
-----------

The 32-lane layout takes the 1.2 settings, the same gating and the same
stage order, so the same cause holds. The same script on the released 2.0
layout (runs/l32-layout.rst, layout 3) found 570 hold buffers: 123 after
the clock trees, 162 on global routes and 285 in the ECO. 405 are on scan
shift paths, 139 on register paths, 26 on input ports and none on SRAM
paths. The ECO's buffers sit on 265 endpoints, and 206 of these had more
balance pad delay on the capture branch than on the launch branch (0.109 ns
at the median). The balancing stage put in 567 delay cells, against 793 at
1.2. On the first 2.0 layout, with 367 delay cells, the count was 593. The
count follows the pads and the tree's spread, which differ from one layout
to the next (209 to 793 delay cells among the attempts of Release 1.2 power
recovery), not the number of SRAM gates.

Unchecked
---------

``build/lp/pnr`` also holds a later, unfinished run of the 1.2 flow,
whose floorplan to routing files and balance log and SPEFs are newer than
the final layout. Its ``route.def`` has the cells and places of the
released ``balance.def`` but for the balancing stage's antenna cells and
one buffer moved by 0.46 um, so its stage counts stand. Its balance SPEFs
lack the nets of the later pads, so the figures before the ECO come from
OpenROAD's own extraction of each ``balance.def`` at the minimum rules. On
``final.def`` of 1.2 that extraction reads endpoint hold slack 0.005 ns
lower on average than ``final_ff.spef`` (0.016 ns lower to 0.006 ns higher
for nine endpoints in ten).

The repairs ran at ss and ff on the flow's own timer and the first two on
estimated wires, and those states were not timed here. The ECO's first
round at 1.2 put in 420 buffers for 9 failing endpoints. Its log does not
show why, beyond its 0.05 ns margin and its padding of endpoints that meet
hold narrowly (220 of the 358 endpoints under 0.15 ns got ECO buffers).
The slow corner was not traced.
