Routed layout at 24 lanes
=========================

This run took the current RTL (24 lanes, with the rebalanced multiply-add)
through every stage with ``make`` from a clean checkout of the committed
files: synthesis against the 1.1 ns clock-tree margin, floorplan, placement,
clock trees, routing, finishing, stream and hand-off views. It ran on 8
threads pinned to 8 cores. Timing is at ss_100C_1v60 with the end-of-life
derate unless stated, extracted with the kit's calibre rules in the routed
rows. The SRAMs have a typical view only, so every figure that crosses them
is an estimate.

Synthesis and placement
-----------------------

Synthesis gave 38,624 cells, 8,843 of them registers, and estimated the
clock met with 0.10 ns to spare against the tightened target. It no longer
relaxed the clock. Placement gave 45,662 cells and 491,086 um2 of standard
cells in the same core as before (3,121.56 um by 2,080.80 um, 45.91%).

.. list-table::
   :header-rows: 1

   * - Case
     - Placement at 24 lanes (before)
     - This run
   * - Setup WNS, constraints as written (ns)
     - 0.179
     - -0.026
   * - Setup WNS, 1.1 ns more uncertainty (ns)
     - -0.921
     - -1.126
   * - Setup TNS, 1.1 ns more uncertainty (ns)
     - -5.011
     - -7.874

The worst endpoints with the margin are now in one correlator lane::

    -1.126  u_correlator  u_correlator.g_lane[8].u_lane.acc_q[16]
    -0.315  u_filter      u_filter.phase_sum[33]
     0.108  u_replica

Lane 8's accumulator was built as a ripple of five ``fa_1`` full adders at
about 1 ns each, where the other lanes got faster adders. The result stream
and the multiply-add no longer show among the worst paths. The real tree
then showed that the margin was pessimistic here: after the tree and its
repair the slow corner had 1.078 ns of setup slack.

Clock trees
-----------

``flow/cts.tcl`` as committed built the trunk to 16 taps (port 0.162 ns,
taps 2.413 to 2.597 ns) and balanced the leaves from a skew of 1.543 ns to
0.450 ns on the placement estimate, with core_clk sinks at 4.61 to 5.06 ns.
The insertion delay is over the 3.5 ns cap at the slow corner, as in the
first routed layout.

Routing
-------

Global routing left 3,283 gcell edges over the derated capacity by 3,734
tracks, none over the real capacity, with 0.7% of the die over what
detailed routing can fill (tightest at 2208, 828 um, beside
``u_grid_mem4``). The router reported that the tracks could not carry the
wires and routed upper layers off them (GRT-9013). Detailed routing ended
with 0 violations, but 42.3% of the wire lay off the tracks (DRT-9921), and
8 nets into SRAM address pins broke the antenna rule on met5 and via4
(``net3174`` to ``u_code_mem0.u_macro/addr0[4]``: met5 side-area ratio
26,671 against 3,135). The run ``route-tracks`` follows both up.

Extracted timing
----------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - ss_100C_1v60, aged
     - 1.036
     - 0.00
     - -0.010
   * - tt_025C_1v80
     - 4.041
     - 0.00
     - 0.205
   * - ff_n40C_1v95
     - 4.774
     - 0.00
     - 0.100

Aged hold at the slow corner misses by 10 ps. The final layout holds 47,578
cells and 527,563 um2 of standard cells, fill, decap and taps aside. The
GDS holds the 10 macros and vias on every cut layer. The hand-off folder
(``build/handoff``) holds the GDS, the abstract, Liberty at ss aged and ff,
the netlist, SPEF at three corners and the constraints.

Run time on 8 threads: synthesis 25 s, floorplan and placement about 1
minute, clock trees about 1 minute, routing about 2 minutes, finishing,
stream and views about 2 minutes.

Not run
-------

The sign-off command, the trunk and clock-tree checks, the scan shift
simulation and the equivalence check were not run on this layout.
