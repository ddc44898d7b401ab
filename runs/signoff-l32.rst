Whole sign-off run with release 2.0
===================================

This run took commit 32013ce in a clean checkout with an empty ``build/``
and ran ``make -j2 signoff SIGNOFF_FLAGS=--record THREADS=8``: synthesis
and layout of releases 1.0, 1.2 and 2.0 and the ECO of release 1.1 to GDS,
two makes side by side, then the comparison of the three released levels
with their released builds, the sign-off command on release 2.0, and the
project's checks and hand-off on the 2.0 layout. It took 1 h 12 min of wall
time.

Released levels
---------------

Each released level came out byte for byte as the build that its recorded
sign-off judged (``signoff/released_builds.txt``: the synthesized netlist,
``final.def``, ``final.v`` and ``final.gds`` with the GDS write times
zeroed), so none was signed off again::

    layout_digest: PASS, 4 files equal the released builds
    signoff: vector_tracker equals its released build and keeps its recorded sign-off
    signoff: vector_tracker_eco1 equals its released build and keeps its recorded sign-off
    signoff: vector_tracker_lp equals its released build and keeps its recorded sign-off

Those builds are the ones of the whole run on commit 47b1260 and the runs
of the ECO level and release 1.2 again on it from commit b24670d
(runs/signoff-lp.rst): ``SIGNOFF PASS`` at 1.0 (30 checks) and at the ECO
level (31), ``SIGNOFF OPEN`` at 1.2 on its ``tool:`` rows.

Release 2.0
-----------

The sign-off command ended, in 33 min of the run (its 16 main figures
written to runs/signoff.csv)::

    SIGNOFF OPEN vector_tracker_l32 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, record

Every check but those four passed: lock, design, size, structure, equiv,
rtl, crossings, frozen (ports, pins, pin order and outline of 1.2),
placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
parasitics, slack (45 of 45), clocks (22 of 22), electrical, sdc,
constrained, exceptions, goals (12 of 12, power 95.131 mW against at most
100 and the cycle goals) and faults (4 of 4). The four open checks stand
only on rows of ``signoff/pending``:

- bench, 12 of 14: ``toggle_resets`` ends on its watchdog at 7,701.6 us
  (the Verilator fault, ``tool:``), and ``lock_lost`` fails its check 5,
  "no clear landed in the cycle of a fall" (the earlier bench at 32 lanes).
- coverage and mutants stop on ``toggle_resets``.
- gatesim, 12 of 18: ``toggle_resets`` and ``lock_lost`` on both netlists
  from every start, as on the RTL, and ``resets`` on both netlists from the
  second random start alone (the bench's race at the core reset, traced on
  the RTL).

Each fault failed the bench as it must: ``index_out_of_range`` in run
``workload`` (``cfg_slot read at channel 12``), ``read_use_late`` in run
``mixed`` (old power word 1248 used without its read three cycles before),
``macro_gate_late`` and ``read_gate_current`` in run ``workload`` on the
first result word (``10410101`` and ``10a10b01`` for ``10a10f01``).

Setup at ss aged is +0.979 ns in functional mode and +0.785 ns in shift
mode, hold +0.077 ns at ff and +0.165 ns at ss aged, IR drop 0.364% on
``VPWR`` and 0.362% on ``VGND`` (6.56 mV), and the power at the workload
run ``test=workload,cases=cases_l32`` 95.13 mW.

The 2.0 layout of this run is the same, byte for byte, as the build of
commit 7842e9b, whose first whole run (``make signoff`` from a clean
checkout of that commit, 1 h 16 min) ended ``SIGNOFF FAIL`` on the
gate-level ``resets`` run, before its row was listed, and stopped its
project checks when the hand-off and its checks ran side by side. Its
spare flip-flops also failed the chain tracer of the shift simulation.
Commits 130323f, f5c0225 and 32013ce listed the row, let the tracer list
the spares and ran the checks one at a time; this run is the one the
records and the README cite.

Power by class
--------------

From sign-off's instance table (``power/instances.tsv``) of each run,
``scripts/power_classes.py``, typical corner, the workload run over its
whole length (``test=workload`` at 1.2, ``test=workload,cases=cases_l32``
at 2.0). Layouts 1 and 2 are the attempts of runs/l32-layout.rst, run with
``--only power`` on copies of the configuration that named them.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2, mW
     - Layout 1, mW
     - Layout 2, mW
     - Layout 3 (2.0), mW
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

The spare cells take 0.31 to 0.32 mW in each layout, in their flip-flops,
which the clock reaches every cycle; their other cells have constant
inputs. Layouts 1 and 2 spent 0.9 mW more in the trunk and its taps than
layout 3, for the trunk branches to the clusters in the south and west
strips, and less in delay cells.

Margins against 1.2
-------------------

