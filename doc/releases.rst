Releases
========

vector_tracker has six releases, each a level of its own in the sign-off
configuration: ``vector_tracker`` (1.0), ``vector_tracker_eco1`` (1.1),
``vector_tracker_lp`` (1.2), ``vector_tracker_l32`` (2.0),
``vector_tracker_l32_eco1`` (2.1) and ``vector_tracker_l32_fix`` (2.2).
Each later release is a patch on a copy of the sources of the one before,
so one checkout builds all six.
``make signoff`` rebuilds every layout, compares it with the digests of its
released build in ``signoff/released_builds.txt`` and judges every level.
The whole run from a clean checkout of commit 16a28ea found every layout
equal to its released build and signed off 1.0 to 2.0 on the revised
testbench (``runs/signoff-rev2.rst``). The whole run from a clean checkout
of commit 7c81ee2 did the same for those four, built release 2.1 and
signed off all five levels (``runs/signoff-l32-eco1.rst``). Release 2.2 was
signed off in the whole run of its own level from a clean checkout of
commit 6c1e06f (``runs/signoff-l32-fix.rst``). The figures of each release
are in the README's table of targets, and the run records named below hold
the reports.

Release 1.0
-----------

Release 1.0 is commit 85f64ab, the engine at 24 lanes with 47,954 placed
standard cells, 36,631 of them from synthesis. The clock trees and the
buffers that placement and routing add make up the difference. Its layout,
netlist and GDS are those of the build of commit a3d62fd, and its figures
come from the whole sign-off run on that build
(``runs/signoff-clock-trunk.rst``). Up to release 1.1 the
commits after a3d62fd changed documents, run records and the hand-off step
only. Those of release 1.2 give the flow its layout variants, and the 1.0
layout still rebuilds from them byte for byte (whole runs on 47b1260 and
32013ce, ``runs/signoff-lp.rst`` and ``runs/signoff-l32.rst``).

.. image:: layout.png
   :width: 600
   :alt: routed layout of release 1.0

The picture is the routed layout of the build of commit a3d62fd (``make
image``): the ten SRAMs in three columns, the logic in the bands between
them, and the pins on the west, south and east edges.

The RTL is frozen at commit 7c9b1b9. The outline was fixed from the
measured standard-cell area at synthesis, 387,964 um2, with the ten macros'
2,589,029 um2: a core of 3,117.42 um by 2,078.08 um (1.5:1) gives 45.95%
utilization, and the die is 3,137.66 um by 2,099.84 um, 6,588,589 um2.

The core clock trunk is a shortest-path Steiner tree from the southwest
port with pairs of inverters in parallel on its long nets. The nets with
two drivers are listed in the sign-off configuration. The earlier H-tree
missed the insertion, skew and transition limits at the slow, aged corner
(``runs/clock-tree-rebuild.rst``, ``runs/clock-trunk.rst``).

The release bars of the sign-off command, ``signoff run
signoff/vector_tracker.toml --release``, were run on that build from a
clean checkout of commit bea9a91, in which ``signoff/pending`` did not
exist. The verdict was::

    SIGNOFF PASS vector_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the recorded figures of ``runs/signoff.csv`` matched (``record``), in
34 min 50 s with a largest process of 9.36 GB.

``make handoff`` (also part of ``make all``) writes the hand-off files into
``build/handoff/``:

* ``vector_tracker.gds``, ``vector_tracker.lef`` and ``vector_tracker.v``:
  layout, abstract and routed netlist
* ``vector_tracker_ss.lib`` and ``vector_tracker_ff.lib``: timing models at
  the slow, aged corner and the fast one
* ``vector_tracker_ss.spef``, ``_tt.spef`` and ``_ff.spef``: sign-off's
  extraction of the layout
* ``constraints/vector_tracker_MODE_CORNER.sdc``: one self-contained SDC
  for each mode (``func``, ``shift``) and corner

``make check-handoff-timing``, ``check-handoff-sdc`` and ``check-models``
hold the constraints and models to the block and to sign-off (integration
notes, sections Hand-off constraints and Timing models). On the hand-off
files of the build of a3d62fd they passed, with every worst slack equal to
sign-off's.

Release 1.1
-----------

Release 1.1 is commit 3bd365a. It adds ``LOCK_LOST`` (the interface
description, section Loss-of-lock flags) as ECO 1, a functional ECO on the
routed layout of release 1.0, with 109 more cells (48,063 placed). The
specification's section ECO 1 gives the plan and its goals. Its layout,
netlist and GDS are those of the build of commit 617caf9, and its figures
come from the whole sign-off run on that build (``runs/signoff-eco1.rst``).
Up to release 1.2 the commits after 617caf9 changed documents, run records,
CI timing and the tools' notes only, and release 1.2's flow changes leave
the 1.1 layout as it was, byte for byte (whole run on 47b1260).

.. image:: eco1_window.png
   :width: 600
   :alt: window of ECO 1 on the 1.1 layout with the patch's cells marked

