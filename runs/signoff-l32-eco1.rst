Whole sign-off run with release 2.1
===================================

This run took commit 7c81ee2 in a clean checkout with an empty ``build/``
and ran ``make -j2 signoff SIGNOFF_FLAGS=--record THREADS=8
SIGNOFF_JOBS=12``: synthesis and layout of releases 1.0, 1.2 and 2.0 and
the ECO of release 1.1 to GDS, the comparison of the four released levels
with their released builds, the sign-off command on each level one after
the other with the level's checks of the project, the 2.0 hand-off with its
checks, then the metal-only ECO of release 2.1 on the 2.0 database, its
sign-off, its checks and hand-off, and the bench checks. It started at
12:58 and ended with exit status 0 after 5 h 53 min 31 s of wall time; its
largest process held 10.3 GB. Every part passed.

``SIGNOFF_JOBS=12`` gave the sign-off command 12 cores while the layouts
kept their pinned 8 threads (Makefile, from 7c81ee2 on). For the first
hour a second build of the 2.1 stages at eight threads, with its checks and
some sign-off groups, ran beside it (see Layouts), so the command's wall
times are not a clean measure of the core count: the levels took 35, 43,
48, 54 and 55 minutes, against 37, 53, 48 and 57 at eight cores in the run
on 16a28ea.

Layouts
-------

The four released levels came out byte for byte as their released builds
(``signoff/released_builds.txt``) within 13 minutes of the start::

    layout_digest: vector_tracker_l32: build/l32/pnr/final.gds equals the released build
    layout_digest: PASS, 4 files equal the released builds

and the same line for each of the other three. The layouts judged are
therefore those of the releases. The 2.1 stages were built in the run after
2.0's sign-off, at eight threads. Their netlist, ``final.def``, ``final.v``
and ``final.gds`` equal, byte for byte, those of a build of the same stages
at eight threads from a copy of this run's 2.0 build, made in another
checkout of the same commit while the run's first level was signed off.
Those four digests became the released build of 2.1.

Verdicts
--------

::

    SIGNOFF PASS vector_tracker: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS vector_tracker_eco1: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS vector_tracker_lp: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS vector_tracker_l32: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS vector_tracker_l32_eco1: 31 passed; not applicable: rebuilt, levels, record

Release 2.1 is signed off for the first time. ``--record`` wrote its 16
main figures to ``runs/signoff.csv`` as new rows; every figure of the other
four levels equals the one recorded before, so their rows did not change.

.. list-table::
   :header-rows: 1

   * - Level
     - Wall time of the command
     - Largest process
     - Setup / hold (ns)
     - Power (mW)
     - Lines / branches
     - Mutants all / control
   * - 1.0
     - 35 min
     - 6.73 GB (sampled from its 27th minute on)
     - +1.222 / +0.094
     - 127.59
     - 99.918% / 99.782%
     - 29 of 30 / 19 of 20
   * - 1.1
     - 43 min
     - 9.11 GB
     - +1.222 / +0.090
     - 127.76
     - 99.918% / 99.785%
     - 29 of 30 / 19 of 20
   * - 1.2
     - 48 min
     - 8.75 GB
     - +0.958 / +0.076
     - 91.96
     - 99.919% / 99.791%
     - 29 of 30 / 19 of 20
   * - 2.0
     - 54 min
     - 9.39 GB
     - +0.785 / +0.077
     - 95.13
     - 99.919% / 99.791%
     - 29 of 30 / 19 of 20
   * - 2.1
     - 55 min
     - 9.70 GB
     - +0.786 / +0.077
     - 95.13
     - 99.919% / 99.791%
     - 29 of 30 / 19 of 20

The wall time runs from the first file of the command's output folder to
its report. The largest process is the largest resident set among all
processes, sampled every 15 seconds from 13:36 on.

At 2.1 the two survivors are those of every level: mutant 9 (the payload
copy's gate clocked on the inverted edge) and mutant 103 (``host_rd_req``
never reset), with reasoning and no test (``tb/README.rst``). Every
``[[fault]]`` failed the bench as it must, six at 2.1: the two of the
release in run ``resets`` ("read 0044 LOCK_RATIO after core_rst_n:
00000000, expected 000000ff" with the reset value left at 0, "000000c0"
with the reset dropped), ``index_out_of_range`` in ``workload`` by the
assertion at ``pass_scheduler.sv:647``, ``read_use_late`` in ``mixed``,
``macro_gate_late`` and ``read_gate_current`` in ``workload`` on the first
result word. Gate-level simulation passed all ten runs on the synthesized
and the routed netlist from every start.

The command's note on the bench at 2.1: "the runs took 44 s in all; over
40 s makes gatesim and mutants slow". The ten runs took 43.6 s of
Verilator time in this run, with 12 cores of sign-off jobs around them
(34.3 s for the nine runs of 2.0 in the same run). Alone on a machine at a
load of about 3 they took 22.1 s (``make lock-ratio-bench``,
``runs/l32-eco1.rst``). It is a note, not a failure; the time depends on
the load.

Release 2.1 beside 2.0
----------------------

