Revised testbench, runs at every level
======================================

The revised sign-off testbench was run on a copy of the tree before it
replaced the earlier bench. Its files now stand in ``tb/`` and
``eco/lock_lost_tb.patch`` (commit 16a28ea). These runs took a copy of the
tree of commit 3d909f2 with the revised files at those paths, run then with
the make targets of that commit (``make bench-rev2-layouts``, then the
``bench-rev2-LEVEL-GROUP`` targets that ``make bench-rev2`` ran): the
copy's own ``make eco-sources lp-sources l32-sources`` built the patched
sources of releases 1.1, 1.2 and 2.0 with the revised bench and the revised
``lock_lost`` patch, and the released netlists and layouts were linked in
after ``scripts/layout_digest.py`` found all 16 files equal to the released
builds. The copy held no ``signoff/pending`` row of any level, so nothing
that failed could be taken as listed. Each of the groups design, bench,
coverage, mutants, gatesim and faults then ran at each of the four levels
through ``signoff run --only GROUP`` with its own output folder, eight
groups at a time with ``-j 2`` each, on 21 December 2026. Other work shared
the machine (load average 12 to 25 over the runs, on 15 cores), so the
times below are long.

Verdicts
--------

Every group passed at every level, with no pending row. Beside it, the
earlier bench's result at the same level, from the recorded runs
(runs/signoff-eco1.rst for 1.0 and 1.1, runs/signoff-lp.rst for 1.2,
runs/signoff-l32.rst for 2.0):

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0
     - 1.1
     - 1.2
     - 2.0
   * - design
     - pass (earlier bench: pass)
     - pass (pass)
     - pass (pass)
     - pass (pass)
   * - bench
     - 13 of 13 (pass)
     - 14 of 14 (pass)
     - 14 of 14 (open, ``toggle_resets``)
     - 14 of 14 (open, ``toggle_resets`` and ``lock_lost``)
   * - coverage
     - 8 of 8 (pass)
     - 8 of 8 (pass)
     - 8 of 8 (stopped)
     - 8 of 8 (stopped)
   * - mutants
     - 2 of 2 (pass)
     - 2 of 2 (pass)
     - 2 of 2 (stopped)
     - 2 of 2 (stopped)
   * - gatesim
     - 16 of 16 (pass)
     - 18 of 18 (pass)
     - 18 of 18 (open, ``toggle_resets`` on both netlists)
     - 18 of 18 (open, ``toggle_resets``, ``lock_lost``, and ``resets``
       from the second random start)
   * - faults
     - 1 of 1 (pass)
     - 1 of 1 (pass)
     - 4 of 4 (pass)
     - 4 of 4 (pass)

Every group ended ``SIGNOFF PARTIAL ... 1 passed``, as a run of some groups
does::

    bench-rev2: vector_tracker_l32 bench: SIGNOFF PARTIAL vector_tracker_l32 (not signed off): 1 passed; not run: lock, design, coverage, ...
    bench-rev2: vector_tracker_l32 gatesim: SIGNOFF PARTIAL vector_tracker_l32 (not signed off): 1 passed; not run: lock, design, bench, ...

The earlier bench's failures at 1.2 and 2.0 are gone, each for its cause:

- ``toggle_resets`` ends with ``BENCH PASS`` at 1.2 and 2.0 in the sign-off's
  Verilator build, on the RTL and on both netlists from every start. The
  bench's threads no longer wait on event controls, so the lost wake-up of
  the Verilator build (the upstream change "Fix UB in bitshift causing
  events to be lost") has nothing to lose. The tool fault itself stands: a
  run of the earlier bench's 1.2 level on 21 December 2026 (sign-off 1.6d,
  Verilator 5.046) still ended ``toggle_resets`` on its watchdog at
  7,701.6 us.
- ``lock_lost`` passes its check 5 at 2.0, on the RTL and on both netlists,
  because its probes are placed by moving ``pclk`` (see Probes at every
  lane count).