The picture shows the window of the ECO on the 1.1 layout, build of commit
617caf9, with the patch's 109 cells marked (``make eco-window-image``).

The ECO's stages are ``make eco-sources`` (the patched copy of the sources
under ``build/eco1/src``), ``eco-synth``, ``eco-patch``, ``eco-route``,
``eco-finish`` and ``eco-gds``, all under ``build/eco1``. ``make
eco-checks`` runs the 1.0 checks on the ECO layout with ``eco-check-cells``
(every 1.0 cell in place, every removed or added cell listed).

The verdicts of the whole run, 1 h 47 min from a clean checkout with the
project's checks on both layouts, were::

    SIGNOFF PASS vector_tracker: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS vector_tracker_eco1: 31 passed; not applicable: rebuilt, levels, record

Every check of the project's own passed on both layouts: the clock trunk,
the core clock tree at every corner, the scan shift through all chains, the
four-state check after reset, the floorplan check and the array index
checks, and on the ECO layout the check of its cells against 1.0. The
release bars, ``signoff run signoff/vector_tracker_eco1.toml --release``,
were then run on that build with the ECO level's record committed, and
gave::

    SIGNOFF PASS vector_tracker_eco1: 32 passed; not applicable: rebuilt, levels

with the recorded figures of ``runs/signoff.csv`` matched (``record``).

The ECO's goals, measured on the same run by the sign-off command's frozen
check and goals and by the project's checks named:

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Measured
   * - unchanged cells moved, resized or removed
     - 0
     - 0, 0, 0 (decap and fill aside)
   * - cells added
     - 174 (twice the planned 87)
     - 109
   * - nets rerouted
     - 318
     - 268
   * - decap and fill taken out, each listed with its reason
     - as listed
     - 400 (``make eco-check-cells``)
   * - ``core_clk`` chain lengths
     - spread of 3
     - 621 to 623 (``make eco-check-floorplan``)

The ECO changed the 1.0 figures little. Setup stayed at +1.222 ns, hold at
ff went from +0.094 to +0.090 ns, the core clock's skew at ss from 0.500 to
0.504 ns, and the trunk kept its 449 segments without a fault.
``runs/eco1.rst`` has the table and the three failed attempts before the
final layout.

``make eco-handoff`` (also part of ``make all``) writes the same hand-off
set as 1.0 for the ECO layout into ``build/eco1/handoff/``, and ``make
eco-handoff-checks`` runs the timing, SDC and model checks and their
self-tests on it. On the build of commit 617caf9 they passed. Every worst
slack of the hand-off files equals sign-off's (setup +1.222 ns, hold
+0.090 ns), every figure of the hand-off constraints lies within 1 ps of
the block's, the timing models lie within 4.6 ps of the block (ss,
``result_valid`` hold), and each self-test failed on its bad input.

Release 1.2
-----------

Release 1.2 is commit c8c8960. It is a new layout of the 1.1 function with
each ``core_clk`` SRAM port clocked only when selected (the specification,
section Release 1.2: gated SRAM clocks), laid out by the 1.0 flow on the
1.0 floorplan with the settings of ``flow/settings_lp.tcl``. This RTL
change after freeze has its reason in the power report of 1.1: 35.6 of its
127.8 mW were the SRAMs' clock pins, which their Liberty charges on every
edge, selected or not. Its layout, netlist and GDS are those of the build
of commit 47b1260 (49,580 placed cells), and its figures come from the
whole sign-off run on that build and the runs of the ECO level and release
1.2 again on it from commit b24670d (``runs/signoff-lp.rst``). The commits
after b24670d, up to release 1.2, changed documents, run records and the
hand-off step only, and the layout still rebuilds byte for byte from the
later commits (whole run on 32013ce).

.. image:: layout_lp.png
   :width: 600
   :alt: routed layout of release 1.2

The picture is the routed layout of release 1.2, build of commit 47b1260
(``make lp-image``).

Release 1.2's stages are ``make lp-sources`` (the 1.1 sources with
``lp/power.patch``, under ``build/lp/src``), then ``lp-synth`` to
``lp-gds``, which run every 1.0 stage on them with the settings of
``flow/settings_lp.tcl``, all under ``build/lp``. ``make lp-checks`` runs
the project's checks on that layout: ``lp-check-trunk``,
``lp-check-clock-tree``, ``lp-scan-sim``, ``lp-xcheck``,
``lp-check-floorplan``, ``lp-check-same-floorplan`` (outline, pins, macro
places and strap ends against 1.0), ``lp-bench-sim`` (all nine bench runs
in the four-state simulator) with its self-test, and ``lp-equivalence``
(the routed netlist against the patched RTL). ``make lp-select-slack``
tables the SRAM selects' setup slack on 1.1 and 1.2.

Release 1.2 is signed off on the revised testbench. The whole run from a
clean checkout of commit 16a28ea rebuilt its layout byte for byte and
gave::

    SIGNOFF PASS vector_tracker_lp: 31 passed; not applicable: rebuilt, levels, record

