CI steps and their summary
==========================

``make ci`` runs ``scripts/ci.sh``, which runs these steps in order, each
with its log in ``build/ci/logs``, and ends with one line
``ci: N passed, M failed``. It exits non-zero if any step failed. A step
that cannot run because an earlier one failed counts as failed.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Time (s)
   * - model
     - ``python3 -m pytest -q tests/model``
     - 7
   * - signoff
     - ``signoff run ... --only lock,design,bench,mutants -j 8``; PASS, OPEN
       or PARTIAL passes
     - 333
   * - flow
     - ``make ci-flow``: synthesis, floorplan, global placement with the
       scan chains, the flow's constraint, macro and supply checks
     - 78
   * - equivalence
     - ``make equivalence`` on the netlist of the flow
     - 16
   * - early
     - ``signoff run ... --early build/ci/pnr/global.def``
     - 108
   * - floorplan
     - ``scripts/check_floorplan.py`` on the floorplan and placed DEFs
     - 4
   * - xcheck
     - ``make xcheck-rtl``
     - 1

The whole run took 9 minutes 7 seconds on 8 threads pinned to 8 cores of
the 15, in the working tree of the repository. The equivalence step passed
in 16 s, and the run ended with::

    ci: step early: SIGNOFF PARTIAL vector_tracker (not signed off): 5 passed; ...
    ci: failed steps: signoff
    ci: 6 passed, 1 failed

The signoff step failed on the testbench, not on the flow: three bench runs
fail on this RTL (``test=resets`` and ``test=apb_map`` read 0x00000002 from
the CTRL register at reset where the testbench expects 0, and
``test=timebase`` differs from the model at packet 27), so the mutant run
cannot start, and the pending row for ``test=timebase`` covers a run that
fails in another way than it states. The testbench files were being edited
at the time, uncommitted.

After the testbench and the CTRL reset value were committed, the same
command on the repository passed every step in 10 minutes 55 seconds on 8
threads::

    ci: step signoff: SIGNOFF PARTIAL vector_tracker (not signed off): 4 passed; ...
    ci: step signoff passed in 471 s
    ci: step flow passed in 62 s
    ci: step early passed in 95 s
    ci: 7 passed, 0 failed

The equivalence step passed in 18 s. Lock, design, bench and mutants passed
in the signoff step.

A broken constraint
-------------------

A copy of the working tree with the result stream's input delay on a port
that does not exist (``get_ports result_ready_in`` in
``constraints/func.sdc``) was run the same way. The flow stopped in its
constraint check (``checks: the constraints leave gaps``), so the
equivalence, early and floorplan steps could not run and counted as failed::

    input result_ready has no delay
    ci: step early FAILED, it cannot run without the placed DEF
    ci: step floorplan FAILED, it cannot run without the placed DEF
    ci: 2 passed, 5 failed

``make ci`` exited with status 2, with signoff, flow, equivalence, early and
floorplan listed as the failed steps. In the copy the lock check had nothing to
compare and was not applicable, and the signoff step failed on the same
bench runs as above.

The step was called after its tool at the time of these runs. The lines
that name it are kept as printed in *CI log excerpts* in the tools folder.

Release 1.2 steps
-----------------

``make ci`` gained the steps of release 1.2: its patched sources, the
sign-off of its sources and bench side by side with the other levels,
all nine bench runs in the four-state simulator with the read-use
self-test, its synthesis and early sign-off, and its check after reset.
Through ``.ci/run`` from a clean worktree of commit b24670d, with an empty
home and ``THREADS=4``, every step passed in 57 min::

    ci: step lp_signoff: SIGNOFF PARTIAL vector_tracker_lp (not signed off): 2 passed; open: bench, coverage, mutants; ...
    ci: step lp_bench_sim passed in 56 s
    ci: step lp_early passed in 38 s
    ci: step lp_xcheck passed in 3 s
    ci: 20 passed, 0 failed

The 1.2 sign-off step is open, not failed, on the rows of
``signoff/pending``: its bench run ``toggle_resets`` never ends in
Verilator, and coverage and mutants stop on it.

Release 2.0 steps
-----------------

