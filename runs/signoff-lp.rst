Whole sign-off run of the three levels
======================================

This run took commit 47b1260 in a clean checkout with an empty ``build/``
and ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=5``:
synthesis and layout of release 1.0 to GDS, the ECO of release 1.1,
release 1.2's patched sources, synthesis and layout, the sign-off command
on the three levels side by side on 5 threads each, then the project's
checks on each layout. It took 1 h 18 min of wall time.

The builds came out byte for byte as before: the 1.0 and 1.1 layouts as
the released builds of commits a3d62fd and 617caf9 (``final.def``
compared), and the 1.2 layout as the working build of the same flow
(``final.def`` sha256 2c5ad783...). The sign-off command ended::

    SIGNOFF PASS vector_tracker: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF FAIL vector_tracker_lp (not signed off): 27 passed; failed: coverage, mutants, gatesim; open: bench; not applicable: rebuilt, levels, record

The ECO level did not finish: with the three levels side by side the
machine's 47 GB ran out, the router's checker of its routing check was
killed (``openroad exited with -9``), and the rest of that level's run was
stopped. ``make signoff`` now runs the levels one after the other. At
release 1.2 the gate-level runs, coverage and mutants failed on the same
bench run as the open bench item, ``toggle_resets``, for which commit
47b1260 listed only the bench row; commits 738742b and b24670d add the
rows of coverage, mutants and gatesim with the same ``tool:`` reason and
the four-state gate-level run that stands in for the last.

On the same build, with the checkout moved to commit b24670d (which
changes no input of the layouts), the ECO level and release 1.2 were run
again, each with ``--record``:

::

    SIGNOFF PASS vector_tracker_eco1: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF OPEN vector_tracker_lp (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, record

The ECO level took 1 h 20 min on 4 threads beside the rest, release 1.2
52 min on 8. Each wrote its 16 recorded figures to runs/signoff.csv; the
1.0 and ECO rows are unchanged from the run on 617caf9, and the 1.2 rows are
new. At 1.2 the only items open are the run ``toggle_resets`` in the bench
and in both gate-level runs, and the coverage and mutant checks that stop
on it, each with its ``tool:`` row in ``signoff/pending``. Both faults of
the level failed the bench as they must: ``read_use_late`` in run
``mixed`` on the ``valid5`` assertion (old power word 936 used without its
read three cycles before), ``index_out_of_range`` in run ``workload`` on
the index assertion of ``cfg_slot``.

The project's checks on the three layouts, in the same run::

    check_trunk: PASS (449 segments and 2 corner patches ...)            1.0 and 1.1
    check_trunk: PASS (596 segments and 6 corner patches ...)            1.2
    check_clock_tree: ss, tt, ff: PASS                                    each layout
    scan_shift_tb: PASS, 16 chains shift their length exactly             each layout
    x_after_reset_tb: PASS, no unknown control output after reset         each level, RTL and netlist
    check_floorplan: PASS                                                 each layout
    index_checks bench: PASS, 8 runs of design.json                       1.0
    check_eco_cells: 400 decap and fill cells removed as listed, ... PASS 1.1
    check_same_floorplan: PASS ... 174 pins ..., 10 blocks, ... (380 strap ends)  1.2
    9 passed, 0 failed                                                    lp-bench-sim
    lp-bench-sim-selftest: the late read use failed the bench as it must
    eqcheck: Verdict: EQUIVALENT (exit 0)                                 1.2 routed netlist and patched RTL
    lp-netlist-toggle-resets: synth: BENCH PASS, final: BENCH PASS        1.2, run on the same build

The lines are shortened; the last was run on the same build after the
run, from commit b24670d, as was the same-floorplan check's fault test on
the 1.2 layout (``make lp-check-same-floorplan-selftest``: all 5 faults
caught). The hand-off views of 1.2 were built on the same build after the
run (``make lp-handoff lp-handoff-checks``): every worst slack of the
hand-off files equals sign-off's, the models lie within 2.3 ps of the
block, and each self-test failed on its bad input.

Release 1.2 against 1.1
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - power at the workload (goal 100 mW)
     - 127.8 mW
     - 91.96 mW
   * - setup, ss aged, func / shift
     - +1.222 / +2.762 ns
     - +0.958 / +2.621 ns
   * - hold, ff / ss aged
     - +0.090 / +0.244 ns
     - +0.076 / +0.111 ns
   * - static IR drop, VPWR / VGND
     - 0.51% / 0.51%
     - 0.36% / 0.35%
   * - core_clk insertion, ss / tt / ff
     - 3.170 / 1.651 / 1.138 ns
     - 3.381 / 1.731 / 1.175 ns
   * - core_clk skew, ss / tt / ff
     - 0.504 / 0.283 / 0.218 ns
     - 0.548 / 0.292 / 0.211 ns
   * - tree transition, ss
     - 0.448 ns
     - 0.477 ns
   * - clock-pin slew, tt
     - 0.140 ns
     - 0.141 ns
   * - placed cells, synthesized cells
     - 48,063, 36,597
     - 49,580, 36,653
   * - bench pass, epoch and filter cycles
     - 1,048, 37,760, 7,746
     - 1,048, 37,760, 7,746
   * - DRC, LVS
     - clean
     - clean

Setup, hold, insertion, skew and the tree transition all move toward their
limits and stay within them; IR drop falls with the power. The clock
figures are ``make lp-check-clock-tree`` on the routed layout.

The SRAM selects' setup slack at ss, aged, from the flow's extraction
(``make lp-select-slack``), at the macro's chip select and, at 1.2, at the
GATE pin of the gate that clocks it:

.. list-table::
   :header-rows: 1

   * - Select
     - 1.1, chip select
     - 1.2, chip select
     - 1.2, gate enable
   * - grid port 1 (read), five macros
     - 1.457 to 3.097 ns
     - 2.494 to 3.170 ns
     - 1.999 to 2.386 ns
   * - grid port 0 (dump write), five macros
     - 3.673 to 5.200 ns
     - 2.123 to 5.040 ns
     - 1.776 to 4.168 ns
   * - covariance port 0 / port 1
     - 6.620 / 9.911 ns
     - 3.008 / 9.343 ns
     - 2.847 / 9.061 ns
   * - code stores, ports 0 and 1
     - 9.610 to 10.728 ns
     - 6.853 to 10.162 ns
     - 6.435 to 9.704 ns
   * - sample buffers, port 1
     - 10.432 to 10.631 ns
     - 10.298 to 10.572 ns
     - 9.249 to 10.128 ns

The gate's enable ends one clock stage ahead of the macro's pin, which
costs 0.14 to 1.07 ns against the macro's own select in the same layout;
the new layout moved the rest. The worst select, grid memory 0's dump write at its
gate (+1.776 ns), is above the block's worst path (+0.958 ns).

Cells added between synthesis and the routed layout (``scripts/cell_growth.py``
on each build):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0
     - Release 1.2
   * - synthesized standard cells
     - 36,631
     - 36,653
   * - removed or replaced after synthesis
     - -481
     - -491
   * - clock tree buffers and inverters
     - 1,107
     - 1,697
   * - clock gate copies
     - 1,759
     - 1,805
   * - buffers from timing-driven placement
     - 7,531
     - 7,676
   * - slew, load and fanout repair
     - 620
     - 684
   * - port buffers
     - 144
     - 145
   * - cells remapped by setup repair
     - 339
     - 348
   * - hold buffers
     - 118
     - 737
   * - antenna diodes and buffers
     - 138
     - 243
   * - scan output gates and buffers
     - 32
     - 32
   * - tie cells
     - 16
     - 51
   * - placed standard cells
     - 47,954
     - 49,580

The clock tree grew by the balancing stage's 793 delay cells, and hold
repair added 619 buffers more than at 1.0; which paths took them was not
traced. The power by class is in ``runs/lp-power.rst``.