From this run's reports of the two levels and the project's clock-tree
check of each layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - Setup at ss aged, func / shift
     - +0.979 / +0.785 ns
     - +0.979 / +0.786 ns
   * - Hold, ff / ss aged
     - +0.077 / +0.165 ns
     - +0.077 / +0.165 ns
   * - Worst data transition at ss aged (limit 1.0 ns)
     - 0.898 ns, an SRAM address pin
     - 0.898 ns, the same pin
   * - Clock-pin slew at tt (limit 150 ps), check-clock-tree / sign-off
     - 138 / 132 ps
     - 138 / 132 ps
   * - Clock transition on the tree at ss aged (limit 0.5 ns)
     - 0.432 ns
     - 0.432 ns
   * - Core clock skew, ss aged / tt / ff (check-clock-tree)
     - 0.521 / 0.275 / 0.200 ns
     - 0.521 / 0.275 / 0.200 ns
   * - Core clock insertion, ss aged / tt / ff (check-clock-tree)
     - 3.335 / 1.713 / 1.167 ns
     - 3.335 / 1.713 / 1.167 ns
   * - Port skew of core_clk at ss aged (limit 0.5 ns)
     - 0.311 ns
     - 0.311 ns
   * - Power at the workload, tt
     - 95.131 mW
     - 95.135 mW
   * - Static IR drop per rail
     - 0.364% (6.56 mV)
     - 0.364% (6.56 mV)
   * - Cells placed / synthesized
     - 54,126 / 40,179
     - 54,126 / 39,467
   * - Nets rerouted against 2.0
     -
     - 37 (goal at most 74)

The synthesized count of 2.1 is that of the patched RTL's own synthesis,
which serves sign-off's and the project's equivalence of the routed 2.1
netlist; why it comes out 712 cells below 2.0's was not looked into. The
layout's cells are 2.0's, none added, removed, moved or resized. The changed nets' own figures, read after routing, are in
``runs/l32-eco1.rst`` (setup +0.749 ns and hold +0.203 ns on them, worst
transition 0.775 ns).

Checks of the project
---------------------

Every check of the project passed on every layout, one after the other
after each level's sign-off. The checks of 1.0 to 2.0 and their hand-offs
gave what the run on 16a28ea gave (``runs/signoff-rev2.rst``). At 2.1:

- ``l32-eco1-checks``: the spare map written again from the database and
  equal to ``l32_eco1/spare_map.csv`` (its self-test fails on a swapped
  spare), the pre-route judgement of the planned wires (fails with wires
  ten times as long), every 2.0 cell in place (``check_eco_cells: PASS``),
  the trunk (558 segments and 1 corner patch on met4 and met5 at double
  width and spacing), the clock tree at ss, tt and ff (figures above),
  the scan shift (16 chains shift their length exactly), no unknown
  control output after reset on the patched RTL and on the routed netlist,
  the floorplan rules with the used spares wired as the map gives (fails
  on a wrong tie), equivalence of the routed netlist with the
  resynthesized patched RTL (EQUIVALENT), the stream comparison
  (``compare_gds_layers: PASS no change below mcon or on
  via3,met4,via4,met5``; fails on a moved cell), and all ten bench runs in
  the four-state simulator with its self-test.
- ``l32-eco1-handoff`` and ``l32-eco1-handoff-checks``: the spare list with
  1,045 spare cells in 95 clusters, 16 marked as used; every hand-off
  figure within 0.001 ns of the block's and of sign-off's (func ss setup
  +0.979 ns, hold +0.165 ns; ff hold +0.077 ns); every model arc within
  0.01 ns of the block's; the LEF equal to 2.0's line for line with the
  two supply pins in another order (``compare_lef: PASS``; fails on a
  moved pin); and each self-test failed on its bad input.
- Bench checks (``make bench-checks``): ``lock_lost`` passed at 24, 26,
  28, 30 and 32 lanes, each with ``LOST landed: fall cycle 3 clears 2
  reads, next cycle 2 clears 3 reads``; with ``tests/faults/clear_wins.patch``
  it failed at each count with "check 5: clear of LOCK_LOST[1] in the
  change's cycle left it clear"; ``word-after-reset`` failed ``resets``
  with "result_valid high while core_rst_n is asserted" and ``hold-late``
  with "packet 16a10f01 to cut holds 2 of its 4 words as core_rst_n falls",
  neither on the watchdog; the count's self-test failed both bad logs.

Release bars
------------

The release bars of 2.1 ran on the same build in the same checkout,
started as soon as the level's sign-off had ended, with its own output
folder, while the run went on with the 2.1 checks, hand-off and bench
checks (``signoff run signoff/vector_tracker_l32_eco1.toml --release -j 7
--out ...``). They compare the figures with ``runs/signoff.csv``, to which
the whole run had just added the level's rows. 1 h 9 min 45 s, largest
process 10.2 GB::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vector_tracker_l32_eco1: 32 passed; not applicable: rebuilt, levels

All five released levels have now passed their release bars.

What failed
-----------

No check failed in this run. What failed on the way to it, on builds at
four threads, is in ``runs/l32-eco1.rst``: the first full reroute of the
changed nets broke the frozen layers, and the sign-off faults check refused
the two new fault patches until their first lines said they are deliberate
test bugs.
