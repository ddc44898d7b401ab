Release 2.1: LOCK_RATIO reset to 0xFF
=====================================

Release 2.1 changes the reset value of ``LOCK_RATIO`` from 0 to 0xFF, in
metal on the routed 2.0 layout (specification, Release 2.1).

The reason, as a failing run
----------------------------

Before the RTL patch was written, the bench patch of release 2.1
(``l32_eco1/lock_ratio_tb.patch``) added the run ``lock_ratio_reset`` and
was run on the 2.0 sources alone (``make lock-ratio-on-2.0``, Verilator,
seed 1). The run writes 0x5A to ``LOCK_RATIO``, asserts ``core_rst_n``
alone and reads the register back once an access completes. It then runs
one epoch of the cases in ``tests/cases_lock_ratio`` without writing
``LOCK_RATIO``: channel 0 sees PRN 1 at 50 dB-Hz, whose peak stands 40.8
times over the mean of the other 95 cells, and channel 1 correlates on
noise alone, with a peak of 5.2 times the mean. On the 2.0 RTL the register
reads 0 after the reset, and the noise channel passes its lock test and
sets its new-measurement flag::

    ERROR 2566.6 ns: lock_ratio_reset check 3: LOCK_RATIO reads 0x00 after core_rst_n, expected the reset value 0xff
    ERROR 269316.6 ns: lock_ratio_reset check 6: channel 1 on noise alone passed its lock test at the reset value of LOCK_RATIO
    ERROR 269316.6 ns: lock_ratio_reset check 6: LOCK[1] set after the detection of channel 1 on noise alone
    ERROR 269316.6 ns: lock_ratio_reset check 6: NEW_MEAS[1] set after the detection of channel 1 on noise alone
    ERROR 269316.6 ns: lock_ratio_reset: LOCK 00000003 after the detections, the model's 00000001
    ERROR 269316.6 ns: lock_ratio_reset: NEW_MEAS 00000003 after the detections, the model's 00000001
    ERROR 269566.6 ns: lock_ratio_reset check 3: LOCK_RATIO reads 0x00 after the detections, expected 0xff
    RUN lock_ratio_reset ended at 269.6 us with 7 errors
    BENCH FAIL

The other checks of the run passed on 2.0: the access in the first
``pclk`` cycle after the reset completed with ``pslverr`` and no effect, a
written value read back, and the APB reset alone kept it. The strong
channel locked. ``make lock-ratio-on-2.0`` passes only when the run ends
this way, with the three messages of the reset value and not on the
watchdog.

On the 2.1 sources (``make l32-eco1-sources``, the RTL patch and the bench
patch on the 2.0 sources) all ten runs pass in Verilator in 22.1 s against
the command's 40 s (``make lock-ratio-bench``, load about 3), and in the
four-state simulator (``make l32-eco1-bench-sim``, 10 passed). Each fault
planted in the RTL patch fails ``lock_ratio_reset`` with its own message
(``make lock-ratio-faults``): the reset value left at 0 with "LOCK_RATIO
reads 0x00 after core_rst_n", the dropped reset with "LOCK_RATIO kept the
written 0x5a through core_rst_n".

Spare map
---------

``scripts/spare_map.tcl`` (``make l32-eco1-map``) read the routed 2.0
database, found all 855 spare gates of the 95 clusters unused, and chose
three clusters: 059 at 80 um from the flip-flops, 058 at 179 um and 066 at
322 um. Two clusters alone could not meet the load rule on the Q side of
bits 2 and 6. Loads are Steiner estimates at 0.213 fF/um, the largest
met1 to met3 value of a fit to the 2.0 extraction at ss (0.133 fF/um at ff
for hold), with pin loads.

.. list-table::
   :header-rows: 1

   * - Side
     - Spares
     - Ties
     - Worst load against its rule
   * - D (write data to D pin)
     - 2 NOR2, 2 A21OI, 2 XOR2, 2 NAND2, drive 2
     - NOR2 B low, A21OI A1 and A2 low, NAND2 and XOR2 B re-tied high
     - bit 7 NOR2, 39.8 fF of 45 fF, 0.71 ns
   * - Q (flip-flop to its loads)
     - 6 inverters, 2 NAND2, drive 2
     - NAND2 B re-tied high
     - bits 2 and 6 inverters, 89.1 fF of 120 fF, 0.64 ns

The plan changes 37 nets: 16 that lose or gain a load, 16 new and 5 tie
nets (``l32_eco1/spare_map.csv``). ``make l32-eco1-map-check`` writes the
table again from the database and compares.

Planned and routed
------------------

The patch stage reconnected the spares on a copy of the 2.0 database and
found every cell's master, place, orientation and status unchanged. On the
global routes, with 2.0's extracted parasitics for every other net, the
changed nets were judged before any detailed route
(``build/l32_eco1/reports/planned_timing.rpt``): worst transition at ss
aged 0.754 ns on bit 2's flip-flop output (102.8 fF), every spare within
its load rule (at most 104.9 fF of 120 fF), setup at ss aged +0.757 ns
through bit 2's Q inverter, hold at ff +0.198 ns in both modes on the scan
hops. ``make l32-eco1-plan-selftest`` shows the judgement failing with
every planned wire ten times as long.