- ``resets`` passes on both 2.0 netlists from all four starts. The packet
  to cut is held in flight from its first word, so the random
  ``result_ready`` can no longer complete it before the reset.

Bench time
----------

The command's bench group builds the bench once and runs every run; the
times are its processor total for the runs, with the load average when the
group started:

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Verilator time of all runs
     - Load average at the start
   * - 1.0
     - 8
     - 25.1 s
     - 17.4
   * - 1.1
     - 9
     - 25.7 s
     - 21.0
   * - 1.2
     - 9
     - 28.4 s
     - 20.4
   * - 2.0
     - 9
     - 32.2 s
     - 20.2

Every level stays under the command's 40 seconds, at a load well above the
machine's 15 cores. The earlier bench took 44 s at 1.1 (load about 4) and
52 s at 1.2, where ``toggle_resets`` ran to its watchdog, in runs on the
same day. On a quieter machine, scratch builds of both benches at each
level ran one run at a time, as ``tb/run.sh`` does (Verilator processor
time of all runs, with the load average):

.. list-table::
   :header-rows: 1

   * - Level
     - Revised bench
     - Earlier bench
   * - 1.0
     - 25.6 s (2.5)
     - 25.0 s (2.2)
   * - 1.1
     - 31.4 s (4.5)
     - 31.6 s (2.7)
   * - 1.2
     - 30.7 s (3.8)
     - 37.6 s (4.4), ``toggle_resets`` to its watchdog
   * - 2.0
     - 30.1 s (3.3)
     - 34.9 s (3.5), ``toggle_resets`` to its watchdog, ``lock_lost``
       failed

``tb/run.sh`` on the copy built release 1.0's bench in 271 s with
four jobs and ran its runs in 20.8 s (load about 4). The revised bench's
generated C++ is larger (8.7 to 11.4 MB against 5.5 MB), because Verilator
copies each timed wait into every call, so its build takes longer than the
earlier bench's.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Coverage, lines / branches
     - Mutants caught, all / control
     - Earlier bench, recorded
   * - 1.0
     - 99.92% / 99.78%
     - 29 of 30 / 19 of 20
     - 99.9% / 99.8%, 29 of 30 / 18 of 20
   * - 1.1
     - 99.92% / 99.79%
     - 29 of 30 / 19 of 20
     - 99.9% / 99.8%, 29 of 30 / 18 of 20
   * - 1.2
     - 99.92% / 99.79%
     - 29 of 30 / 19 of 20
     - not measured (stopped on ``toggle_resets``)
   * - 2.0
     - 99.92% / 99.79%
     - 29 of 30 / 19 of 20
     - not measured (stopped on ``toggle_resets``)

The bars are 90% of lines and of branches, and 85% and 70% of the mutants.
One mutant of the 30 was proved equivalent and one of the control draw set
aside by the command's rule at every level, and each was redrawn.

The mutant check draws the same 30 and 20 mutants at every level (the draw
follows each expression's text). At 1.0 and 1.1 the revised bench catches
every mutant that the earlier bench caught, and one more in control logic:
``pass_scheduler``'s ``held_index`` loaded in every cycle (mutant 97 at 1.0
and 1.1, 98 at 1.2 and 2.0), the survivor that the earlier bench's README
explained as out of reach. ``toggle_resets`` now plays a noise block on
the fast sample clock, so that it ends while the known block's epoch runs
and is held, and pulses ``sample_rst_n`` during the hold. The held epoch must run on the noise
block's buffer, and it fails if all four of its detections repeat the
model's. The mutant runs it on the other buffer and fails there, at 1.2 and
2.0 in Verilator and in the four-state simulator; the unmutated RTL passes.

