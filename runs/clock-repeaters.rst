Sample clock repeaters
======================

The constraints hold every clock path to 0.5 ns of transition
(``set_max_transition -clock_path 0.5``). The released layouts of all six
levels break it on the ``sample_clk`` tree, at the slow corner and, at 1.2
and 2.0, at the typical one too. The sign-off command's electrical check
passes them: its slew reports (``max_slew.rpt`` of each mode and corner)
list no ``sample_clk`` pin, on the released 1.0 layout (``signoff run
signoff/vector_tracker.toml --only electrical``, own output folder) as on
the revised one. The project's clock tree check stands in for that limit.

The layouts 1.0.1 to 2.2.1 add two ``clkbuf_16`` repeaters to that tree,
clear decap and fill beside them, and route the tree's root net and the
two new nets again; the detailed router also rewired a few neighbouring
nets (below). They were built from a clean checkout of commit b7069ac at
eight threads. Synthesis is unchanged: every level's synthesized netlist
equals its released one byte for byte.

The tree and its fault
----------------------

The ``pclk`` and ``sample_clk`` trees have a ``clkbuf_16`` at the port
driving one ``clkbuf_16`` for each 200 um group of leaf cells. The
``sample_clk`` port is on the west edge at y = 650 um, and its groups reach
1.7 mm east. On the released 1.0 layout the root net held seven branch
buffers on 2.3 mm of met4 and met5, 0.46 pF, and its transition was the
same at every pin. The flow's ECO round counted those pins (``eco: ... 8
slew ... faults`` at 1.0) but its repairs leave clock nets alone, and the
clock tree check traced ``core_clk`` alone.

Worst ``sample_clk`` transition of the released layouts at the slow
corner, from the repeater stage's first measurement on the flow's
extraction (the layout as the unchanged flow had finished it; for 1.0 the
check on the released build read the same 0.700 ns) and, for 1.0, from the
clock tree check on sign-off's own parasitics:

.. list-table::
   :header-rows: 1

   * - Level
     - Flow's extraction, ss
     - Sign-off's parasitics
   * - 1.0 and 1.1
     - 0.700 ns, 7 branch buffers
     - 0.735 ns at ss, 0.454 ns at tt
   * - 1.2
     - 0.729 ns, 7 branch buffers
     - not measured here
   * - 2.0 and 2.1
     - 0.783 ns, 6 branch buffers
     - not measured here
   * - 2.2
     - 0.596 ns, 5 branch buffers
     - 0.676 ns at ss (5 inputs over), 0.424 ns at tt

1.1 and 2.1 carry their base layouts' tree unchanged. The ``pclk`` root
nets read 0.12 to 0.19 ns. Sign-off's parasitics of the released 1.0 and
2.2 layouts come from ``signoff run ... --only electrical`` and ``--only
parasitics`` on those builds, each with its own output folder. At 1.2 and
2.0 a report for a clean checkout of be42ea7 gave 0.8125 and 0.8653 ns at
ss and 0.5033 and 0.5367 ns at tt; those were not measured here.

The stage
---------

``flow/clock_repeaters.tcl`` runs after the ECO round's finishing, in the
same make step. It times the finished layout on its extracted wires at the
slow corner and splits every small tree's root net whose worst transition
is over 0.40 ns: branch buffers are taken in order of distance from the
root into groups of at most 1 mm of width plus height, each group gets a
``clkbuf_16``, the first beside the root and any other on the way from its
group's nearest branch towards the root, as far as the 1 mm leaves room.
Decap and fill are cleared from a 50 um by three-row window round each aim,
every other cell is locked while the rows are legalized (the stage stops if
any of them moves), the root net's wires are removed, and the root net and
the new nets are routed on met4 and met5 with the incremental global
router and the detailed router. It then extracts again and stops unless
every root and repeater net is within 0.40 ns. ``flow/finish.tcl`` then
fills and finishes the layout from the stage. A layout with no root net
over the guard is left as the ECO round finished it.

On the clean checkout of b7069ac:

