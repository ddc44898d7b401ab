Release 2.0 layout
==================

Release 2.0 lays out the 1.2 function at 32 lanes with spare cells, in the
1.0 outline and pins. Each layout below was built from synthesis to GDS on
8 threads, with the outline read from the 1.2 floorplan, the pins from the
1.0 floorplan, and the 1.2 settings under ``flow/settings_l32.tcl``. The
clock figures are ``scripts/check_clock_tree.tcl``, the trunk faults
``scripts/check_trunk.tcl``, and the slacks the flow's own after the timing
ECO, at ss aged and ff.

Synthesis
---------

The 32-lane netlist has 40,179 cells against 36,653 at 1.2 (41,451 and
39,131 counting the SRAM wrappers' and clock gates' share by module, from
``cells_by_unit.txt``). The correlator array grew from 7,914 to 10,370 cells,
the replica generator from 3,886 to 4,055, and every other unit stayed
within 2%. Synthesis estimated 0.03 ns to spare on the clock against
0.08 ns at 1.2. Standard cells take 433,464 um2 at the floorplan with the
spares (scan flops counted as their plain twins), which puts utilization at
46.65% of the 1.2 core, against 45.95% for 1.0's fixed area.

Spare trial on the 1.2 layout
-----------------------------

Before the flow took spares, ``make l32-spare-trial`` added clusters to a
copy of the 1.2 clock tree stage (``build/lp/pnr/cts.odb``), each
flip-flop on the leaf net of its nearest register, and ran the checks that
could refuse a clocked spare flip-flop:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flow: ``check_placement``, ``check_constraints`` (``check_setup``
       with unconstrained endpoints and unclocked registers), supplies
     - pass: every endpoint and port is constrained
   * - sign-off structure, equiv (``--only``, trial configuration)
     - PASS 7 of 7, PASS 6 of 6
   * - sign-off early (lock, sdc, constrained, exceptions, taps)
     - PASS 2, 24, 19, 3 and 2 items
   * - equivalence checker, trial netlist against the 1.2 RTL
     - EQUIVALENT

No check refused the clocked flip-flops, so every cluster keeps one. The
first trial configuration allowed ``constant_output`` on ``spare_*``, and
sign-off's structure check failed it as a listing that matched nothing: a
spare with open outputs is no finding of that check, so the 2.0
configuration lists nothing for the spares. Sign-off's constrained check
needs routed nets, so in the trial it ran only in the early run.

Attempts
--------

**Layout 1: spares on a 250 um grid.** 100 clusters (1,100 cells with their
ties) were placed before global placement, every row within 179 um of one.
Placement met the constraints with 0.682 ns to spare (-0.418 ns with the
1.1 ns uncertainty of the placed criterion; 1.2 read +0.521 ns short and
-1.621 ns), and the trial tree before routing balanced to 0.534 ns of skew
at ss (1.2: 0.560 ns). The spare flip-flops in the narrow strips along the
west and south edges took clock taps of their own: the trunk grew to 106
nets, 134 cells and 106 taps (1.2: 70, 90 and 88). Routing left no
violation, but the trunk check found 6 faults, and six repair rounds left
7, all on trunk nets in the 30 um strip along the south edge, among them
``clock_trunk_82`` standing 1 um beside a met4 strap.

**Layout 2: trunk cells 3 um off the straps.** The trunk planner kept each
trunk cell and tap 3 um from a strap's centre line, where it had kept
1 um. The faults fell from 11 to 3 or 5 after each repair round, but
never to none: 3 stayed, on ``clock_trunk_77_net``, whose met5 wire in the
south strip ran head to head with ``clock_trunk_80_pair_net`` on one track
and tapered to 1.6 um for 4 um, and on a pair net at a macro corner.

