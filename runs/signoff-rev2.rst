Whole sign-off run on the revised testbench
===========================================

This run took commit 16a28ea, which put the revised testbench in ``tb/`` and
``eco/lock_lost_tb.patch``, in a clean checkout with an empty ``build/``
and ran ``make -j2 signoff SIGNOFF_FLAGS=--record THREADS=8``: synthesis and
layout of releases 1.0, 1.2 and 2.0 and the ECO of release 1.1 to GDS, the
comparison of every level with its released build, the sign-off command on
all four levels one after the other, each level's checks of the project,
the 2.0 hand-off with its checks, and the bench checks. It took
4 h 26 min 46 s of wall time, and its largest process held 10.2 GB. The
target ended with exit status 0: every part passed.

Layouts
-------

Every level came out byte for byte as its released build
(``signoff/released_builds.txt``: the synthesized netlist, ``final.def``,
``final.v`` and ``final.gds``), in about 19 minutes::

    layout_digest: vector_tracker_l32: build/l32/pnr/final.gds equals the released build
    layout_digest: PASS, 4 files equal the released builds

and the same line for each of the other three levels. The layouts judged
here are therefore those of the releases: 1.0 the build of a3d62fd, 1.1 of
617caf9, 1.2 of 47b1260 and 2.0 of 32013ce.

Verdicts
--------

The sign-off command judged every level on the revised testbench, none
kept from a recorded run::

    SIGNOFF PASS vector_tracker: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS vector_tracker_eco1: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS vector_tracker_lp: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS vector_tracker_l32: 31 passed; not applicable: rebuilt, levels, record

Releases 1.2 and 2.0 are signed off for the first time. Each level wrote
its 16 main figures to ``runs/signoff.csv`` (``--record``), and every one
equals the figure recorded before, so the file did not change.

.. list-table::
   :header-rows: 1

   * - Level
     - Wall time of the command
     - Largest process
     - Setup / hold (ns)
     - Power (mW)
   * - 1.0
     - 37 min
     - not sampled
     - +1.222 / +0.094
     - 127.59
   * - 1.1
     - 53 min
     - 8.44 GB
     - +1.222 / +0.090
     - 127.76
   * - 1.2
     - 48 min
     - 8.34 GB
     - +0.958 / +0.076
     - 91.96
   * - 2.0
     - 57 min
     - 8.01 GB
     - +0.785 / +0.077
     - 95.13

The wall time runs from the first file of the command's output folder to
its report. The largest process is the largest resident set among the
run's processes, sampled every 15 seconds from the start of 1.1 on (the
sign-off command's own Python process at each level).

Coverage and mutants
--------------------

Measured at 1.2 and 2.0 in a whole run for the first time, beside the runs
of the revised testbench on a copy of the tree before it was adopted
(runs/bench-rev2.rst):

.. list-table::
   :header-rows: 1

   * - Level
     - Lines / branches, this run
     - Mutants all / control, this run
     - Copy of the tree
   * - 1.0
     - 99.918% (2,431 of 2,433) / 99.782% (917 of 919)
     - 29 of 30 / 19 of 20
     - 99.92% / 99.78%, 29 of 30 / 19 of 20
   * - 1.1
     - 99.918% (2,445 of 2,447) / 99.785% (930 of 932)
     - 29 of 30 / 19 of 20
     - 99.92% / 99.79%, 29 of 30 / 19 of 20
   * - 1.2
     - 99.919% (2,476 of 2,478) / 99.791% (957 of 959)
     - 29 of 30 / 19 of 20
     - 99.92% / 99.79%, 29 of 30 / 19 of 20
   * - 2.0
     - 99.919% (2,476 of 2,478) / 99.791% (957 of 959)
     - 29 of 30 / 19 of 20
     - 99.92% / 99.79%, 29 of 30 / 19 of 20

The bars are 90% of lines and of branches, and 85% and 70% of the mutants
(26 of 30 and 14 of 20). At every level one mutant of the 30 was proved
equivalent and one of the control draw set aside by the command's rule
(103, 104, 105 and 105), and each was redrawn. The lines left uncovered are
``kalman_filter.sv`` lines 1326 and 1327 at every level.

Two mutants survive at every level, with reasoning and no test:

- Mutant 9: the clock of the payload copy's gate inverted at its CLK pin
  (``u_host.u_registers.u_copy_gate``). The payload it copies is stable for
  a cycle around both edges of the copy, so the copy takes the same word on
  either edge. This is reasoning on the RTL, not a proof.