with coverage of 99.919% of lines and 99.791% of branches, 29 of 30
mutants and 19 of 20 in control logic, and every project check passing
(``runs/signoff-rev2.rst``). The release bars, ``signoff run
signoff/vector_tracker_lp.toml --release``, then passed on that build with
the recorded figures matched::

    SIGNOFF PASS vector_tracker_lp: 32 passed; not applicable: rebuilt, levels

Before the revised testbench, the verdicts of the run on 47b1260 and
b24670d were::

    SIGNOFF PASS vector_tracker: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS vector_tracker_eco1: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF OPEN vector_tracker_lp (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, record

At 1.2 every sign-off check passed but bench, coverage, mutants and gatesim:
lock, design, size, structure, equiv, rtl, crossings, frozen (the pins, pin
order and outline of 1.1), placement, macros, grid, routing, antenna,
power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, goals and faults. In bench and gatesim every run
passed but ``toggle_resets``, which the earlier testbench could not finish
in Verilator (see Testbench faults of releases 1.2 and 2.0). Every project
check passed on the layout: the trunk, the clock tree at every corner with
the SRAM clock pins among the sinks, the scan shift through all chains,
unknowns after reset, the floorplan rules, the same outline, pins, macro
places and strap ends as 1.0, equivalence of the routed netlist with the
patched RTL, and all nine bench runs in the four-state simulator with the
read-use and array index assertions. The fault ``read_use_late`` fails the
bench as it must. Release 1.2 was signed off on the revised testbench in
the whole run from a clean checkout of 16a28ea, whose verdicts the README
gives.

The goal of the level, ``power_mw`` at most 100, is met at 91.96 mW on the
same workload and settings as 1.1. Power by class, from sign-off's instance
table of each run (``scripts/power_classes.py``; ``runs/lp-power.rst`` has
the attempts between):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1, mW
     - Release 1.2, mW
   * - SRAM fixed charge
     - 50.00
     - 50.00
   * - SRAM clock pins and outputs
     - 35.55
     - 1.07
   * - SRAM and read-data clock gates
     - none
     - 0.26
   * - register clock gates and copies
     - 5.45
     - 5.26
   * - core_clk trunk, taps, leaf inverters, leaf and SRAM clock buffers
     - 19.40
     - 16.46
   * - delay cells
     - 0.93
     - 3.35
   * - registers
     - 13.28
     - 12.30
   * - pclk and sample_clk trees, data logic and buffers
     - 3.17
     - 3.26
   * - total
     - 127.76
     - 91.96

The margins that moved, against 1.1: setup at ss +1.222 to +0.958 ns, hold
at ff +0.090 to +0.076 ns, core clock insertion at ss 3.170 to 3.381 ns,
skew 0.504 to 0.548 ns, tree transition 0.448 to 0.477 ns, clock-pin slew
at tt 0.140 to 0.141 ns, and IR drop 0.51% to 0.36%. Each stays within its
limit. ``runs/signoff-lp.rst`` has the table and the SRAM selects' slack
beside 1.1's.

``make lp-handoff`` (also part of ``make all``) writes the same hand-off
set as 1.0 for the 1.2 layout into ``build/lp/handoff/``, and ``make
lp-handoff-checks`` runs the timing, SDC and model checks and their
self-tests on it. On the build of commit 47b1260 they passed. Every worst
slack of the hand-off files equals sign-off's (setup +0.958 ns, hold
+0.076 ns), the timing models lie within 2.3 ps of the block (ff,
``result_valid`` hold), and each self-test failed on its bad input.

The 1.2 layout has weaknesses that are not failures. The clock balancing
stage did not reach its own 0.5 ns goal (0.548 ns against the 0.6 ns limit
at ss), and its 793 delay cells take 3.4 mW. Hold repair added 619 buffers
more than at 1.0, which follow those delay cells, not the gated SRAM clocks
(``runs/lp-hold-buffers.rst``). The router left 5 trunk faults, which the
trunk repair rounds cleared in two, and layouts of the same flow differed
widely in how many they left (4 to 38 in the attempts). The SRAM select
slacks beside 1.1's come from the flow's extraction, not sign-off's.

Release 2.0
-----------

Release 2.0 is commit a5a7ea4. It is the 1.2 function at 32 lanes (the
specification, section Release 2.0: 32 lanes), set by ``l32/lanes.patch``
on a copy of the 1.2 sources and laid out anew from synthesis to GDS with
the settings of ``flow/settings_l32.tcl``: the outline read from the 1.2
floorplan, the 1.0 pins, and 95 clusters of spare cells placed and fixed
before global placement. Its layout, netlist and GDS are those of the build
of commit 32013ce, the same byte for byte as the build of 7842e9b, and its
figures come from the whole run from a clean checkout of that commit
(``runs/signoff-l32.rst``). That run also rebuilt releases 1.0, 1.1 and 1.2
and found each equal to the build that its recorded sign-off judged. Up to
release 2.0 the commits after 32013ce changed documents and run records
only.

