Placement at 24 lanes
=====================

The RTL was set to 24 lanes after the first synthesis, and the same flow
(``make place cts-trial``) was run again on it. Conditions are those of the
first placement run.

Synthesis gave 38,659 cells, 8,944 of them registers, and 398,446 um2 of
standard cells; its own estimate missed core_clk by 0.94 ns on the fused
multiply-add's third stage. The cells of each unit are in
``lanes24-placement-cells.txt``. The core shrank to 3,121.56 um by
2,080.80 um at 45.99% utilization, with 49,936 taps, 46,005 placed cells and
496,979 um2 of movable area. The 14 core_clk chains hold 628 or 629 flops.
Every SRAM capture register stands within 34 um of its pin edge.

.. list-table::
   :header-rows: 1

   * - Case
     - First placement (32 lanes)
     - 24 lanes
   * - Setup WNS, constraints as written (ns)
     - -0.175
     - 0.179
   * - Setup WNS, 1.1 ns more uncertainty (ns)
     - -1.275
     - -0.921
   * - Setup TNS, 1.1 ns more uncertainty (ns)
     - -88.395
     - -5.011
   * - Trial tree, setup WNS (ns)
     - -2.287
     - -2.078
   * - Port to centre buffer (ns)
     - 2.07 to 2.43
     - 2.25 to 2.64
   * - Insertion delay (ns)
     - 3.99 to 6.88
     - 3.65 to 5.89
   * - Skew (ns)
     - 2.89
     - 2.24

The placed netlist still fails the tightened criterion, by 0.921 ns. The
worst endpoints by unit are::

    -0.921  u_result      u_result.stored[3], from result_ready
    -0.497  u_filter      u_filter.u_fma.s4_special_value[31]
    -0.200  u_scheduler
    -0.110  u_detector
    -0.097  u_correlator

The worst path starts at the result_ready port, which leaves 6.36 ns inside
the block, and runs through the FIFO's logic into ``stored``. The plan wants
result_ready taken by a register at the east edge first. The multiply-add
misses by 0.5 ns in its fourth stage now.

The trial tree misses the 3.5 ns insertion cap and the 0.6 ns skew as
before.

``make ci`` passed on this RTL in 2 minutes: the flow's checks, the early
sign-off (SIGNOFF PARTIAL, five groups passed), the floorplan check, and the
equivalence of the stitched CI netlist with the RTL (EQUIVALENT, with
scan_en and scan_mode held at 0 and the resets asserted at the start). On the
32-lane RTL of the first placement the same job had reported NOT-EQUIVALENT
at ``u_grid_mem0``'s write port, for the synthesized netlist as well as the
CI netlist; that RTL is gone and the difference was not followed further. Routing, extraction, the fast corner and the shift mode were not run.