.. list-table::
   :header-rows: 1

   * - Level
     - Groups (branches)
     - Far repeater at
     - Worst net after, ss
     - Setup / hold, flow's extraction
   * - 1.0
     - 4 + 3
     - (746.6, 545.4) um
     - 0.372 ns
     - unchanged: +0.802 ns ss, +0.090 ns ff (was +0.095)
   * - 1.2
     - 4 + 3
     - (871.2, 564.4) um
     - 0.369 ns
     - unchanged: +0.715 ns ss, +0.086 ns ff
   * - 2.0
     - 4 + 2
     - (977.0, 518.2) um
     - 0.359 ns
     - +0.574 ns ss, +0.084 ns ff
   * - 2.2
     - 4 + 1
     - (493.1, 575.3) um
     - 0.319 ns
     - unchanged: -0.052 ns ss (sign-off read +0.254 ns on the
       released layout), +0.091 ns ff

The near repeater stands at (15, 649 to 654) um, beside the root, at every
level. 1.1 and 2.1 were made by their own ECO stages on the new 1.0 and 2.0
databases and carry the repeaters unchanged.

Nets whose wiring the stage changed besides the root net, from the DEF
before and after it: at 1.0 three (``clock_leaf_200_net``, a ``core_clk``
leaf net, and two signal nets), at 1.2 none, at 2.2 two signal nets, and at
2.0 27, among them the trunk nets ``clock_trunk_14_net``,
``clock_trunk_8_pair_net`` and ``clock_tap_29_net`` and
``sample_clk_branch_5_net``. The detailed router rips up neighbours to
clear its own violations, and the stage does not hold them. The trunk check
passes on all of them (2.0's trunk is now 559 segments, against 558
released), and the core clock figures moved by at most 0.003 ns.

The clock tree check
--------------------

``scripts/check_clock_tree.tcl`` now traces all three clocks from their
ports and holds every input along each tree, and every sink, to 0.5 ns;
the make targets run it at ss, tt and ff in both modes (``CHECK_MODE``).
On the released 1.0 layout it fails::

    check_clock_tree: ss: func: sample_clk transition 0.700 ns at sample_clk_branch_5/A (limit 0.5), 7 pins over
    check_clock_tree: ss: FAIL (sample_clk transition 0.700 ns on 7 pins)

and the same in shift mode. With the parasitics of the sign-off run
(``CHECK_SPEF``) it reads 0.735 ns at ss on the released 1.0 layout and
0.376 ns on 1.0.1. ``make check-clock-tree-selftest`` now also puts 1 pF
on the ``sample_clk`` root net and sees the check fail on it.

On the new layouts (``check-clock-tree``, ``eco-``, ``lp-``, ``l32-``,
``l32-eco1-`` and ``l32-fix-check-clock-tree``) every run passed. Worst
``sample_clk`` transition, func and shift alike:

.. list-table::
   :header-rows: 1

   * - Level
     - ``sample_clk``, ss / tt / ff
     - ``core_clk`` insertion, ss / tt / ff
     - ``core_clk`` skew, ss / tt / ff
     - ``core_clk`` tree transition, ss
   * - 1.0.1
     - 0.372 / 0.216 / 0.155 ns
     - 3.166 / 1.648 / 1.136 ns
     - 0.500 / 0.280 / 0.217 ns
     - 0.448 ns
   * - 1.1.1
     - 0.371 / 0.216 / 0.155 ns
     - 3.169 / 1.650 / 1.137 ns
     - 0.503 / 0.282 / 0.218 ns
     - 0.448 ns
   * - 1.2.1
     - 0.369 / 0.215 / 0.154 ns
     - 3.381 / 1.731 / 1.175 ns
     - 0.548 / 0.292 / 0.211 ns
     - 0.477 ns
   * - 2.0.1, 2.1.1
     - 0.359 / 0.210 / 0.151 ns
     - 3.337 / 1.714 / 1.168 ns
     - 0.524 / 0.276 / 0.202 ns
     - 0.432 ns
   * - 2.2.1
     - 0.319 / 0.187 / 0.135 ns
     - 3.285 / 1.702 / 1.154 ns
     - 0.503 / 0.277 / 0.195 ns
     - 0.425 ns

The ``pclk`` trees read 0.19 to 0.22 ns at ss, and the clock-pin slew at
the typical corner is 138 to 143 ps, as released.

Other project checks on the new layouts
----------------------------------------

