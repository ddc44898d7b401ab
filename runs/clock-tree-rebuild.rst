Clock tree rebuild
==================

This run rebuilt the core_clk tree of ``flow/cts.tcl`` on the 24-lane
placement and took each version through routing and finishing
(``flow/route.tcl``, ``flow/finish.tcl``) into ``build/clock``. It ran on 8
threads pinned to 8 cores. Figures are from ``scripts/check_clock_tree.tcl``
on the routed layout, with the parasitics extracted at each corner, unless
they are marked as estimates. At ss_100C_1v60 the late cell delays carry the
end-of-life derate and OCV (x1.134) and the nets 5% OCV. The SRAMs have a
typical view only, so their clock pin loads are estimates.

Cause
-----

The latest sink of the first routed layout, stage by stage at the slow
corner, aged::

    stage                        cell         load pF  slew ns  delay ns
    core_clk port                                0.045    0.208    0.161
    clock_trunk_port             clkinv_16       0.272    0.292    0.371
    clock_trunk_spine_1          clkinv_16       0.272    0.279    0.390
    clock_trunk_root             clkinv_16       0.534    0.565    0.650
    clock_trunk_h1_1             clkinv_16       0.380    0.404    0.633
    clock_trunk_h1_10            clkinv_16       0.356    0.394    0.558
    clock_trunk_h1_100           clkinv_16       0.141    0.186    0.342
    clock_tap_2_1                clkbuf_16       0.070    0.134    0.385
    leaf level 1 to 4            clkbuf_16/8     0.04-0.29  up to 0.45  1.968
    u_correction_gate copy       sdlclkp_4       0.086    0.407    0.684
    total                                                          6.148

The delay comes from the number of stages. There are twelve behind the
port at 0.34 to 0.68 ns each: six trunk inverters, the tap buffer, four
leaf levels that the tree builder made under taps of more than 1,000 sinks,
and the gate. The leaves alone took 2.65 ns. Wire resistance plays no part.
A 1.2 mm trunk segment at double width on met4 has about 94 ohm against
0.24 pF, or about 11 ps of RC, so a wider wire would only add capacitance.
A clkinv_16 stage at this corner costs about 0.2 ns plus 0.8 ns per pF,
and its output transition reaches 0.5 ns at about 0.47 pF. The root's net
was past that, at 0.534 pF.

The flow priced the trunk at the platform's met4 and met5 values of 0.148
and 0.154 fF/um, which hold for minimum width. Extraction at the slow corner
gave 0.16 to 0.36 fF/um on the double-width trunk (about 0.2 in the open and
the most where met5 crosses an SRAM). The tap inputs therefore moved from
2.43 to 2.60 ns on the estimate to 2.76 to 3.11 ns routed. The leaves had
been balanced on the estimate, so the skew grew from 0.45 to 1.24 ns.

Structure built
---------------

Two inverters carry the spine from the port to the root spot at
(1,571, 833) um, which is the free spot nearest the core centre (the centre
lies on ``u_grid_mem1``). From there every branch of the H-tree has its own
inverter, so that no driver carries a whole split. At the root, each
quadrant gets one inverter for every four branch inverters below it. At each
quadrant centre, each of its four regions gets one branch inverter for every
four taps. At each of the 16 region centres, there is one tap inverter for
every four first-level leaf inverters, each driving a sector of the region.
The trunk nets, from the port to the tap inputs, are on met4 and met5 at
double width and spacing.

Each leaf has two levels. The first level is a clkinv_16 for up to 24
second-level cells within about 200 um. The second level is a clock gate
copy (sdlclkp_4) on at most 16 of the gate's registers within 80 um, a
clkbuf_4 on up to 16 free registers, or a clkbuf_2 at an SRAM clock pin.
The path from the port passes six inverters, so the gates see the true
clock, and the script stops on any sink that sees an inverted one. The
leaves are then balanced by cell size alone, without delay cells. The trunk
is priced at 0.26 fF/um on the estimate.

.. list-table:: Attempts, routed and extracted, slow corner aged
   :header-rows: 1

   * - Attempt
     - Change
     - Insertion (ns)
     - Skew (ns)
     - Worst clock transition (ns)
   * - first routed layout
     - old tree
     - 6.148
     - 1.239
     - 0.565
   * - 24-lane build
     - old tree
     - 5.653
     - 0.994
     - not measured
   * - 1
     - one inverter per H-tree branch, taps by leaf count, two-level leaves
     - 3.70 estimate
     - 0.85 estimate
     - not routed (finishing stopped on cells that the balancing had
       enlarged after they were fixed in place)
   * - 2
     - a second branch inverter in crowded regions, balancing level by level
     - 4.067
     - 0.942
     - 0.665 (one root net with seven branch inverters, 0.618 pF)
   * - 3
     - root inverters by branch count, up to 32 cells on a leaf inverter
     - 4.108
     - 1.012
     - 0.580
   * - 4
     - small groups merged into their neighbours
     - 4.317
     - 1.191
     - 0.585 (merged gate groups of up to 160 um)
   * - 5
     - merging for the first level only, trunk priced at 0.26 fF/um
     - 4.075
     - 0.968
     - 0.547
   * - 6 (kept)
     - taps keep their size, balancing slew held to 0.38 ns
     - 3.978
     - 0.887
     - 0.538 (a gate slowed by the balancing)
   * - 7
     - the taps of a region spread on a 30 um circle
     - 4.074
     - 0.929
     - 0.551

