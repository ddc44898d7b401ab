Whole sign-off runs of release 2.2
==================================

Release 2.2 has a sign-off level of its own, ``vector_tracker_l32_fix``.
Its whole runs were made from a clean checkout with an empty ``build/``,
the released levels left as they are. ``make signoff`` over all six levels
(about seven hours) was not run.

First run: 6c1e06f
------------------

The first run took commit 6c1e06f and ran ``make signoff-l32-fix
SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=12``: synthesis and layout
of 2.2 at eight threads, the sign-off command on the level, then the
project's checks of the layout, its hand-off with checks and the tests of
the mends. CI ran beside it on three threads. The layout's netlist,
``final.def``, ``final.v`` and ``final.gds`` equal byte for byte the build from which the picture, the partial sign-off and the
layout record's figures came (``runs/l32-fix-layout.rst``). The command
took 53 minutes and ended::

    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/l32/pnr/final.def
    ERROR faults       6 of 8 items passed, 849 s
            error reset_recovery_old: patch exited with 1: 2 out of 2 hunks FAILED
            error code_write_unordered: patch exited with 1: 1 out of 1 hunk FAILED
    SIGNOFF FAIL vector_tracker_l32_fix (not signed off): 29 passed; failed: frozen, faults; not applicable: rebuilt, levels, record

Both failures were faults of the configuration. The frozen check compares
the pins with the 2.0 layout, which ``make signoff`` builds but this
target did not. The two new fault patches were written against the 2.2
source tree (``rtl/...``), while the command plants a fault at the
project's root, where ``rtl/`` holds the 1.0 sources. Commit 2438e38 builds
the 2.0 layout in the target and makes both faults patches of
``l32_fix/faults_rtl.patch``, as 2.1's are of its RTL patch; each, applied
and rebuilt, gives the RTL that the source-level patch gave.

Every other check passed. ``--record`` wrote the level's 16 main figures
to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.2
     - 2.1
   * - setup slack, ss aged, worst mode
     - +0.254 ns
     - +0.786 ns
   * - hold slack, ff
     - +0.086 ns
     - +0.077 ns
   * - power at the workload
     - 96.20 mW
     - 95.13 mW
   * - pass / epoch / filter cycles
     - 1,056 / 38,030 / 7,746
     - 1,056 / 38,030 / 7,746
   * - cells at synthesis
     - 39,617
     - 39,467
   * - timed endpoints
     - 46,011
     - 45,711
   * - wire length
     - 4.197 m
     - 4.099 m

Coverage was 99.92% of lines and 99.794% of branches, mutants 29 of 30 and
19 of 20 in control logic (survivors 9 and 103, as at every level), IR drop
0.368% on VPWR (6.63 mV), DRC and LVS clean, and gatesim passed all twelve
runs on both netlists from every start. The bench noted that its twelve
runs took 40 s in all, the time over which it calls gatesim and mutants
slow; ``reset_recovery`` and ``code_write_fetch`` add about 4 s to the ten
runs of 2.1.

The project's checks after the command all passed on the build: trunk (720
segments), clock tree at ss, tt and ff, scan shift through 16 chains,
unknowns after reset on the RTL and the netlist, the floorplan rules, the
same floorplan as 1.0 with its self-test, equivalence of the routed netlist
with the patched RTL, all twelve bench runs in the four-state simulator
(``l32-fix-bench-sim: 12 passed, 0 failed``), the hand-off and its checks
with their self-tests, and the tests of the mends. By the time the tests
ran, the checkout had moved to 2438e38, so the fault targets took the
patches in their new form::

    l32-fix-tests-2.2: PASS, reset_recovery, code_write_fetch and the crossing unit bench pass on 2.2
    l32-fix-tests-on-2.1: PASS, each test fails on 2.1 for its fault
    l32-fix-tests-faults: PASS, each fault patch fails its test
    l32-fix-tests-expect-selftest: PASS, only the logs with the expected failures pass

The target took 2 h 9 min and exited with status 2, for the sign-off
command's failure alone; its largest process held 10.2 GB.

Second run: 2438e38
-------------------

The checkout was moved to commit 2438e38, whose changes touch no input of
the layout, and the 2.0 layout was built in it (it equals its released
build, ``layout_digest: PASS, 4 files equal the released builds``). Then
the whole sign-off with the release bars ran on the first run's build::

    signoff run signoff/vector_tracker_l32_fix.toml -j 12 --release

    PASS  frozen       4 of 4 items passed, 236 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       8 of 8 items passed, 1472 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vector_tracker_l32_fix: 32 passed; not applicable: rebuilt, levels

It took 1 h 1 min 33 s, with CI on three threads beside it, and its largest
process held 10.2 GB. Every other group passed as in the first run with
the same figures, and the record check matched them with the rows that run
wrote. The build judged is recorded as released in
``signoff/released_builds.txt``; ``make signoff`` and ``make
signoff-l32-fix`` compare 2.2 with it.