**Layout 3 (released): no cluster in the south strip.** The grid's points
whose nearest rows lie within 35 um of the south edge take no cluster,
which leaves 95 clusters (1,045 cells). The trunk has 66 nets, 88 cells
and 103 taps, and the trunk check found 4 faults after routing, 4 after the
first repair round and none after the second. Every row outside the strip
lies within 200 um of a cluster; the rows in it lie up to 421 um away (841
of 93,300 row points sampled every 15 um, all with y under 41 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - Layout 1
     - Layout 2
     - Layout 3
   * - spare clusters (cells with ties)
     - none
     - 100 (1,100)
     - 100 (1,100)
     - 95 (1,045)
   * - trunk nets, cells, taps
     - 70, 90, 88
     - 106, 134, 106
     - 106, 134, 106
     - 66, 88, 103
   * - skew of the trial tree, ss
     - 0.560 ns
     - 0.534 ns
     - 0.540 ns
     - 0.531 ns
   * - trunk faults after routing, then after each repair round
     - none after two rounds
     - 6, 7, 7, 7, 7, 7, 7
     - 11, 3, 5, 3, 5, 3, 3
     - 4, 4, 0
   * - setup / hold after the ECO, ss aged (flow)
     - +0.958 / +0.111 ns (sign-off)
     - +0.945 / +0.106 ns
     - +0.843 / +0.289 ns
     - +0.574 / +0.176 ns
   * - hold / setup after the ECO, ff (flow)
     - +0.076 ns (sign-off)
     - +0.083 / +4.702 ns
     - +0.095 / +4.661 ns
     - +0.084 / +4.654 ns
   * - clock delay cells
     - 793
     - 367
     - 314
     - 567
   * - hold buffers
     - 737
     - 593
     - 567
     - 570

The first sign-off run, on layout 1, passed lock, design, size,
structure, equiv, grid, crossings, antenna, placement, frozen, routing,
macros, lvs, parasitics, electrical (19 of 19), slack (45 of 45) and
corners, with bench and coverage open on the pending rows; its power and
IR checks stopped because the configuration named the workload run by its
plusargs rather than by its name, ``test=workload,cases=cases_l32``, which
was then corrected.

Band 1 and routing congestion
-----------------------------

The correlator array stays one cluster around the replica generator in
band 1, between the west and middle macro columns. Standard cells (taps,
fill and decap aside) in the band's x range at placement:

.. list-table::
   :header-rows: 1

   * - Placed design
     - Cells in band 1
     - Cell area
     - Share of the band
   * - Release 1.2
     - 11,185
     - 129,163 um2
     - 12.6%
   * - Release 2.0 (layout 3)
     - 12,613
     - 146,965 um2
     - 14.3%

The global route of the routing stage, the congestion report of the
router for the whole block, left no overflow on any layer at 2.0, with
usage on met1 to met5 of 12.8%, 17.6%, 19.8%, 11.4% and 4.5% (1.2:
12.5%, 17.0%, 19.0%, 11.1%), and the incremental global route after
repair left 320 edges over capacity (1.2: 1,246), which its own passes
cleared. Detailed routing then reported no violation. These figures were
read from the stage's log after the layouts were made: the routing stage
runs global and detailed routing in one go, so no run stopped between
them, and no heat map picture of the congestion was made.

Power by class
--------------

Sign-off's power check (``--only power`` for layouts 1 and 2 on copies of
the configuration that named them, the whole run for layout 3), by class
with ``scripts/power_classes.py``:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2, mW
     - Layout 1, mW
     - Layout 2, mW
     - Layout 3, mW
   * - SRAM fixed charge
     - 50.00
     - 50.00
     - 50.00
     - 50.00
   * - spare cells
     - 0.00
     - 0.32
     - 0.32
     - 0.31
   * - SRAM macros (clock pins and outputs)
     - 1.07
     - 1.07
     - 1.07
     - 1.07
   * - macro clock gates
     - 0.04
     - 0.04
     - 0.04
     - 0.04
   * - read-data clock gates
     - 0.22
     - 0.22
     - 0.22
     - 0.22
   * - register clock gates and copies
     - 5.26
     - 5.75
     - 5.75
     - 5.58
   * - core_clk trunk cells and pairs
     - 4.58
     - 5.78
     - 5.84
     - 4.96
   * - core_clk taps
     - 2.36
     - 2.96
     - 2.99
     - 2.89
   * - core_clk leaf inverters
     - 5.39
     - 6.34
     - 6.33
     - 6.10
   * - core_clk leaf buffers
     - 4.13
     - 4.65
     - 4.65
     - 4.69
   * - clock delay cells
     - 3.35
     - 1.98
     - 1.75
     - 2.36
   * - pclk and sample_clk trees
     - 0.09
     - 0.13
     - 0.13
     - 0.10
   * - registers
     - 12.30
     - 13.07
     - 13.06
     - 13.07
   * - timing-driven placement buffers
     - 0.74
     - 0.81
     - 0.82
     - 0.83
   * - port, slew and hold buffers
     - 0.07
     - 0.05
     - 0.03
     - 0.05
   * - data logic
     - 2.36
     - 2.86
     - 2.87
     - 2.86
   * - total
     - 91.96
     - 96.02
     - 95.89
     - 95.13

Unchecked
---------

The 1.2 balancing stage's settings were kept, so its 0.5 ns goal and the
delay cells it adds are as at 1.2. A spare flip-flop clocked from a band
leaf instead of a tap of its own, which would keep clusters in the south
strip, was not tried.