Release 2.0's stages are ``make l32-sources`` (the 1.2 sources with
``l32/lanes.patch``, under ``build/l32/src``), then ``l32-synth`` to
``l32-gds`` with the settings of ``flow/settings_l32.tcl``, all under
``build/l32``. The floorplan reads its outline from the 1.2 floorplan and
adds the spare clusters. ``make cases-l32`` writes the 32-lane cases, and
``make cases-check`` compares both sets of cases with the generator's
output. ``make l32-checks`` runs the ``l32-`` targets of the 1.2 checks,
``l32-check-utilization-selftest`` (the floorplan check fails on 1.0's
fixed cell area), ``cases-check`` and ``l32-bench-sim`` (all nine bench
runs with the 32-lane cases in the four-state simulator, each of which
must pass). ``make l32-spare-trial`` repeats the trial of spare clusters on
a copy of the 1.2 layout, and ``make l32-handoff`` writes the views with
the spare cell list.

Release 2.0 is signed off on the revised testbench. The whole run from a
clean checkout of commit 16a28ea rebuilt its layout byte for byte and
gave::

    SIGNOFF PASS vector_tracker_l32: 31 passed; not applicable: rebuilt, levels, record

with coverage of 99.919% of lines and 99.791% of branches, 29 of 30
mutants and 19 of 20 in control logic, every project check passing, and
the bench checks at 24 to 32 lanes (``runs/signoff-rev2.rst``).
The release bars, ``signoff run signoff/vector_tracker_l32.toml
--release``, then passed on that build with the recorded figures
matched::

    SIGNOFF PASS vector_tracker_l32: 32 passed; not applicable: rebuilt, levels

Before the revised testbench, the verdict of the run on 32013ce was::

    SIGNOFF OPEN vector_tracker_l32 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, record

Every sign-off check passed but those four: lock, design, size, structure,
equiv, rtl, crossings, frozen (the pins, pin order and outline of 1.2),
placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals
and faults. In bench every run passed but ``toggle_resets`` and
``lock_lost``, and in gatesim also ``resets`` from all starts but the
second random one. Every project check on the layout passed: the trunk,
the clock tree at every corner with the SRAM clock pins among the sinks,
the scan shift through all chains, unknowns after reset, the floorplan
rules with the measured utilization and the spare clusters, the same
outline, pins, macro places and strap ends as 1.0, equivalence of the
routed netlist with the patched RTL, the 32-lane cases against the
generator, all nine bench runs in the four-state simulator but
``lock_lost``, and the stand-ins of that time (see Testbench faults of
releases 1.2 and 2.0). The hand-off views passed their checks, and the
hand-off lists every spare cell. Release 2.0 was signed off on the revised
testbench in the whole run from a clean checkout of 16a28ea, whose
verdicts the README gives.

The goal of the level, ``power_mw`` at most 100, is met at 95.13 mW on the
workload run with the 32-lane cases. Power by class, from sign-off's
instance table of each run (``scripts/power_classes.py``;
``runs/l32-layout.rst`` has the attempts):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2, mW
     - Release 2.0, mW
   * - SRAM fixed charge
     - 50.00
     - 50.00
   * - spare cells
     - 0.00
     - 0.31
   * - SRAM macros (clock pins and outputs)
     - 1.07
     - 1.07
   * - macro clock gates
     - 0.04
     - 0.04
   * - read-data clock gates
     - 0.22
     - 0.22
   * - register clock gates and copies
     - 5.26
     - 5.58
   * - core_clk trunk cells and pairs
     - 4.58
     - 4.96
   * - core_clk taps
     - 2.36
     - 2.89
   * - core_clk leaf inverters
     - 5.39
     - 6.10
   * - core_clk leaf buffers
     - 4.13
     - 4.69
   * - clock delay cells
     - 3.35
     - 2.36
   * - pclk and sample_clk trees
     - 0.09
     - 0.10
   * - registers
     - 12.30
     - 13.07
   * - timing-driven placement buffers
     - 0.74
     - 0.83
   * - port, slew and hold buffers
     - 0.07
     - 0.05
   * - data logic
     - 2.36
     - 2.86
   * - total
     - 91.96
     - 95.13

The spare cells take 0.31 mW, in their flip-flops, which the clock reaches
every cycle. Their other cells have constant inputs, and the leaves that
clock them are counted with the tree. The registers add 0.8 mW (493 more),
the data logic 0.5 mW, and the clock tree with its gates 2.5 mW, while the
balancing stage's delay cells give back 1.0 mW.

The margins against 1.2 are in ``runs/signoff-l32.rst``. Every clock
figure improved a little with the smaller trunk, setup in functional mode
rose to +0.979 ns, and the shift mode's worst path, the raw reset into the
fourth correlator group, fell to +0.785 ns.

Utilization at the floorplan is measured at 46.65% with the spares, against
the specification's starting 46% and the plan's 46.5% for this level, and
the floorplan check holds it to 46.5% within 0.2 points (``make
l32-check-utilization-selftest`` shows it failing on 1.0's fixed cell
area).