The first route of the changed nets anew failed the sign-off frozen check
on a trial configuration: 11 of the changed nets, six write data nets and
five flip-flop outputs, had via3 and met4 wiring in 2.0, and routing them
again removed it. The route now keeps each such net's wiring and cuts it
only where a pin leaves, and joins each new pin to a kept met1 to met3
segment (``scripts/eco_keep_wiring.py``). Three more faults were mended on
the way: a flip-flop's D pin shut in by an unpruned dead branch, an
antenna violation on ``net4024`` from a branch joining on met2, and
minimum-area faults on met3 where wiring was cut. The other 26 nets were
routed anew on met1 to met3 with the 55,771 held nets unchanged.

Extracted after routing, the changed nets have setup +0.749 ns and hold
+0.203 ns, worst transition 0.775 ns on bit 2's flip-flop output
(105.4 fF) and 0.725 ns among the new nets (bit 6's Q side, 100.5 fF),
against the 1.0 ns limit, and no antenna or router-rule violation in the
box around the change (``build/l32_eco1/reports/final_timing.rpt``). Five flip-flop output nets and ``net4024`` keep stubs of 2.0 wiring
that reach met4 and end open, since those layers are frozen; the router's
wiring check reports them as dead ends.

Masks
-----

``make l32-eco1-compare-gds`` compares the 2.0 and 2.1 streams layer by
layer. Only mcon, met1, via, met2, via2 and met3 change (30, 63, 152, 95,
181 and 93 places); the other 47 layers, li1 and every base layer among
them, and via3 to met5, are unchanged. The new mcon pads lie inside
existing pins. Its self-test fails on a stream with one cell moved (poly
among the changed layers).

Checks of the project
---------------------

On the build of the ECO stages at four threads: no cell added, removed or
moved (``l32-eco1-check-cells``), the trunk with its 558 segments, the clock
tree at every corner (skew 0.521, 0.275 and 0.200 ns, insertion 3.335 ns
at ss), the scan shift through all 16 chains, unknowns after reset on the
patched RTL and the routed netlist, the floorplan rules with the map's
spares wired as it gives (``l32-eco1-check-floorplan``, which fails on a
wrong tie), and equivalence of the routed netlist with the resynthesized
patched RTL (equivalent). The hand-off views pass the checks of 2.0, their
slacks equal to sign-off's slack group, and the 2.1 LEF equals 2.0's pin
for pin; only the order of the two supply pins differs.

Sign-off groups on the four-thread build
----------------------------------------

Before the whole run, on the build
of the ECO stages at four threads, four runs of some groups, each with its
own output folder, gave:

- frozen, goals, equiv, rtl, structure, routing, antenna, placement,
  electrical, slack, clocks and power: all passed but goals, which could
  not read the bench's cycle figures in a run without the bench. The
  frozen check found 0 changes to ports, pins, pin order, outline, base
  layers, clock tree and via3 to met5; the goals read 0 cells added,
  removed, moved and resized, 37 nets rerouted (at most 74) and 95.135 mW
  (at most 100). Setup +0.786 ns and hold +0.077 ns, against +0.785 and
  +0.077 ns at 2.0.
- lock, design, bench (15 of 15), coverage (99.919% of lines, 99.791% of
  branches), mutants (29 of 30, 19 of 20 in control logic, the same two
  survivors as at 2.0) and gatesim (20 of 20) passed. The faults check
  refused the two new fault patches, whose first lines did not say that
  they are deliberate test bugs; with that said, all six faults failed the
  bench as they must (the two new ones in run ``resets``, which checks the
  reset values, "read 0044 LOCK_RATIO after core_rst_n: 00000000, expected
  000000ff" and "000000c0").
- size, crossings, macros, grid, ir, drc, lvs, corners, parasitics, sdc,
  constrained and exceptions: all 12 passed.

Every group of the sign-off command has so passed on this build in one of
these runs, goals with the bench's cycle figures aside, which no run
judged together. The record group was not run.

Whole run and release
---------------------

The whole run from a clean checkout of 7c81ee2 (``runs/signoff-l32-eco1.rst``)
built these stages at eight threads after 2.0's sign-off. The routed
layout passed the route stage's own checks as at four threads: no router
violation on the routed nets, no antenna violation on the joined layout
(the scratch route, where kept nets lie open, listed ``net9816`` as it had
listed ``net4024`` before; the finish stage's check on the joined layout
found none), and 37 nets routed with the 56,023 other net entries equal to
2.0's. Setup +0.786 ns and hold +0.077 ns came out as on the four-thread
build. The level was signed off in that run::

    SIGNOFF PASS vector_tracker_l32_eco1: 31 passed; not applicable: rebuilt, levels, record

Its figures beside 2.0's are in that record. Five flip-flop output nets and
``net4024`` keep open stubs of their 2.0 wiring on met4, which the frozen
layers forbid removing; the sign-off routing and antenna checks pass with
them.