``make ci`` gained the steps of release 2.0: its patched sources, the
sign-off of its sources and bench, started beside 1.2's since both stop
their coverage and mutant checks within minutes, the 32-lane cases against
their generator with the self-test, all nine bench runs in the four-state
simulator (``l32-bench-sim-listed``, which takes ``lock_lost`` as the miss
that ``signoff/pending`` lists), the swept ``lock_lost`` run with its
self-test, its synthesis and early sign-off, and its check after reset.
The simulator now runs on two threads a run, where it took every core.
Through ``.ci/run`` from a clean worktree of commit 32013ce, with an empty
home and ``THREADS=4``, every step passed in 41 min 47 s, while the whole
sign-off run of runs/signoff-l32.rst shared the machine (8 threads)::

    ci: step signoff passed in 874 s
    ci: step eco_signoff passed in 1270 s
    ci: step lp_signoff passed in 867 s
    ci: step l32_signoff: SIGNOFF PARTIAL vector_tracker_l32 (not signed off): 2 passed; open: bench, coverage, mutants; ...
    ci: 26 passed, 0 failed

An earlier run on commit 13bfe93, under a heavier load, took 49 min 52 s
and failed its one step ``l32_bench_sim`` on ``lock_lost``, before the
step took the listed miss: ``ci: 25 passed, 1 failed``.

Since commit 16a28ea the step ``l32_bench_sim`` runs ``l32-bench-sim``, in
which all nine runs must pass, and the swept ``lock_lost`` run is gone.

Bench checks step
-----------------

``make ci`` runs the step ``bench_checks`` on the tree's own patched
sources, two checks at a time: ``lock_lost`` at 32 lanes with its count of
landed probes (``lock-lost-lanes-32``) and with a clear that wins over a
fall (``lock-lost-clear-wins-32``), both ``resets`` faults
(``resets-faults``: a word still offered after ``core_rst_n`` falls, and a
hold of ``result_ready`` that comes a cycle late), and the self-test of the
count of landed probes (``landed-probes-selftest``). ``make bench-checks``
runs the same at every lane count from 24 to 32, and ``make signoff`` runs
it last. Through ``.ci/run`` from a clean worktree of commit fdcffda (the
tree of 16a28ea with the tools notes), with an empty home and
``THREADS=4``, every step passed in 1 h 25 min 52 s, its largest process
2.3 GB. The machine ran the whole sign-off run of 16a28ea at 8 threads and
two other jobs at the same time (load average 6 to 12 on 15 cores), so the
time is that of a busy machine. The sign-off steps of 1.2 and 2.0 now run
coverage and mutants to the end, which they stopped early on the earlier
bench, and take as long as those of 1.0 and 1.1. The bench checks took
16.7 minutes, most of it in four Verilator builds of the bench::

    ci: step signoff passed in 1292 s
    ci: step index_checks passed in 332 s
    ci: step eco_signoff passed in 1965 s
    ci: step lp_signoff passed in 1849 s
    ci: step lp_bench_sim passed in 23 s
    ci: step l32_signoff passed in 1868 s
    ci: step l32_bench_sim passed in 12 s
    ci: step bench_checks passed in 999 s
    ci: 27 passed, 0 failed

Commit 969a9ac then added release 2.1's steps: its sources, its sign-off of
lock, design, bench, coverage and mutants beside 1.2 and 2.0, the check of
the ``lock_ratio_reset`` cases with its self-test, its synthesis with the
early sign-off, and unknown outputs after reset on its RTL. Each was run
alone on the same tree first. Then ``.ci/run`` from a clean worktree of
commit 6484801, with an empty home and ``THREADS=4`` on a quiet machine,
passed all 33 steps in 1 h 13 min 41 s, its largest process 2.6 GB
(``ci: 33 passed, 0 failed``; sign-off steps 968, 1512, 1527 and 1811 s at
1.0, 1.1, 2.0 and 2.1, bench checks 837 s).

CI is far over its 20-minute aim. The mutant runs of the four levels take
most of it, and are kept, since they are the only check of the bench's
strength on every landing.

Before commit 16a28ea the step in its place ran the revised testbench on a
copy of the tree: the sign-off command's design and bench groups at
release 2.0, and the self-test of the count of landed ``lock_lost``
probes. Through ``.ci/run`` from a clean worktree of commit e81a853, with
an empty home and ``THREADS=4``, every step passed in 52 min 28 s, 10 min
41 s more than on 32013ce. That step took 9 min 18 s, most of it in the
Verilator build of the revised bench, and for its first half hour the
machine also ran the project's other bench builds::

    ci: step signoff passed in 859 s
    ci: step eco_signoff passed in 1272 s
    ci: step lp_signoff passed in 918 s
    ci: step l32_signoff passed in 924 s
    ci: step bench_rev2 passed in 558 s
    ci: 27 passed, 0 failed