Before the flow took spare flip-flops on the clock tree, five clusters were
added to a copy of the 1.2 layout (``make l32-spare-trial``). The flow's
constraint check, sign-off's structure, equivalence and early checks and
the equivalence checker all passed, so each cluster keeps its flip-flop.
The hand-off lists every spare cell by instance, cell, place and
orientation (``build/l32/handoff/vector_tracker_spares.csv``), the scan and
floorplan check lists the 95 spare flip-flops off the chains, and the cell
table counts the spares as a group of their own. Sign-off's structure
check finds nothing to list for them, since their outputs are open.

``make l32-handoff`` and ``make l32-handoff-checks`` write and check the
hand-off set of the 2.0 layout. In the run on 32013ce they passed. Every
worst slack of the hand-off files lies within 0.001 ns of the block's and
of sign-off's (setup +0.979 ns, hold +0.077 ns in functional mode), every
arc of the timing models within 0.01 ns of the block's, and each self-test
failed on its bad input.

The 2.0 layout has weaknesses that are not failures. The 30 um strip of
rows under the macro columns along the south edge has no spare cluster,
because clusters there took clock taps of their own where the trunk runs,
and two layouts with them kept 3 and 7 trunk faults through every repair
round (``runs/l32-layout.rst``). Rows in that strip lie up to 421 um from a
cluster, every other row within 200 um. The shift mode's worst path is now
the raw ``core_rst_n`` through the scan bypass to the fourth correlator
group's resets, +0.785 ns against its 12 ns bound (+2.621 ns at 1.2). The
balancing stage ended at 0.521 ns of skew, short of its own 0.5 ns goal,
with 567 delay cells (2.36 mW), and hold repair added 570 buffers by the
same cause as at 1.2. The trunk needed two repair rounds.

Release 2.1
-----------

Release 2.1 is commit 27b4fc3. It resets ``LOCK_RATIO`` to 0xFF, so that no
detection on noise alone passes its lock test before you write the ratio
(specification, Release 2.1). It is made in metal on the routed 2.0 layout
with 16 of its spare cells, in the level ``vector_tracker_l32_eco1``. The
change was first shown as a failing run: the new bench run
``lock_ratio_reset`` fails on the 2.0 RTL for the reset value (``make
lock-ratio-on-2.0``). Its layout, netlist and GDS are those of the build of
commit 7c81ee2 in the whole run from a clean checkout
(``runs/signoff-l32-eco1.rst``), recorded in
``signoff/released_builds.txt``; up to the release the commits after
7c81ee2 changed documents, run records, the digest list and the digest
check in ``make signoff``.

.. image:: layout_l32_eco1.png
   :width: 600
   :alt: the 2.0 layout with the changed nets of release 2.1

The picture (``make l32-eco1-image``, build of 7c81ee2) shows the 37
changed nets on the 2.0 layout, write data side in cyan, flip-flop output
side in magenta and tie nets in orange, and the 16 spares used in clusters
058, 059 and 066, with a window around them.

Its stages are ``make l32-eco1-sources`` (the 2.0 sources with the patches
in ``l32_eco1/``), ``l32-eco1-synth``, ``l32-eco1-map`` (the spare map,
``l32_eco1/spare_map.csv``), ``l32-eco1-patch``, ``l32-eco1-plan`` (global
routes judged before detailed routing), ``l32-eco1-route``,
``l32-eco1-finish`` and ``l32-eco1-gds``, all under ``build/l32_eco1``.
``make l32-eco1-checks`` runs the project's checks, with the comparison of
the 2.0 and 2.1 streams layer by layer, and ``make l32-eco1-handoff`` and
``l32-eco1-handoff-checks`` write and check its hand-off, with the spare
list marking the spares used and the LEF compared with 2.0's.

The whole run from a clean checkout of 7c81ee2 built the stages at eight
threads after 2.0's sign-off and gave::

    SIGNOFF PASS vector_tracker_l32_eco1: 31 passed; not applicable: rebuilt, levels, record

with its goals met: 0 cells added, removed, moved and resized, 37 nets
rerouted (at most 74) and 95.135 mW (at most 100), and the frozen check
finding no change to the 2.0 layout's ports, pins, pin order, outline, base
layers, clock tree or via3 to met5. Setup at ss aged is +0.979 ns in
functional mode and +0.786 ns in shift mode, hold +0.077 ns at ff, as at
2.0 within 0.001 ns; coverage, mutants and the clock tree are those of
2.0. Every project check passed, and only mcon, met1, via, met2, via2 and
met3 change in the GDS.

The release bars, ``signoff run signoff/vector_tracker_l32_eco1.toml
--release``, then passed on that build with the recorded figures
matched::

    SIGNOFF PASS vector_tracker_l32_eco1: 32 passed; not applicable: rebuilt, levels