Two mutants survive at every level, the payload copy's clock gate on an
inverted clock (mutant 9) and ``host_rd_req`` without reset (101 at 1.0,
102 at 1.1, 103 at 1.2 and 2.0). No test was found for them. The bench README gives the reason
for each: the payload stays stable for a cycle at both edges of the copy,
and the one extra grid read after a core reset is granted at once, before a
new transfer can reach the core, and its word goes only to the idle host
side. These are reasoning on the RTL, not proofs.

Faults
------

Every ``[[fault]]`` of the four configurations failed the revised bench in
the faults group. The run and the first error of each were read from the
group's logs:

.. list-table::
   :header-rows: 1

   * - Level
     - Fault
     - Run
     - First error
   * - 1.0
     - ``index_out_of_range``
     - ``make index-checks-bench`` (the bound checkers), runs
       ``workload``, ``mixed``, ``timebase``, ``full_scale``,
       ``toggle_resets``
     - ``rtl/pass_scheduler.sv:419``
   * - 1.1, 1.2, 2.0
     - ``index_out_of_range``
     - ``workload``
     - ``Assertion failed ... rtl/pass_scheduler.sv:419: cfg_slot read at
       channel 12``
   * - 1.2, 2.0
     - ``read_use_late``
     - ``mixed``
     - ``Assertion failed ... rtl/grid_accumulator.sv:valid5: old power
       word 936 (1248 at 2.0) used without its read three cycles before``
   * - 1.2, 2.0
     - ``macro_gate_late``
     - ``workload``
     - ``result word 0 (packet 0): 10410101 last 0, expected 10a10b01``
       (``10a10f01`` at 2.0)
   * - 1.2, 2.0
     - ``read_gate_current``
     - ``workload``
     - ``result word 0 (packet 0): 10a10701 last 0, expected 10a10b01``
       (``10a10b01`` for ``10a10f01`` at 2.0)

None of them ended on the watchdog.

Probes at every lane count
--------------------------

``make bench-rev2-lanes`` (now ``make lock-lost-lanes``) built release
1.2's sources at 24 lanes and with
the 2.0 lane patch set to 26, 28, 30 and 32 lanes, with the revised bench,
and ran ``lock_lost`` in Verilator at the specification's periods. The run
now narrows the offset of the change's cycle by LOCK reads that it places
by moving ``pclk`` between transfers, and then places each clear and read
by the same means. At 24 lanes the earlier bench landed 3 clears and 1 read
in the core cycle of a fall and 1 clear and 3 reads in the cycle after
(run of release 1.1, 21 December 2026), which ``scripts/landed_probes.py``
takes as the least count:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Drift per detection
     - Fall's cycle, clears / reads
     - Cycle after, clears / reads
     - ``lock_lost``
     - With ``clear_wins.patch``
   * - 24
     - -3.248 ns
     - 3 / 2
     - 2 / 3
     - pass
     - fails check 5
   * - 26
     - -2.300 ns
     - 3 / 2
     - 2 / 3
     - pass
     - fails check 5
   * - 28
     - -1.352 ns
     - 3 / 2
     - 2 / 3
     - pass
     - fails check 5
   * - 30
     - -0.404 ns
     - 3 / 2
     - 2 / 3
     - pass
     - fails check 5
   * - 32
     - +0.544 ns
     - 3 / 2
     - 2 / 3
     - pass
     - fails check 5

The counts are the same at every lane count, because the placement no
longer depends on the drift. At 30 lanes the LOCK reads bracketed the
change's cycle to 0.468 ns (between -139.217 and -138.749 ns from the
detection packet). ``make bench-rev2-landed-selftest`` (now ``make
landed-probes-selftest``) showed that the count fails on a log with fewer
reads and on a log without the count line.

Resets
------

``make bench-rev2-resets-faults`` (now ``make resets-faults``) ran
``resets`` at 2.0 on two faults:

.. list-table::
   :header-rows: 1

   * - Fault
     - First error of ``resets``
   * - ``tests/faults/word_after_reset.patch``: the result port's register
       reset on the clock, so the word on the port stays offered after
       ``core_rst_n`` falls
     - ``result_valid high while core_rst_n is asserted``, at 866,788.2 ns
   * - ``tests/faults/hold_late.patch``: the hold of ``result_ready`` set
       from the packet's second word
     - ``packet 16a10f01 to cut holds 2 of its 4 words as core_rst_n falls,
       expected partly taken, its first word alone``, at 866,777.7 ns

Both runs ended with ``BENCH FAIL`` before the watchdog. The clear-wins
fault failed every lane count with ``check 5: clear of LOCK_LOST[1] in the
change's cycle left it clear`` and the same for channels 5 and 9.

Four-state simulator
--------------------

Every run of every level was then run in the four-state simulator on the
copy's sources after the sign-off groups: ``tb/run.sh --sim`` at 1.0
and in ``build/eco1/src`` at 1.1, and the copy's ``make lp-bench-sim`` and
``make l32-bench-sim`` at 1.2 and 2.0. All passed::

    8 passed, 0 failed                       (1.0, 14.4 s)
    9 passed, 0 failed                       (1.1, 16.0 s)
    9 passed, 0 failed                       (1.2, 19.0 s)
    l32-bench-sim: 9 passed, 0 failed of 9 runs on build/l32/src with tests/cases_l32

The simulator's runs of ``toggle_resets`` on the two 2.0 netlists
(``l32-netlist-toggle-resets``, a target that went with commit 16a28ea) and
of the resets faults were not repeated on the revised bench.

Not run or not shown
--------------------

- The whole run of every level from a clean checkout, which judges all four
  levels through the command (finding BR2-1), was not part of these runs.
  ``make signoff`` was not run on the copy.
- The revised bench's stimulus was compared with the earlier bench's port by
  port, from a trace of every input port and the clocks, in Verilator. At
  release 1.0 six runs drive the same values at the same picoseconds over
  the whole run (``workload``, ``mixed``, ``timebase``, ``full_scale``,
  ``handshake_sweep``, ``apb_map``), and ``workload`` does so at 1.2 and
  2.0 too (19,429 and 20,581 port changes), so the power that sign-off
  takes from ``workload`` cannot move. The other runs were not traced at
  1.1, 1.2 and 2.0. ``resets`` differs from its core reset on and
  ``toggle_resets`` from the added noise block on, as intended. The bench
  figures equal the recorded ones at every level (1,048 pass, 37,760 epoch
  and 7,746 filter cycles at 24 lanes; 1,056, 38,030 and 7,746 at 32).
- Mutants 9 and 103 survive with a written reason and no test.
- The check on the held noise block of ``toggle_resets`` is a negative one:
  its epoch fails only if all four detections repeat the known block's,
  since the bench has no model of the detections on noise. The block is
  played on the fast sample clock, as the runs already did for the rest of
  a first block, so that it ends while an epoch runs.
- ``lock_lost`` at 26, 28 and 30 lanes and the two resets faults ran in
  Verilator only.
- The timed waits still rest on the trigger of Verilator's delay scheduler,
  which sits at bit 1 of its word in the 1.0 and 1.1 builds and at bit 24 in
  the 1.2 and 2.0 builds, out of the lost bits today. Whether the upstream
  fault can reach that trigger was not found out.
- The check that ``pclk`` rises where ``lock_lost`` moved it to was never
  made to fail. The count of landed probes was: a scratch bench whose fall
  probes were moved by half a core period failed check 5 with "1 clears and
  1 reads landed in the cycle of a fall and 2 and 2 in the cycle after, of
  3, 2, 2 and 3 placed".
- A thread that finds the APB bus busy takes its place in the queue at its
  poll, not at the moment its condition became true. No trace showed a
  case where that changed the order.
- Commit 3d909f2 says that the four-state simulator required the two
  messages to be built from whole format strings. The cause was Verilator:
  a ``$sformatf`` whose format is a concatenation of strings printed a
  number there.
