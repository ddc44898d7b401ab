First whole sign-off runs
=========================

Two whole runs of the sign-off command (``signoff run
signoff/vector_tracker.toml -j 8``) were made on layouts built by
``make THREADS=8 all``, both modes at every corner, with the power sources
at the strap ends on the block edge and the workload from the bench's
``test=workload`` run. The SRAMs have a typical view only, so every timing
figure through them is an estimate.

First run
---------

The first run took the build of commit ea621a2 (the clock tree of
``runs/clock-tree-rebuild.rst``) while the bench was being edited in the
working tree. It ended::

    SIGNOFF FAIL vector_tracker (not signed off): 25 passed; failed: gatesim, power, ir, clocks, record
    fail slew/func/tt_025C_1v80: 259.68 ps (at most 150), u_filter.u_registers.g_word[10].word[9]$_DFF_P_/CLK; 4312 of 8843 pins over
    fail port_skew/func/ss_100C_1v60/pclk: 1.1148 ns (at most 0.75), u_host.u_frontend.pending$_DFF_PP0_/CLK at 0.7285, mean 1.843; 4 of 87 port registers over
    fail port_skew/shift/ss_100C_1v60/sample_clk: 1.975 ns (at most 1.5), u_capture.fresh$_DFFE_PP1P_/CLK at 2.821, mean 4.796; 8 of 12 port registers over
    error run: the bench does not build: %Error: tb/tests_reset.svh:201:15: syntax error, unexpected cell

gatesim, power and ir could not build the bench, because an unfinished
edit in the working tree used ``cell``, a keyword, as a variable name. The
edit was finished before it was committed. The clock failures were the
leaves (clock gates and buffers balanced down to their smallest sizes) and
the pclk and sample_clk trees that the tree builder made in separate gated
branches. ``runs/clock-leaves.rst`` records the fix. ``record`` failed
because ``runs/signoff.csv`` did not exist yet.

Second run
----------

The second run took the build of commit a09cc24, with the leaves of
``runs/clock-leaves.rst``, in a clean checkout of that commit, and wrote
``runs/signoff.csv`` (``--record``). It ended::

    SIGNOFF PASS vector_tracker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup slack, ss aged (func / shift)
     - 1.252 ns
     - 1.391 / 3.611 ns
   * - hold slack, ff fresh / ss aged
     - 0.039 ns / not read
     - 0.063 / 0.176 ns
   * - clock-pin slew, tt
     - 259.7 ps
     - 133.8 ps
   * - placed cells / cell area
     - not read / 530,250 um2
     - 47,650 / 550,054 um2
   * - power / IR drop
     - not run
     - 121.8 mW / 0.49% (8.8 mV)
   * - lines / branches covered
     - passed
     - 99.9% / 99.8%
   * - mutants caught, all / control
     - passed
     - 93% / 90%
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - wall time / largest process
     - 34 min 50 s / 9.3 GB
     - 34 min 21 s / 9.4 GB

The whole run takes about 35 minutes on 8 threads, of which DRC is about
10 minutes at the end, and its largest process holds under 10 GB, far from
the machine's 48 GB. The sparse core (6.48 mm2, 49% utilization at
sign-off with taps and the tree) keeps the fill and tap counts within that.

The project's own checks on the second layout
----------------------------------------------

``make check-clock-tree`` (the latest sink over every register and SRAM
clock pin, extracted, with the end-of-life derate at ss)::

    check_clock_tree: ss: insertion 3.910 ns at u_filter.u_registers.g_word\[5\].word\[11\]$_DFF_P_/CLK (limit 3.5)
    check_clock_tree: ss: skew 0.826 ns (limit 0.6)
    check_clock_tree: ss: transition 0.592 ns at clock_trunk_root_1_1_1/A (limit 0.5)
    check_clock_tree: tt: PASS
    check_clock_tree: ff: PASS

The sign-off command's own clock figures are lower (mean arrival 3.06 ns
and register skew 0.72 ns at ss), because it counts registers only and
reads the mean arrival; the project's script takes the latest sink with
the SRAM clock pins included, as the targets state.

``make check-trunk`` finds 5 faults, all pieces that the router tapered to
the default rule near crowded inverters. ``make scan-sim`` shifts all 16
chains of the final netlist their exact length, and ``make xcheck`` finds no
unknown control output after reset on the RTL or the netlist. These four
items stand in ``signoff/pending``.