The hand-off (``build/l32_eco1/handoff/``) holds the GDS, the LEF, Liberty
at ss aged and ff (each corner written in a run of its own), the
netlist, SPEF and the SDC of each mode, with the spare list marking the 16
spares used. The LEF equals 2.0's pin for pin; only the order of the two
supply pins differs.

Release 2.1 has two weaknesses that are not failures. Five flip-flop output
nets and ``net4024`` keep stubs of their 2.0 wiring that reach met4 and end
open, since the frozen layers forbid removing them; sign-off's routing and
antenna checks pass. The bench's ten runs took 43.6 s of Verilator time in
the loaded whole run, over the 40 s that the sign-off command notes as slow
for gatesim and mutants (22.1 s alone). The spare map, the planned and
routed figures of the changed nets and what failed on the way are in
``runs/l32-eco1.rst``.

Release 2.2
-----------

Release 2.2 is commit 5cc03df. It mends three faults of release 2.1 in the
RTL (``l32_fix/faults_rtl.patch``) and is laid out anew at 32 lanes in the
1.0 outline and pins, on the 2.0 settings with two changes to the clock
trunk, in the level ``vector_tracker_l32_fix`` (specification, Release
2.2):

* the APB handshake recovers from a core reset in two steps, so that a
  transfer that the front end ends is never served and an acknowledge never
  completes another transfer;
* the block index takes the block's buffer a ``sample_clk`` cycle before the
  toggle inverts, so the core never takes an index older than its toggle;
* a host code write waits a cycle when the engine reads the same byte.

Each fault was first shown as a failing test, added to the bench by
``l32_fix/faults_tb.patch``: ``reset_recovery`` (27 of 288 cases fail on
2.1), ``code_write_fetch`` (the code-store model reports a write meeting a
read at 286.8 us on 2.1) and the unit bench ``tb/unit/block_crossing_tb.sv``
(every epoch at skews 1 and 2 reads the buffer being overwritten on 2.1).
``make l32-fix-tests`` shows each passing on 2.2, failing on 2.1, and
failing on 2.2 with its mend undone by a fault patch. Its layout, netlist
and GDS are those of the build of commit 6c1e06f in the whole run of the
level (``runs/signoff-l32-fix.rst``), recorded in
``signoff/released_builds.txt``. The commits after 5cc03df add the SRAM
timing room of 2.2 (``make l32-fix-sram-room``, ``doc/derates.rst``) and
records, and change no input of the layout.

.. image:: layout_l32_fix.png
   :width: 600
   :alt: routed layout of release 2.2 with the spare clusters ringed

The picture (``make l32-fix-image``, build of 6c1e06f) shows the 2.2
layout with its 95 spare clusters ringed.

Its stages are ``make l32-fix-sources`` (the 2.1 sources with the patches
in ``l32_fix/``), ``l32-fix-synth`` and ``l32-fix-floorplan`` to
``l32-fix-gds``, all under ``build/l32_fix``. ``make l32-fix-checks`` runs
the project's checks of the layout and every bench run in the four-state
simulator, ``l32-fix-tests`` the tests of the mends, and
``l32-fix-handoff`` and ``l32-fix-handoff-checks`` write and check its
hand-off with the spare list. ``make signoff-l32-fix`` runs all of them
after the level's sign-off.

The whole run of the level with the release bars, ``signoff run
signoff/vector_tracker_l32_fix.toml --release`` from commit 2438e38 on the
build of a clean checkout of 6c1e06f, gave::

    SIGNOFF PASS vector_tracker_l32_fix: 32 passed; not applicable: rebuilt, levels

with the goal met at 96.20 mW (at most 100) and the frozen check finding the
pins, pin order and outline of 2.0 and 2.1. Setup at ss aged is +0.254 ns
in functional mode and +2.192 ns in shift mode, hold +0.086 ns at ff; the
setup margin is smaller than 2.0's +0.979 ns, on a path from the host
address register to a grid macro's clock gate. The cycle figures are kept:
1,056 cycles a pass, 38,030 an epoch and 7,746 for the filter at 32
lanes. Coverage is 99.92% of lines and 99.79% of branches, mutants 29 of
30 and 19 of 20 in control logic, and the faults check passed 8 of 8,
among them the two new ones that undo the handshake and code-store mends.
The record check matched the 16 figures that the first whole run wrote.
That run (``make signoff-l32-fix`` from a clean checkout of 6c1e06f) had
failed the frozen and faults checks on two faults of the configuration: the
2.0 layout that the frozen check compares with was not built, and the new
fault patches could not apply at the project's root. Commit 2438e38 mends
both. Every project check of that run passed on the same build: trunk,
clock tree at ss, tt and ff, scan shift, unknowns after reset, floorplan,
same floorplan as 1.0, equivalence of the routed netlist with the patched
RTL, all twelve bench runs in the four-state simulator, the hand-off checks
and the tests of the mends on 2.2, on 2.1 and on their faults.

