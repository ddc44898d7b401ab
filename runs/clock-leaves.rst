Clock leaves and small trees
============================

This run rebuilt the leaves of the core_clk tree and the whole pclk and
sample_clk trees in ``flow/cts.tcl``, on the placement of the last build,
and took the layout through routing, the ECO round and the GDS into
``build/clk2`` on 8 threads pinned to 8 cores. The sign-off command ran the
clocks, slack and electrical groups on that layout, from a copy of the
configuration that points at ``build/clk2``. The core_clk figures are from
``scripts/check_clock_tree.tcl`` on the extracted layout.

Cause
-----

The sign-off clocks check failed on clock-pin slew at the typical corner
and on port-register skew of pclk and sample_clk::

    slew/func/tt_025C_1v80: 259.68 ps (at most 150), u_filter.u_registers.g_word[10].word[9] CLK; 4312 of 8843 pins over
    port_skew/func/ss_100C_1v60/pclk: 1.1148 ns (at most 0.75); 4 of 87 port registers over
    port_skew/shift/ss_100C_1v60/sample_clk: 1.975 ns (at most 1.5); 8 of 12 port registers over

A clkbuf_4 or sdlclkp_4 passes 0.16 ns at the typical corner on about
50 fF, and a leaf of 16 registers over 80 um carried that much. The
balancing then made half of the leaves slower by a size or two
(clkbuf_2, clkdlybuf4s25_2, sdlclkp_2 and sdlclkp_1), which drove the
worst pins to 0.26 ns. On the slow corner the slew of a clock pin is about
1.65 times its slew at the typical corner.

The tree builder made the small trees. On pclk it left 12 registers on the
root buffer at 0.73 ns and built the two gated branches apart, at 1.98 and
2.15 ns. On sample_clk it put eleven clkbuf_4 in a row behind
``u_capture.u_word_gate``, so those registers arrived at 6.9 ns against
3.0 ns for the free ones.

Fix
---

Gate copies now drive at most 8 registers within 50 um, and free
registers get a clkbuf_8 for each group of at most 12 within 50 um. The
balancing steps only from clkbuf_8 to clkbuf_4 and from sdlclkp_4 to
sdlclkp_2, and takes a step back where a sink's slew passes 0.21 ns on the
slow estimate. The core tree now has 1,732 gate copies, 505 leaf buffers
and 146 first-level inverters.

pclk and sample_clk get the same leaves, under one clkbuf_16 for each
200 um group of leaf cells, all fed from a clkbuf_16 at the port. The tree
builder no longer runs.

The trunk nets are now held to met4 and met5 through the layer hook, and
take the name of their driver with ``_net`` appended, so no net shares a
cell's name.

Results
-------

.. list-table:: Sign-off clocks check, before (last build) and after (``build/clk2``)
   :header-rows: 1

   * - Item
     - Before
     - After
     - Limit
   * - Clock-pin slew, tt (ps)
     - 259.68, 4,312 pins over
     - 133.78, 0 pins over
     - 150
   * - pclk port skew, func and shift, ss / tt / ff (ns)
     - 1.115 at ss (func)
     - 0.166 / 0.072 / 0.044
     - 0.75 (func), 1.5 (shift)
   * - sample_clk port skew, shift, ss / tt / ff (ns)
     - 1.975 at ss
     - 0.189 / 0.095 / 0.061
     - 1.5
   * - sample_clk port skew, func, ss / tt / ff (ns)
     - passed
     - 0.107 / 0.051 / 0.031
     - 7.33

.. list-table:: core_clk, routed and extracted
   :header-rows: 1

   * - Corner
     - Before: insertion / skew / transition (ns)
     - After: insertion / skew / transition (ns)
     - Check after
   * - ss_100C_1v60, aged
     - 3.97 / 0.905 / 0.538
     - 3.910 / 0.826 / 0.592
     - fails (3.5, 0.6, 0.5)
   * - tt_025C_1v80
     - 2.017 / 0.435 / 0.350
     - 1.987 / 0.394 / 0.360
     - passes
   * - ff_n40C_1v95
     - not measured
     - 1.351 / 0.266 / 0.269
     - passes

The clock tree check now also holds every register and SRAM clock pin to
150 ps at the typical corner. It failed on the last build's layout, with
5,332 of 8,863 pins over and 0.276 ns at the worst, and passes on the new
one at 0.143 ns. Its figures run a little above sign-off's.

The sign-off slack and electrical groups pass on the new layout: setup
1.391 ns at the slow corner and hold 0.063 ns at the fast corner. Detailed
routing and the ECO round ended with 0 violations.

The worst transition at the slow corner moved to the spine net, which now
feeds seven root inverters (0.580 pF, 0.592 ns). A second build
(``build/clk3``) split the spine into two inverters side by side, each on
its own wire and feeding every other root inverter. Insertion fell to
3.785 ns and the worst transition, now on a root net, to 0.586 ns, with
0.841 ns of skew. The clocks check passed there as well, but electrical
failed on two pins of a hold buffer on a scan path (1.253 ns in shift at
the slow corner), so that change was not kept.

Open items
----------

The trunk check still fails, with 5 faults on the kept layout and 6 on the
second. Every fault lies on a piece that the router wrote with the TAPER
keyword, which means it used the default rule there: 0.03 um patches on
met4, a met3 segment beside the branch inverters of a quadrant centre, and
a 3.2 um single-width piece of the spine net about 30 um from the nearest
root inverter. Routing the trunk first or
with guides was not tried.

Insertion, skew and transition of core_clk at the slow, aged corner still
miss their limits. Balancing on the extracted parasitics after routing was
not tried. The sign-off command ran only the clocks, slack and electrical
groups, and the hand-off views were not built from either layout.
