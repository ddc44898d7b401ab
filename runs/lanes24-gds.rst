Layout to GDS with the ECO round
================================

This run took the same RTL as ``lanes24-route`` through ``make`` from a
clean checkout, with synthesis at high effort (``synthesis-target``) and
global routing at full layer capacity on the tracks (``route-tracks``), on
8 threads pinned to 8 cores. The clock trees are those of ``flow/cts.tcl``
as committed. Conditions are those of ``lanes24-route``, and every figure
that crosses an SRAM is an estimate.

Hold after extraction
---------------------

Extraction after detailed routing showed aged hold at the slow corner
missed by 0.259 ns, on paths from ``scan_in`` into the first flop of a
chain, which the constraints time in functional mode too::

    Startpoint: scan_in[7] (input port clocked by core_clk)
    Endpoint: u_filter.filt_pkt_word1[10]
       4.082    4.082   clock network delay (propagated)   (launch, mean arrival)
       5.216    5.216   clock network delay (propagated)   (capture)
              -0.259   slack (VIOLATED)

Repair at global route had left 0.173 ns there on the estimate. The flow's
timing ECO round on the extracted layout added or resized 28 cells, routed
100 nets again and met it. The round is now a stage of the default build,
and the stream, the views and the picture are made from its layout.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup ss WNS (ns)
     - Hold ss aged (ns)
     - Hold ff (ns)
   * - Placement, 1.1 ns more uncertainty
     - -0.155
     - 0.142 (ideal clocks)
     -
   * - Clock trees, after repair
     - 1.298
     - 0.127
     - 0.101
   * - Global route, after repair
     - 0.336
     - 0.173
     - 0.088
   * - Detailed route, extracted
     - 0.385
     - -0.259
     - 0.044
   * - After the ECO round, extracted
     - 0.385
     - 0.109
     - 0.097

Setup TNS is 0 at every stage after the tree. At the typical corner setup
is 4.137 ns and hold 0.170 ns, at the fast corner setup 4.820 ns. Global
routing left no gcell edge over capacity (tightest spot 138% of what
detailed routing can fill). Detailed routing took 111 s and ended with 0
violations, 0.6% of the wire off the tracks and no antenna fault. The final
layout holds 45,243 cells and 513,155 um2 of standard cells, fill, decap
and taps aside. The stream check passes (10 macros, vias on every cut
layer). The whole build took under 6 minutes.

Clock checks
------------

``make check-clock-tree`` passes at the typical corner (insertion 2.830 ns,
skew 0.449 ns) and the fast corner (1.891 ns, 0.274 ns), and fails at the
slow, aged corner with 5.653 ns of insertion and 0.994 ns of skew against
3.5 and 0.6 ns. ``make check-trunk`` fails with 22 faults on two trunk nets.
``clock_trunk_h1_1_net`` runs single-width on met4 for about 40 um and has
two short met3 pieces where it reaches its buffers beside the lower west
corner of ``u_grid_mem4``, the most crowded spot of the die; the router
wrote 84 um of trunk wire as tapered (DRT-9922). ``clock_trunk_h1_10_net``
has one 0.03 um sliver on met4.

Not run
-------

The sign-off command, the scan shift simulation and the equivalence check
were not run on this layout. The ECO round reports 76 slew faults before
and after its repair, which were not followed up.
