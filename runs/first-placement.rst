First placement of the full RTL
===============================

This run took the full RTL through synthesis, the floorplan with the scan
swap and the power grid, global placement with chain stitching, repair and
legalization (``make place``), then a trial clock tree on a copy
(``make cts-trial``). Timing is at ss_100C_1v60 with the end-of-life derate,
5% OCV, 10% on the SRAMs, scan and clock gates, and ideal clocks unless
stated. The SRAMs have a typical view only, so every figure that crosses
them is an estimate.

Synthesis
---------

Synthesis gave 41,582 cells, 9,437 of them registers, and 429,083 um2 of
standard cells. Its own estimate missed core_clk by 2.03 ns, on the fused
multiply-add's third stage (``u_filter.u_fma.s2_sum`` to ``s3_magnitude``).
The cells of each unit are in ``first-placement-cells.txt``.

Floorplan
---------

The core is 3,137.66 um by 2,091.68 um (die 3,157.90 um by 2,113.44 um) at
46.05% utilization as the plan defines it (``scripts/check_floorplan.py``).
The west column's channels are 88 um, the middle and east columns' 370 um
and more. 50,891 taps were placed. Every chain has its length: 14 chains of
663 or 664 flops on core_clk, 95 flops on pclk, 57 on sample_clk.

Placement
---------

Global placement added about 7,000 buffers and sizes for timing, and repair
654 more, for 49,232 placed cells and 530,246 um2 of movable area.

.. list-table::
   :header-rows: 1

   * - Case
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - Constraints as written
     - -0.175
     - -1.929
     - 0.152
   * - 1.1 ns more setup uncertainty
     - -1.275
     - -88.395
     - 0.152
   * - Trial clock tree, propagated clocks
     - -2.287
     - -83.650
     - -5.759

The placed netlist fails the tightened criterion by 1.275 ns. The worst
endpoints by unit (``build/pnr/reports/worst_by_unit.txt``) are::

    -1.275  u_filter      u_filter.u_fma.s3_magnitude[39]
    -0.793  u_detector
    -0.669  u_correlator  g_lane[*].u_lane.acc_q[17]
    -0.623  u_result      u_result.stored[*]
    -0.544  u_replica
    -0.495  u_scheduler

The worst path runs from ``u_fma.s2_carry[1]`` through about 40 cells to
``s3_magnitude[39]`` and arrives at 12.05 ns against 10.67 ns required. The
multiply-add's third stage needs another register stage or a split of its
carry-propagate add before the trial netlist is good enough.

Read capture registers
----------------------

In the first pass, timing-driven placement pulled the SRAM read capture
registers toward their loads, up to 1,600 um from their dout pins, against
the 27.6 fF (about 100 um) that each pin may drive. The flow now seats each
capture register in front of its pin after global placement. Afterwards
every capture register stands within 33 um of its pin edge.

Trial clock tree
----------------

Four clkbuf_16 repeaters, 600 um apart, carry core_clk from the southwest
port up the west edge and through the west column's middle channel to a
centre buffer, which legalization seats at (1,576, 840) um, below
``u_grid_mem1``. The leaves are the tool's default tree from there. Wires
are estimated on met4.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Budget
   * - Port to centre buffer
     - 2.07 to 2.43 ns
     - 2.2 ns (port 0.2, trunk 2.0)
   * - Insertion delay over core_clk sinks
     - 3.99 to 6.88 ns
     - 3.5 ns
   * - Skew
     - 2.89 ns
     - 0.6 ns

At the slow aged corner each clkbuf_16 stage costs 0.35 to 0.55 ns, so the
trunk alone uses the trunk budget. The leaf tree of the default builder
adds up to 4.5 ns behind the centre, far past the 1.0 ns leaf budget. The
planned H-tree with matched branches to 16 tap buffers, and parallel
buffers on the trunk, are still to be built.

Not run
-------

Global and detailed routing, extraction, the fast corner and the shift mode
were not run. Overflow and DRC counts do not exist yet.
