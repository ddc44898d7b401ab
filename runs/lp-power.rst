Release 1.2 power recovery
==========================

Release 1.2 lays out the 1.1 function again with the SRAM clocks gated.
Each attempt below built synthesis to GDS on the 1.0 floorplan in a scratch
build on 8 threads, and its power is sign-off's (``signoff run
signoff/vector_tracker_lp.toml --only power`` on a copy of the
configuration that named the scratch layout): the workload run
``test=workload`` over its whole length, typical corner, the settings of
``signoff/vector_tracker.common.toml``. The power by class is
``scripts/power_classes.py`` on each run's ``power/instances.tsv``. The
clock figures are ``scripts/check_clock_tree.tcl`` on each layout, the
slow corner aged.

Where 1.1's power goes
----------------------

Sign-off's instance table of the 1.1 run (whole run of 617caf9) gave
127.8 mW: 50 mW of fixed charge for the ten macros, 35.6 mW at the macros'
clock pins and outputs, 25.9 mW in the core_clk network, 13.3 mW in the
registers and 2.3 mW in the data logic. The 2,923 registers on leaf
buffers took 9.9 mW (3.4 uW each), the 5,944 behind clock gates 3.4 mW
(0.57 uW each); 480 of the free ones were the SRAM wrappers' read-data
registers. Each of the 1,917 clock gate copies took about 2.8 uW whatever
its size, each clkbuf_8 leaf buffer 12.7 uW and each clkbuf_4 7.2 uW.

The 7,531 buffers that timing-driven placement keeps took 0.68 mW
together. A placement of the 1.2 netlist that kept none of them
(``-keep_resize_below_overflow 0``) needed 4,912 buffers on 3,184 nets
from the slew, capacitance and fanout repair that follows, and its placed
setup slack fell from +0.591 ns to -0.117 ns, so most of them serve the
electrical limits, and at most about 0.3 mW could be had. They were kept.

Attempts
--------

**Attempt 1: the power patch alone.** The macro clock gates are a leaf
kind of their own in the clock tree step. Power fell from 127.8 to
94.1 mW, nearly all of it at the macros' clock pins (35.6 to 1.1 mW). The
trunk planner, given 264 leaf inverters in place of 256, built 112 trunk
cells in place of 79, and placed two pairs of clkinv_16 on one spot twice:
the router tapered 119 um of trunk wire near their pins (38 trunk faults).
A scan-enable repair buffer rerouted 500 um round a crowded spot and
passed the 1.0 ns slew limit (1.128 ns), and the balancing stage added 556
delay cells (2.5 mW).

**Attempt 2: leaf cells sized to their need.** Trunk cells of different
nets keep 20 um apart, which on attempt 1's placement left 4 trunk faults
(none after one repair round in a scratch copy). The clock tree step tries the next smaller size for every
leaf cell whose sinks lead the latest by 0.1 ns (it had 0.3 ns), and the
balancing stage pads only leaf inverters beyond the 0.5 ns skew goal (it
padded those beyond 0.35 ns, which put 447 delay cells into one round for
a 3 ps miss). Power 90.5 mW; leaf buffers 4.8 to 4.0 mW, leaf inverters
6.1 to 5.5 mW, taps 3.2 to 2.6 mW, delay cells 2.5 to 1.1 mW. Two data
nets stayed over the slew limit by sign-off's extraction (1.034 and
1.04 ns) although the flow read 0.94 ns, and one of them was a tie cell's
constant carried 720 um through repair buffers.

**Attempt 3: larger gate copy groups.** Gate copies held 3.1 registers on
average. Groups of up to 8 within 65 um in place of 50 um cut them from
1,889 to 1,586 (power estimate after the clock tree 91.4 to 89.5 mW, with
``flow/power_estimate.tcl``; 75 um gave 88.6 mW but a sink slew estimate
of 0.236 ns against the step's 0.21 ns). Each tie load got its own tie
cell, the timing ECO upsized every data driver over a 0.9 ns slew guard,
and the electrical check passed. Sign-off power 89.7 mW, but the larger
copies raised the worst clock-pin slew at the typical corner to 0.149 ns
against the 0.150 ns limit (1.1: 0.140 ns), and the balancing stage, which
no longer met its goal, added 547 delay cells (2.5 mW). The span went back
to 50 um.

**Released layout.** Attempt 2's leaf sizes and 50 um gate groups, with
attempt 3's tie cells and slew guard, trunk cells also kept off the met4
straps (taps under a strap had their trunk nets routed on met2 and met3),
the trunk routed first in detail, the signal pins taken from the 1.0
floorplan (the pin placer had moved 172 of them with the 1.2 netlist), and
up to six rounds of the trunk repair, which routed the faulty trunk nets
again with a new router seed each round. Sign-off power 91.96 mW, the
trunk passed after two repair rounds, and every limit holds. The balancing
stage did not reach its 0.5 ns goal on this layout (0.526 ns after three
rounds, 0.548 ns on the final extraction), and its 793 delay cells took
3.35 mW, so this layout stands 1.4 mW above attempt 2.

What limits the figure now: 50 mW of fixed charge, 12.3 mW in the
registers' clock pins (the free-running registers of the filter pipeline
and the correlator take 3.4 uW each, and gating them is an RTL change
outside this release), and about 25 mW in the clock network, whose wire
and pin load the tree's slew limits set.