The hand-off (``build/l32_fix/handoff/``) holds the GDS, the LEF, Liberty
at ss aged and ff (each corner written in a run of its own), the netlist,
SPEF of each corner and the SDC of each mode, with the spare list. Its
pins are those of 2.0 and 2.1, and its views are new.

The layout took three attempts (``runs/l32-fix-layout.rst``). In the first,
legalization left a trunk pair's input pin beside a met4 strap, and the
trunk kept a met1 jog through six repair rounds; trunk cells are now moved
off the straps after legalization. In the second, the router's antenna cure
moved a trunk net to four small-gate delay pads onto met1 to met3; each
delay pad on the trunk now has an antenna diode. The tests' limits are in
``tb/README.rst`` (Tests of release 2.2) and in the README.

Testbench faults of releases 1.2 and 2.0
----------------------------------------

Until commit 16a28ea the sign-off testbench could not finish three runs at
1.2 and 2.0. Each stood open as a row of ``signoff/pending`` with its
cause, and the project ran a stand-in check for it. The revised testbench
removed all three causes, and with it the rows and the stand-ins went.

Lost wake-up in Verilator
~~~~~~~~~~~~~~~~~~~~~~~~~

In the sign-off bench's Verilator build (5.046) the main thread of
``toggle_resets`` waited on ``@(core_restart_pending or plan_done)`` and was
never woken when the plan set ``core_restart_pending`` after the core reset
at 3,518.553 us, so the run ended on its watchdog at 7,701.6 us with the
design idle and ready. The generated code shows why. When the plan starts
waiting on ``@(core_restart_pending)`` itself, the code that samples the
trigger puts the change at bit 32 + n of its 64-bit word but tests bit n
(bit 37 against bit 5 in the sign-off build), so the waiting main thread is
never made ready. This is the Verilator fault repaired by the upstream
change "Fix UB in bitshift causing events to be lost": 5.046 forms the mask
that tests a trigger as the 32-bit shift ``1 << (index % 64)``, so a
trigger at bit 32 to 62 of its word is tested 32 bits lower, and every such
mask in the 1.2 and 2.0 builds matches it (``core_restart_pending`` is
trigger 293, bit 37, tested at bit 5). The 1.2 design's gated clocks add
trigger bits ahead of the bench's, which moved this one past bit 31.
Release 1.1, and release 1.2 with any one of the three SRAM wrapper kinds
gated alone, keep it below bit 32 and pass.

The rows stayed open with a ``tool:`` reason, because the machine's
Verilator is the one that sign-off runs. At 1.2 there were five of them:
``toggle_resets`` in the bench and in the gate-level runs on both netlists,
and the coverage and mutant checks, which run every bench run first and
stopped on it. Release 2.0 had the same rows. Coverage and mutants of the 1.2 and 2.0 RTL were therefore
not measured until the revised testbench. The 1.2 RTL differs from 1.1's
in the SRAM wrappers, their test-enable wiring and the assertions only,
and the 2.0 RTL from 1.2's only in the default of ``LANES``. The gating
logic has fault patches of its own in place of mutants,
``macro_gate_late`` and ``read_gate_current``, and sign-off's faults check
passed 4 of 4 at 1.2 and at 2.0.

The same run passed on the same sources in the four-state simulator
(``make lp-bench-sim`` and ``make l32-bench-sim``), which stood in for the
bench, and
on both netlists (``lp-netlist-toggle-resets`` and
``l32-netlist-toggle-resets``), which stood in for the gate-level runs.
``lp-bench-sim`` and ``l32-bench-sim`` stay as checks of their own, and
the netlist runs are gone.