Sign-off's figures at 2.0 come from this run, the clock figures from
``make l32-check-clock-tree`` on its layout; those of 1.2 from the run on
47b1260 (runs/signoff-lp.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.2
     - Release 2.0
   * - setup slack, ss aged, func / shift
     - 0
     - +0.958 / +2.621 ns
     - +0.979 / +0.785 ns
   * - hold slack, ff fresh / ss aged
     - 0
     - +0.076 / +0.111 ns
     - +0.077 / +0.165 ns
   * - ``core_clk`` insertion, ss aged / tt / ff, SRAM clock pins among
       the sinks
     - 3.5 ns
     - 3.381 / 1.731 / 1.175 ns
     - 3.335 / 1.713 / 1.167 ns
   * - ``core_clk`` skew, ss aged / tt / ff
     - 0.6 ns
     - 0.548 / 0.292 / 0.211 ns
     - 0.521 / 0.275 / 0.200 ns
   * - transition on the tree, ss aged
     - 0.5 ns
     - 0.477 ns
     - 0.432 ns
   * - clock-pin slew, typical
     - 150 ps
     - 141 ps
     - 138 ps
   * - static IR drop, ``VPWR`` / ``VGND``
     - 2%
     - 0.36% / 0.35%
     - 0.364% / 0.362% (6.56 mV)
   * - power at the workload, typical
     - 100 mW (goal)
     - 91.96 mW
     - 95.13 mW
   * - trunk check
     - no fault
     - 596 segments, no fault
     - 558 segments, no fault

The shift mode's worst setup path is now the raw ``core_rst_n`` through
the scan bypass to the reset pins of the fourth correlator group
(``u_correlator.shift_g[3]``), 11.56 ns of its 12 ns bound through the
bypass multiplexer and 41 buffers of the reset's repair tree, into the
group that 32 lanes add. Where that group's registers stand was not
traced. The shift mode's worst path was +2.621 ns at 1.2. Insertion,
skew and transition improved with the smaller trunk (66 nets against 70).
The balancing stage stopped at 0.521 ns at ss, short of its own 0.5 ns
goal, as at 1.2.

Cells added between synthesis and the routed layout
---------------------------------------------------

``scripts/cell_growth.py`` on each build:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2
     - Release 2.0
   * - synthesized standard cells
     - 36,653
     - 40,179
   * - removed or replaced after synthesis
     - -491
     - -749
   * - spare cells and their ties
     - 0
     - 1,045
   * - clock tree buffers and inverters
     - 1,697
     - 1,613
   * - of which clock delay cells
     - 793
     - 567
   * - clock gate copies
     - 1,805
     - 1,859
   * - buffers from timing-driven placement
     - 7,676
     - 8,205
   * - slew, load and fanout repair
     - 684
     - 514
   * - port buffers
     - 145
     - 144
   * - cells remapped by setup repair
     - 348
     - 433
   * - hold buffers
     - 737
     - 570
   * - antenna diodes and buffers
     - 243
     - 227
   * - scan output gates and buffers
     - 32
     - 32
   * - tie cells
     - 51
     - 54
   * - placed standard cells
     - 49,580
     - 54,126

The hold buffers follow the balancing stage's delay cells at both
releases, not the gated SRAM clocks (runs/lp-hold-buffers.rst): at 2.0,
405 of the 570 are on scan shift paths, 139 on register paths, 26 on input
ports and none on an SRAM path.

Project checks
--------------

The project's checks on the 2.0 layout and its hand-off, in the same run
(``make l32-checks``, ``l32-handoff``, ``l32-handoff-checks``, one at a
time)::

    check_trunk: PASS (558 segments and 1 corner patches on met4 and met5 ...)
    check_clock_tree: ss, tt, ff: PASS
    scan_chains: 95 spare flops stand off the chains, spare_000_09 .. spare_094_09
    scan_shift_tb: PASS, 16 chains shift their length exactly
    x_after_reset_tb: PASS, no unknown control output after reset        RTL and netlist
    check_floorplan: PASS                                                 46.65%, 95 clusters
    l32-check-utilization-selftest: 1.0's cell area failed the check as it must
    check_same_floorplan: PASS ... 174 pins ..., 10 blocks, ... (380 strap ends)
    equivalence checker: EQUIVALENT                                       routed netlist against the patched RTL
    l32-netlist-toggle-resets: synth: BENCH PASS; final: BENCH PASS
    cases-check: PASS, tests/cases and tests/cases_l32 are as the generator writes them
    l32-bench-sim: 8 passed, 1 failed of 9 runs                           lock_lost, listed
    l32-lock-lost-sweep: PASS, clears landed in the cycle of a fall and left the flag set
    l32-lock-lost-sweep-selftest: the clear that wins failed the run as it must
    spare_list: 1045 spare cells in 95 clusters written to build/l32/handoff/vector_tracker_spares.csv
    check_handoff_timing: PASS, every figure within 0.001 ns of the block's and 0.001 ns of sign-off's
    check_model_arcs: PASS, every arc within 0.01 ns of the block's
    check-handoff-timing-selftest, check-models-selftest: each fault failed as it must

Only ``l32-bench-sim`` failed, on ``lock_lost``, which ``signoff/pending``
lists (row ``l32-bench-sim``), so ``make signoff`` exited with status 2.
The trunk needed two repair rounds (4 faults before each in this run's
logs, none after). The clock tree check read, at ss aged, tt and
ff: insertion 3.335, 1.713 and 1.167 ns, skew 0.521, 0.275 and 0.200 ns,
tree transition 0.432 ns at ss, and a clock-pin slew of 0.138 ns at tt
with none of the 9,488 pins over 150 ps.

Not run in this record: the release bars of the sign-off command, since
rows stand open; ``make l32-spare-trial`` ran from the working tree on
commit 107bede (five clusters: flow checks, structure 7 of 7, equiv 6 of
6, early 5 checks passed, and the equivalence checker found the trial
netlist EQUIVALENT to the 1.2 RTL).