Trials that decided nothing kept: a 20% slew margin in the repairs on
global routes and in the timing ECO chained reset buffers until setup at
ss read -9.46 ns; a trunk repair that blocked met4 and met5 at each fault
while the faulty nets were routed again raised the faults from 17 to 53.

.. list-table:: Power by class at the workload, mW (cells in brackets)
   :header-rows: 1

   * - Class
     - 1.1
     - Attempt 1
     - Attempt 2
     - Attempt 3
     - Released
   * - SRAM fixed charge
     - 50.00
     - 50.00
     - 50.00
     - 50.00
     - 50.00
   * - SRAM macros, clock pins and outputs
     - 35.55
     - 1.07
     - 1.07
     - 1.07
     - 1.07
   * - macro and read-data clock gates
     - (none)
     - 0.27 (112)
     - 0.26 (112)
     - 0.23 (97)
     - 0.26 (111)
   * - register clock gates and copies
     - 5.45 (1,917)
     - 5.42 (1,889)
     - 5.26 (1,889)
     - 4.61 (1,586)
     - 5.26 (1,883)
   * - trunk cells and pairs
     - 4.24 (79)
     - 5.14 (112)
     - 5.14 (112)
     - 4.68 (96)
     - 4.58 (90)
   * - taps
     - 3.30 (80)
     - 3.23 (88)
     - 2.64 (88)
     - 2.16 (83)
     - 2.36 (88)
   * - leaf inverters
     - 6.15 (256)
     - 6.13 (264)
     - 5.48 (264)
     - 4.93 (239)
     - 5.39 (263)
   * - leaf buffers
     - 5.61 (507)
     - 4.80 (435)
     - 4.04 (435)
     - 4.10 (435)
     - 4.13 (437)
   * - SRAM clock buffers
     - 0.10 (18)
     - (none)
     - (none)
     - (none)
     - (none)
   * - delay cells
     - 0.93 (139)
     - 2.53 (609)
     - 1.14 (209)
     - 2.46 (547)
     - 3.35 (793)
   * - pclk and sample_clk trees
     - 0.12
     - 0.10
     - 0.10
     - 0.09
     - 0.09
   * - registers
     - 13.28
     - 12.29
     - 12.29
     - 12.29
     - 12.30
   * - buffers of timing-driven placement
     - 0.68 (7,531)
     - 0.72 (8,058)
     - 0.72 (7,577)
     - 0.73 (7,754)
     - 0.74 (7,676)
   * - data logic, port, slew and hold buffers
     - 2.37
     - 2.39
     - 2.40
     - 2.40
     - 2.43
   * - total
     - 127.76
     - 94.09
     - 90.55
     - 89.75
     - 91.96


.. list-table:: core_clk tree, slow corner aged unless named
   :header-rows: 1

   * - Figure
     - 1.1
     - Attempt 1
     - Attempt 2
     - Attempt 3
     - Released
   * - insertion / skew
     - 3.170 / 0.504 ns
     - 3.342 / 0.507 ns
     - 3.219 / 0.500 ns
     - 3.309 / 0.540 ns
     - 3.381 / 0.548 ns
   * - tree transition
     - 0.448 ns
     - 0.471 ns
     - 0.479 ns
     - 0.487 ns
     - 0.477 ns
   * - clock-pin slew, typical
     - 0.140 ns
     - 0.139 ns
     - 0.140 ns
     - 0.149 ns
     - 0.141 ns
   * - trunk faults before repair
     - 0
     - 38
     - 30
     - 29
     - 5, none after two rounds