All passed: the trunk check at every level (449 segments and 2 corner
patches at 1.0 and 1.1, 596 and 6 at 1.2, 559 and 1 at 2.0 and 2.1, the
same counts as their released layouts but 2.0's 558), scan shift through
16 chains, unknowns after reset on the RTL and the routed netlist, the
floorplan rules, the same floorplan as 1.0 at 1.2, 2.0 and 2.2,
equivalence of the routed netlist with the RTL at 1.2, 2.0 and 2.2, and at
1.1 and 2.1 the ECO cell checks (every base cell in place) and the 2.1
plan's self-test.

Sign-off runs
-------------

All on the build of the clean checkout of b7069ac, one whole run at a
time, with ``--only`` runs beside them in output folders of their own.

``signoff run signoff/vector_tracker.toml -j 7 --record`` (1 h 41 min,
largest process 9.7 GB, beside the layout builds of the other levels)::

    SIGNOFF PASS vector_tracker: 30 passed; not applicable: frozen, rebuilt, levels, record

Setup +1.222 ns (func) and +2.770 ns (shift) at ss, hold +0.094 ns at ff
and +0.240 ns at ss, power 127.59 mW, 47,956 placed cells: the released
figures but for the two repeaters, 0.003 mW and 50 um2 of cell area.
Coverage 99.92% / 99.78%, mutants 29 of 30 and 19 of 20, IR 0.51%, DRC
and LVS clean. Its slew reports list no ``sample_clk`` pin, as on the
released layout. The clock tree check on this run's parasitics reads
0.376 ns at ss and 0.229 ns at tt on ``sample_clk``.

``signoff run signoff/vector_tracker_l32_eco1.toml -j 14 --record``
(1 h 39 min, 10.2 GB)::

    SIGNOFF PASS vector_tracker_l32_eco1: 31 passed; not applicable: rebuilt, levels, record

Frozen against 2.0.1: 0 changes to ports, pins, outline, base layers, clock
tree and via3 to met5; goals 0 cells added, removed, moved or resized, 37
nets rerouted (at most 74), 95.14 mW. Setup +0.980 / +0.786 ns, hold
+0.077 ns at ff and +0.165 ns at ss, 54,131 placed cells, coverage
99.92% / 99.79%, mutants 29 of 30 and 19 of 20, as released. The clock
tree check on this run's parasitics reads 0.397 ns at ss and 0.244 ns at
tt on ``sample_clk``.

``signoff run signoff/vector_tracker_l32.toml -j 14 --record`` (1 h 37 min,
10.2 GB)::

    SIGNOFF PASS vector_tracker_l32: 31 passed; not applicable: rebuilt, levels, record

Frozen pins and outline against 1.0.1: 0 changes; power 95.13 mW (goal
100). Setup +0.980 / +0.785 ns, hold +0.077 ns at ff and +0.168 ns at ss,
54,131 placed cells, IR 0.36%, coverage 99.92% / 99.79%, mutants 29 of 30
and 19 of 20, as released but hold at ss (+0.165 ns released). The clock
tree check on this run's parasitics reads 0.397 ns at ss and 0.244 ns at
tt on ``sample_clk``.

``signoff run signoff/vector_tracker_l32_fix.toml -j 8 --record`` (2 h
30 min, 10.2 GB, beside the CI run of ``runs/ci-steps.rst``, All levels
side by side)::

    SIGNOFF PASS vector_tracker_l32_fix: 31 passed; not applicable: rebuilt, levels, record

Frozen pins and outline against 2.0.1: 0 changes; power 96.21 mW (goal
100). Setup +0.254 / +2.192 ns, hold +0.086 ns at ff and +0.170 ns at ss,
53,484 placed cells, IR 0.37%, coverage 99.92% / 99.79%, mutants 29 of 30
and 19 of 20, gatesim 24 of 24, faults 8 of 8, ``rtl`` 7 of 7. The clock
tree check on this run's parasitics (its copy of the layout, whose digest
is 2.2.1's) reads 0.360 ns at ss and 0.223 ns at tt on ``sample_clk``, in
both modes.

``signoff run signoff/vector_tracker_eco1.toml -j 14 --record`` (1 h
20 min, 10.2 GB)::

    SIGNOFF PASS vector_tracker_eco1: 31 passed; not applicable: rebuilt, levels, record

Frozen parts of 1.0.1 (7 of 7, 26 clock tree changes allowed by the
ECO's exception) and the ECO's goals (16 of 16: 109 cells added, none
removed, moved or resized, 269 nets rerouted) passed. Setup +1.222 /
+2.762 ns, hold +0.089 ns at ff and +0.247 ns at ss, 127.76 mW, 48,065
placed cells, IR 0.51%, coverage 99.92% / 99.79%, mutants 29 of 30 and 19
of 20, gatesim 18 of 18, faults 1 of 1, ``rtl`` 7 of 7. The clock tree
check on this run's parasitics (its copy of the layout, whose digest is
1.1.1's) reads 0.376 ns at ss and 0.229 ns at tt on ``sample_clk``, in
both modes.

``signoff run signoff/vector_tracker_lp.toml -j 14 --record`` (1 h 25 min,
10.1 GB)::

    SIGNOFF PASS vector_tracker_lp: 31 passed; not applicable: rebuilt, levels, record

Frozen pins and outline against 1.0.1: 0 changes; power 91.97 mW (goal
100). Setup +0.958 / +2.622 ns, hold +0.076 ns at ff and +0.113 ns at ss,
49,582 placed cells, IR 0.36%, coverage 99.92% / 99.79%, mutants 29 of 30
and 19 of 20, gatesim 18 of 18, faults 4 of 4, ``rtl`` 7 of 7. The clock
tree check on this run's parasitics (its copy of the layout, whose digest
is 1.2.1's) reads 0.414 ns at ss and 0.255 ns at tt on ``sample_clk``, in
both modes: within the 0.5 ns limit, though above the 0.40 ns at which the
repeater stage splits a root net on the flow's extraction (0.369 ns).

``--only`` runs of the other levels
-----------------------------------

With one whole run at a time, and about 1 h 40 min a whole run, 1.1.1,
1.2.1 and 2.2.1 had no whole run at first (each had one later, above).
They had ``--only`` runs
of the 25 groups that read the layout or run the bench (bench, gatesim,
equiv, rtl, structure, crossings, frozen, placement, macros, grid,
routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, goals), each with its own output
folder, at ``-j 3`` beside the whole runs. They leave out lock, design,
coverage, mutants, size, faults and record, which read only the RTL, the
bench or the synthesized netlist (all equal to the releases') or the
recorded figures; they are not sign-off.

1.1.1: 24 groups passed, among them frozen against 1.0.1 and goals (16 of
16: no cell moved, resized or removed, cells and nets within the ECO's
bounds). ``rtl`` failed::

    FAIL  rtl          5 of 6 items passed, 7442 s
            fail registers: 166 of 8543 registers' next states differ from the RTL: u_filter.channel[1], ...
            note: 328 registers of the RTL have no partner: u_scheduler.sum_length[7], ...
            note: 324 registers of the final netlist have no partner: u_filter.pending[0][0], ...

Its working folder holds a ``read_slang-optimised`` read of the RTL. The
same check run again alone, ``--only rtl -j 4``, read the RTL without it
and passed, 7 of 7 items, as the check did in the whole runs of 1.0.1 and
2.1.1 and in 1.1's release. The cause of the first result was not found.

2.2.1: 24 groups passed, among them frozen (pins and outline against
2.0.1) and goals; ``rtl`` failed with the same counts (166, 328, 324) and
the same kind of read, and passed alone at ``-j 4``, 7 of 7 items.

Figures of those runs, as released within 0.003 ns and 0.01 mW: 1.1.1
setup +1.222 / +2.762 ns, hold +0.089 ns at ff and +0.247 ns at ss,
127.76 mW, 48,065 placed cells, IR 0.51%; 2.2.1 setup +0.254 / +2.192 ns,
hold +0.086 ns at ff and +0.170 ns at ss, 96.21 mW, 53,484 placed cells,
IR 0.37%, gatesim 24 of 24.

1.2.1: the ``-j 3`` run passed structure, equiv, frozen, crossings, lvs,
antenna, grid, electrical, parasitics, slack and corners and was then
stopped for time; a second ``--only`` run of the other 14 groups at
``-j 12`` passed all 14 (rtl 7 of 7, gatesim, drc, goals with 91.97 mW
against the 100 mW goal, 49,582 placed cells, IR 0.36%). The first run
left no report, so its slack figures are in its log only.