Probes of lock_lost at 32 lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rows of ``lock_lost`` and of the gate-level ``resets`` run at 2.0 were
faults of the earlier testbench, not of the tool. That bench placed its
``lock_lost`` probes three passes apart. At 32 lanes that moved each probe
only 0.544 ns against the 25 ns ``pclk`` (3.248 ns at 24 lanes), so none of its ten register clears landed in the
core cycle of a fall and the run failed its own check 5 ("no clear landed
in the cycle of a fall"), in Verilator and in the four-state simulator
alike. Every other check of the run passed. The stand-in was ``make
l32-lock-lost-sweep``, which ran the same bench with ``core_clk`` at
12.6568 ns (0.01% faster, which stepped the probes 3.26 ns as at 24
lanes). A clear then landed in the fall's cycle and left the flag set, and
the run failed when a clear won over the fall
(``l32-lock-lost-sweep-selftest``). In CI ``l32-bench-sim-listed`` took
the failing ``lock_lost`` only where its row named it, and failed on a
listed run that passed.

The revised testbench narrows the offset of the change's cycle by LOCK
reads that it places by moving ``pclk`` between transfers, and then places
each clear and read by the same means. Its count of landed probes is the
same at every lane count from 24 to 32, because the placement no longer
depends on the drift (``runs/bench-rev2.rst``).

Gate-level resets from one random start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gate-level ``resets`` run at 2.0 from sign-off's second random start
failed on both netlists with "1 packets came out after core_rst_n before
the restart". The earlier testbench counted the packet that it meant to
cut as come out after the reset from the moment its first word was taken,
and asserted ``core_rst_n`` three core cycles later. From that start its
own random ``result_ready`` took the other three words of the four-word
packet in exactly those cycles. A trace of the same start on the RTL
showed the last word taken at 866,902 ns, before the reset, and
``result_valid`` low from the reset on. The other starts passed. The
revised testbench holds the packet to cut in flight from its first word,
so the random ``result_ready`` can no longer complete it before the reset.

Revised testbench
~~~~~~~~~~~~~~~~~

The revised testbench keeps every run, check and message of the earlier
one and fixes its three weaknesses: its threads wait on timed delays from
its clock generator instead of event controls, ``lock_lost`` places its
probes by moving ``pclk``, and the core reset of ``resets`` and
``lock_lost`` cuts a packet held in flight (``tb/README.rst``). It was run
on a copy of the tree of commit 3d909f2 before it replaced the earlier
bench. There the sign-off command's groups design, bench, coverage,
mutants, gatesim and faults passed at all four levels with no pending row,
coverage reached 99.92% of lines and 99.79% of branches at 1.2 and 2.0,
and 29 of 30 mutants and 19 of 20 in control logic were caught at every
level. ``lock_lost`` landed its probes in the cycle of a fall at every lane
count from 24 to 32 (``runs/bench-rev2.rst``).

Commit 16a28ea put the revised files in place of the earlier bench,
unchanged, and removed ``signoff/pending`` with the stand-ins. What the
copy's runs showed beyond sign-off stays as the tree's own checks on its
own sources, ``make bench-checks`` in ``tests/bench_checks.mk``:
``lock-lost-lanes`` runs ``lock_lost`` at 24, 26, 28, 30 and 32 lanes with
the count of landed probes, and with ``tests/faults/clear_wins.patch`` at
each. ``resets-faults`` runs ``resets`` against a design that keeps
offering a word after ``core_rst_n`` falls (``word-after-reset``) and
against a bench whose hold comes a cycle late (``hold-late``), and
``landed-probes-selftest`` shows the count failing on bad logs. ``make
signoff`` runs them last, and CI runs them at 32 lanes
(``runs/ci-steps.rst``).

The Verilator fault itself is still there: a run of the earlier bench at
1.2 on 21 December 2026 still ended ``toggle_resets`` on its watchdog. Two
mutants survive at every level with a written reason and no test.

Sample clock repeaters
----------------------

The layouts 1.0.1, 1.1.1, 1.2.1, 2.0.1, 2.1.1 and 2.2.1 are the layouts of
the six releases with two ``clkbuf_16`` repeaters on the ``sample_clk``
tree. The RTL, the patches, the synthesized netlists and every stage up to
the ECO round are the releases'; the repeater stage
(``flow/clock_repeaters.tcl``) follows the ECO round, and 1.1.1 and 2.1.1
are the ECOs of 1.1 and 2.1 made on the 1.0.1 and 2.0.1 databases.

Every released layout breaks the constraints' 0.5 ns transition limit on
clock paths at the root net of that tree, where one ``clkbuf_16`` at the
west port drives branch buffers up to 1.7 mm east: at the slow corner in
both modes at every level, and at the typical corner too at 1.2, 2.0 and
2.1 (README, Known issues). The sign-off command's electrical check does
not judge clock paths against that limit and passed them all; the
project's clock tree check, which traced ``core_clk`` alone, now traces all
three clocks and holds every pin of their trees to the limit at ss, tt and
ff in both modes, and fails on the released 1.0 layout.

In the revised layouts the root drives two repeaters, one beside it and
one 0.5 to 1.0 mm east, each driving its group of branch buffers within
1 mm. Worst ``sample_clk`` transition: 0.372 ns at ss at 1.0.1, 0.371 at
1.1.1, 0.369 at 1.2.1, 0.359 at 2.0.1 and 2.1.1, 0.319 at 2.2.1 on the
flow's extraction, and 0.376 ns at 1.0.1 and 1.1.1, 0.414 ns at 1.2.1,
0.397 ns at 2.0.1 and 2.1.1 and 0.360 ns at 2.2.1 on sign-off's. Setup and hold
slack on the flow's extraction are those of the released layouts within
0.005 ns. The detailed router also rewired a few neighbouring nets, among
them three trunk nets at 2.0.1, which the trunk check passes
(``runs/clock-repeaters.rst``).

The layouts were built from a clean checkout of commit b7069ac, and their
digests replace the releases' in ``signoff/released_builds.txt``, which
``make signoff`` compares. Their sign-off, run by run, is in the README's
section Sample clock repeaters: each passed a whole sign-off run. No
release bars were run on them. The hand-off views of 1.0.1, 1.2.1, 2.0.1
and 2.2.1 were written from a clean checkout of 3197b07 and passed their
checks; those of 1.1.1 and 2.1.1 were not written, and the released
hand-off of each release holds the layout without the repeaters.