Results
-------

The kept tree has 34 taps, 104 first-level inverters and 1,610
second-level cells: 1,275 gates (1,119 of them copies), 317 leaf buffers and
18 SRAM clock buffers.

.. list-table:: core_clk over all 8,810 sinks, routed and extracted
   :header-rows: 1

   * - Corner
     - Before: insertion / skew (ns)
     - After: insertion / skew (ns)
     - After: worst clock transition (ns)
     - Check after
   * - ss_100C_1v60, aged
     - 5.653 / 0.994
     - 3.978 / 0.887
     - 0.538
     - fails (3.5, 0.6 and 0.5 ns)
   * - tt_025C_1v80
     - 2.830 / 0.449
     - 2.017 / 0.418
     - 0.317
     - passes
   * - ff_n40C_1v95
     - 1.891 / 0.274
     - 1.367 / 0.282
     - 0.230
     - passes

Before is the old tree on the same 24-lane placement, as built to GDS.

The latest sink of the kept tree, stage by stage at the slow corner,
aged::

    stage                        cell         load pF  slew ns  delay ns
    core_clk port                                0.044    0.207    0.160
    clock_trunk_port             clkinv_16       0.306    0.327    0.399
    clock_trunk_spine            clkinv_16       0.473    0.470    0.545
    clock_trunk_root_1_0_1       clkinv_16       0.448    0.494    0.693
    clock_trunk_branch_2_1_0     clkinv_16       0.399    0.415    0.618
    clock_tap_2_1_0              clkinv_16       0.307    0.346    0.519
    clock_leaf_3                 clkinv_16       0.228    0.254    0.394
    u_grid.u_pipe_gate copy 6    sdlclkp_4       0.059    0.294    0.646
    total                                                          3.978

The kept tree was routed a second time from the same clock tree database
at the end. The router does not repeat itself exactly on 8 threads, and the
second layout gave 3.983 ns of insertion and 0.924 ns of skew at the slow
corner (0.541 ns of transition), 2.020 and 0.438 ns at the typical corner and
1.367 and 0.293 ns at the fast corner. Its setup slack at the slow corner was
-0.053 ns (TNS -0.06 ns) against 0.176 ns on the first layout, so the
routing alone moves setup by about 0.2 ns.

Setup and hold after finishing on the first layout: setup 0.176 ns and hold 0.186 ns at the slow corner, setup 0.546 ns and hold 0.089 ns at the fast corner. Detailed routing ended with 0
violations. The clock tree step takes about 50 s, of which 34 s is the
timing repair. Routing takes about 3.5 minutes and finishing about 1 minute.

Open item
---------

The 3.5 ns insertion limit is missed at the slow corner, aged, after the
attempts above, by 0.48 ns. The routed stages of the kept tree cost 0.39 to
0.69 ns each, because the spine and root nets span 1.1 to 1.6 mm at 0.19 to
0.30 fF/um and carry 0.04 pF for every inverter they feed. The spine's second
net runs 1,509 um for 950 um of distance, since its vertical leg must pass
around ``u_grid_mem0`` on met4. One region (column 2, row 1) holds 2,475 of
the 8,810 sinks, so three levels of fan-out stand above its leaf inverters.
With eight stages behind the port, 3.5 ns would need 0.42 ns on every stage
including the gate, against 0.50 ns on the path above. The skew misses at
the same corner because the balancing works on the estimate, and the
extracted leaf and trunk loads shift the arrivals by up to 0.3 ns. Balancing
on the extracted parasitics, which needs a resize round on the routed
layout, was not done.

The trunk check (``scripts/check_trunk.tcl``) fails on the first layout of
the kept tree with 9 faults and on the second with 7. The first has four
0.03 um slivers on met4 where the router reaches a pin, and five
single-width pieces of ``clock_trunk_branch_2_1_1_net`` (two on met5 and
three on met4) where the eight tap inverters of region 2_1 stand together.
The second has three slivers and single-width pieces on two other branch
nets. The old tree's layout had faults of the same two kinds. Spreading the
taps of a region on a 30 um circle (attempt 7) also gave 9 faults, on the
met1 to met3 pin access of the branch inverters at a quadrant centre and on
another root net, so the faults follow the router's choices rather than the
cell spacing.

Not run
-------

The sign-off command and the ECO round were not run on these layouts, and
the trunk check was run on the kept layout only. The clock check was seen to
fail on its new transition limit on the first routed layout, whose root net
reads 0.565 ns, and its late-pin self-test still fails as it must.