An earlier run on commit 3d909f2, before the revised bench's README had
landed, failed that step in 1 s: the revised ``lock_lost`` patch did not
apply to the earlier README (``2 out of 5 hunks FAILED``), and ``ci: 26
passed, 1 failed`` after 62 min 31 s under a load average near 20. A run on
613fb48 before it was stopped when its sign-off steps were ended by mistake
with other runs, and is not counted.

With release 2.2 (commit 6c1e06f), CI gained the level's sign-off of its
sources and bench (``l32_fix_signoff``), the tests of its mends on 2.2 with
the judges' self-test (``l32_fix_tests``), its synthesis with early
sign-off and its unknowns-after-reset check. Through ``.ci/run`` from a
clean worktree of 6c1e06f, with an empty home and ``THREADS=3``, every
step passed in 2 h 30 min, while both whole sign-off runs of the 2.2 level
ran beside it on 12 cores, so the times are no measure of CI alone::

    ci: step signoff passed in 1244 s
    ci: step eco_signoff passed in 1908 s
    ci: step lp_signoff passed in 1997 s
    ci: step l32_signoff passed in 2027 s
    ci: step l32_eco1_signoff passed in 2273 s
    ci: step l32_fix_signoff passed in 2616 s
    ci: step l32_fix_tests passed in 674 s
    ci: step bench_checks passed in 1011 s
    ci: step l32_fix_early passed in 33 s
    ci: step l32_fix_xcheck passed in 4 s
    ci: 39 passed, 0 failed

The commits after 6c1e06f change the sign-off target, fault patches, the
tests' fault targets, documents and records; CI was not run on them.

All levels side by side
-----------------------

The CI run on commit 17b2fd4 did not end within its three hours. Its
steps ran as above: the sign-off steps of 1.0 and 1.1 together, then 1.2,
2.0 and 2.1 together, then 2.2 alone, each with coverage and mutants, then
the 2.2 tests and the bench checks one after the other. Its last lines::

    ci: step l32_fix_tests passed in 1186 s
    ci: step bench_checks passed in 1582 s
    ...
    ci: step lp_synth: make THREADS=8 lp-synth
    make: *** [Makefile:178: ci] Terminated

Each sign-off step waits most of its time on a few long compiles of the
bench, one C++ file each, and leaves most cores idle. On a clean clone of
17b2fd4 beside a whole sign-off run, the 2.2 step (``-j 7``) passed bench
after 1434 s and coverage after 1477 s, and mutants after 2747 s, since
the mutated bench is compiled only after the bench passes. The same
mutant group alone (``--only mutants``, ``-j 3``) passed at 1.0 in 1070 s
with the same figures (96.7% of all mutants, 95.0% in control logic) as
the step that ran every group.

``scripts/ci.sh`` now starts every level's sign-off step at once. At 1.0
and 2.2 the mutant group runs as a sign-off run of its own beside the
lock, design, bench and coverage groups; at 1.1, 1.2, 2.0 and 2.1 the
step runs lock, design and bench, and ``make signoff`` runs coverage and
mutants there. The array index checks, the 2.2 tests and the bench checks
start at the same time at a lower priority (``nice -n 10``), and the
flow, synthesis, early sign-off and unknown checks run in the foreground.
The four-state bench runs of 1.2 and 2.0 and the cases checks come last,
after the sign-off steps that read the same sources.

Through ``.ci/run`` from a clean clone of commit 50d01fa, with an empty
home and ``THREADS`` unset (8), every step passed in 56 min 48 s
(``exit 0 after 3408 s``), while the whole sign-off run of 2.2.1
(``-j 8``) shared the machine; load average 18 to 26 on 15 cores in the
first half hour, largest memory in use 36 GB with both::

    ci: step signoff passed in 1384 s
    ci: step mutants passed in 1277 s
    ci: step l32_fix_signoff passed in 3215 s
    ci: step l32_fix_mutants passed in 2287 s
    ci: step l32_fix_tests passed in 2442 s
    ci: step bench_checks passed in 3148 s
    ci: step eco_signoff passed in 1990 s
    ci: step lp_signoff passed in 2014 s
    ci: step l32_signoff passed in 2009 s
    ci: step l32_eco1_signoff passed in 2181 s
    ci: 41 passed, 0 failed

The longest path is the 2.2 bench's compile. CI stays far over its
20-minute aim.