- ``host_rd_req`` never reset (mutant 101 at 1.0, 102 at 1.1, 103 at 1.2
  and 2.0). The one extra grid read that it can ask for after a core reset
  is granted at once, before a new transfer can reach the core, and its
  word goes only to the idle host side. This is reasoning on the RTL, not a
  proof.

Faults
------

Every ``[[fault]]`` failed the bench as it must: ``index_out_of_range`` at
every level (at 1.0 through the bound index checkers, "the command exited
with 2 and printed rtl/pass_scheduler.sv:419"; from 1.1 on in run
``workload`` by the assertion at ``pass_scheduler.sv:647``), and at 1.2 and
2.0 ``read_use_late`` in run ``mixed`` (``grid_accumulator.sv:402``),
``macro_gate_late`` and ``read_gate_current`` in run ``workload`` on the
first result word.

Checks of the project
---------------------

Every check of the project passed on every layout, one after the other
after each level's sign-off:

- 1.0: ``check-trunk`` (449 segments and 2 corner patches on met4 and
  met5 at double width and spacing), ``check-clock-tree`` at ss, tt and ff,
  ``scan-sim`` (16 chains shift their length exactly), ``xcheck`` (no
  unknown control output after reset, on the RTL and on the netlist),
  ``check-floorplan-final``, and ``index-checks-bench`` (every bench run
  with the index checkers bound in).
- 1.1: ``eco-checks``: every 1.0 cell in place (400 decap and fill cells
  removed as listed, 109 patch cells added, 0 start cells moved or
  changed), and the same trunk, clock tree, scan, unknowns and floorplan
  checks.
- 1.2: ``lp-checks``: trunk (596 segments, 6 corner patches), clock tree at
  every corner, scan shift, unknowns, floorplan, the same outline, pins,
  macros and strap ends as 1.0, all nine bench runs in the four-state
  simulator (9 passed) with the self-test of the late read use, and
  equivalence of the routed netlist with the patched RTL (equivalent).
- 2.0: ``l32-checks``: trunk (558 segments, 1 corner patch), clock tree,
  scan shift, unknowns, floorplan, the utilization self-test, the same
  floorplan as 1.0 with its five faults caught, equivalence of the routed
  netlist with the patched RTL (equivalent), the 32-lane cases against
  their generator, and all nine bench runs in the four-state simulator
  (9 passed of 9). ``l32-handoff`` and ``l32-handoff-checks``: every
  hand-off figure within 0.001 ns of the block's, every model arc within
  0.01 ns, and each self-test failed on its bad input.
- Bench checks (``make bench-checks``): ``lock_lost`` passed at 24, 26, 28,
  30 and 32 lanes, each with ``LOST landed: fall cycle 3 clears 2 reads,
  next cycle 2 clears 3 reads``, at least the 3, 1, 1 and 3 that the count
  asks; with ``tests/faults/clear_wins.patch`` it failed at each count with
  "check 5: clear of LOCK_LOST[1] in the change's cycle left it clear";
  ``word-after-reset`` failed ``resets`` with "result_valid high while
  core_rst_n is asserted", ``hold-late`` with "packet 16a10f01 to cut holds
  2 of its 4 words as core_rst_n falls, expected partly taken, its first
  word alone", neither on the watchdog; and the count's self-test failed
  both bad logs.

Release bars
------------

The release bars of the two levels not yet released through them ran on
the same build in the same checkout, one after the other, each with its own
output folder (``signoff run signoff/NAME.toml --release --out ...``). Each
compares the figures with ``runs/signoff.csv``, which the whole run had
written again unchanged:

- ``vector_tracker_lp``, 53 min 45 s, largest process 10.1 GB::

      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF PASS vector_tracker_lp: 32 passed; not applicable: rebuilt, levels

- ``vector_tracker_l32``, 39 min 9 s, largest process 10.2 GB::

      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF PASS vector_tracker_l32: 32 passed; not applicable: rebuilt, levels

Releases 1.0 and 1.1 passed their release bars before (on bea9a91 and
617caf9); all four released levels have now passed them.

What failed
-----------

No check failed in this run, and nothing stands in ``signoff/pending``,
which no longer exists. The largest process of 1.0's sign-off was not
sampled, since the sampling started with 1.1; the whole run's largest, 10.2
GB, bounds it. The Verilator fault that kept 1.2 and 2.0 open is still in
the sign-off's Verilator 5.046; the revised testbench no longer waits on an
event control, so it does not meet it (``tools/README.rst``).
