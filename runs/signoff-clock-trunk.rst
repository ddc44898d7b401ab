Whole sign-off run with the Steiner trunk
=========================================

This run took commit a3d62fd in a clean checkout with an empty ``build/``
and ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8``: synthesis,
floorplan, placement, the clock trees of ``runs/clock-trunk.rst`` (trunk F),
routing, the balancing stage, finishing, the ECO round and the GDS, then the
whole sign-off command and the project's own checks (``check-trunk``,
``check-clock-tree``, ``scan-sim``, ``xcheck``). It took 37 min 46 s of
wall time, and its largest process held 9.45 GB. The SRAMs have a typical
view only, so every timing figure through them is an estimate.

The sign-off command ended::

    SIGNOFF PASS vector_tracker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the project's checks::

    check_trunk: 2 corner patches lie inside double-width metal
    check_trunk: PASS (449 segments on met4 and met5 at double width and spacing)
    check_clock_tree: ss: insertion 3.166 ns at u_filter.u_registers.g_word\[27\].word\[13\]$_DFF_P_/CLK (limit 3.5)
    check_clock_tree: ss: skew 0.500 ns (limit 0.6)
    check_clock_tree: ss: transition 0.448 ns at clock_trunk_14_twin/A (limit 0.5)
    check_clock_tree: tt: clock-pin slew 0.140 ns at u_replica.run_cycle[8]$_DFFE_PP0P_/CLK (limit 0.150), 0 of 8863 pins over
    check_clock_tree: tt: insertion 1.648 ns, skew 0.280 ns, transition 0.262 ns: PASS
    check_clock_tree: ff: insertion 1.136 ns, skew 0.217 ns, transition 0.196 ns: PASS
    scan_shift_tb: PASS, 16 chains shift their length exactly
    x_after_reset_tb: PASS, no unknown control output after reset

The tt and ff lines are shortened from the check's three lines each.

.. list-table:: Against the first whole sign-off run
   :header-rows: 1

   * - Figure
     - First run (a09cc24, H-tree)
     - This run (a3d62fd, Steiner trunk)
   * - core_clk insertion, ss aged / tt / ff
     - 3.910 / 1.987 / 1.351 ns
     - 3.166 / 1.648 / 1.136 ns
   * - core_clk skew, ss aged / tt / ff
     - 0.826 / 0.394 / 0.266 ns
     - 0.500 / 0.280 / 0.217 ns
   * - clock transition on the tree, ss aged
     - 0.592 ns
     - 0.448 ns
   * - trunk check
     - 5 faults
     - pass
   * - setup slack, ss aged, func / shift
     - 1.391 / 3.611 ns
     - 1.222 / 2.771 ns
   * - hold slack, ff fresh / ss aged
     - 0.063 / 0.176 ns
     - 0.094 / 0.240 ns
   * - clock-pin slew, tt (sign-off)
     - 133.8 ps
     - 128.9 ps
   * - placed cells / cell area
     - 47,650 / 550,054 um2
     - 47,954 / 558,272 um2
   * - power / IR drop
     - 121.8 mW / 0.49%
     - 127.6 mW / 0.51% (9.2 mV)
   * - coverage, lines / branches
     - 99.9% / 99.8%
     - 99.9% / 99.8%
   * - mutants, all / control
     - 93% / 90%
     - 97% / 90%
   * - DRC, router violations
     - 0 / 0
     - 0 / 0

The worst setup-side check at ss is now a recovery check from the core
reset synchronizer (``u_core_reset.stage[1]``) to a filter register, 0.17 ns
less than the first run's worst setup slack; the two runs' worst paths were
not compared further. Clock power is 25.8 mW of the 127.6 mW, with the
inverter pairs and the delay cells that the balancing adds. The bench's
stimulus changed after a09cc24, and the mutant figure rose from 93% to 97%;
which change caught the extra mutant was not examined. Both figures are over
the 85% and 70% bars.

The run wrote ``runs/signoff.csv`` with ``--record``, so its ``record``
check compared nothing. No check was skipped or waived.
