Clock trunk as a Steiner tree
=============================

These runs replaced the H-tree of the core_clk tree with the trunk of
``scripts/clock_trunk.py`` and added the balancing stage after detailed
routing (``flow/balance.tcl``). Each took the placement of the 24-lane build
through the clock tree, routing, balancing, finishing and the ECO round, in
a scratch build on 7 or 8 threads pinned to as many cores. The figures are
from ``scripts/check_clock_tree.tcl`` on the extracted layout, unless they
are marked as estimates or as the balancing stage's own extracted figures.
The slow corner carries the end-of-life derate and OCV.

Cause
-----

The H-tree gave every tap the same path, about 4.5 mm from the port even
for registers 2.7 mm away, because it went to the core centre and came back
out to the regions. Its stages carried 0.3 to 0.47 pF each, so eight stages
of 0.39 to 0.69 ns stood before the latest register (3.98 ns routed). On
the routed trees a clkinv_16 stage cost about 0.10 ns plus 1.27 ns per pF,
its input edge included, so the delay follows the total capacitance that a
path switches, not the number of stages. With one clkinv_16 a stage, the
trunk costs 0.35 to 0.45 ns per mm, and the farthest registers, 4.9 mm from
the southwest port, would need about 3.7 ns.

Fix
---

The trunk planner joins the taps to the port by a rectilinear Steiner
arborescence, so every path runs north and east only and is as long as its
distance from the port. A search over candidate points every 150 um puts
in an inverter, a clkbuf_16 or a pair of clkinv_16 in parallel on one net,
whichever gives the least delay to the latest tap with every net under its
load bound. A pair halves the delay per pF of a long net. Taps behind an
odd number of inverters are buffers. The near taps and leaves are early by
design, so delay cells go in front of them, first on the placement
estimate and then on the extracted layout in up to three rounds.

Nets with two drivers are listed in the sign-off configuration. A trial
with one such net in the layout of the first whole sign-off run passed the
structure, equiv, rtl and gatesim checks (``signoff run --only
structure,equiv,gatesim,rtl``).

.. list-table:: core_clk at ss_100C_1v60, aged
   :header-rows: 1

   * - Run
     - Change
     - Insertion (ns)
     - Skew (ns)
     - Tree transition (ns)
   * - first whole sign-off run
     - H-tree, kept tree of the clock-tree rebuild
     - 3.910
     - 0.826
     - 0.592
   * - trunk A
     - Steiner trunk with pairs, leaves of up to 24 cells in 200 um
     - 3.057 estimate
     - 0.726 estimate
     - not routed
   * - trunk B
     - leaves of up to 16 cells in 150 um
     - 3.104 (2.931 estimate)
     - 0.778 (0.548 estimate)
     - not measured
   * - trunk B, balanced by size
     - the stage also slowed 1,498 leaf cells by size
     - 5.057 balancing stage
     - 2.677 balancing stage
     - not measured
   * - trunk B, balanced by delay cells
     - 20 delay cells in front of leaf inverters, in two rounds
     - 3.104 balancing stage
     - 0.669 balancing stage
     - not measured
   * - trunk C
     - leaf inverters drive one kind of cell each, delay cells also in
       front of second-level cells
     - 3.254
     - 0.507
     - 0.608 (far end of a pair's net of 0.66 pF)
   * - trunk C with padding
     - ten free sites each side of the trunk cells
     - 3.255 balancing stage
     - 0.666 balancing stage, pads of leaf inverters only
     - not measured
   * - trunk D
     - a pair's net held to 0.48 pF
     - 3.269
     - 0.514
     - 0.513 (far end of a pair's net)
   * - trunk E
     - a pair's net held to 0.40 pF, delay cells timed once they are in
     - 3.232
     - 0.549
     - 0.448
   * - trunk F (kept)
     - clock cells 20 um from the macro halos, balancing aimed 0.15 ns
       inside the latest
     - 3.166
     - 0.500
     - 0.448

The stage that slowed cells by size failed because the rows were full of
decap: the legalizer moved the resized cells far from their nets, and the
sink slew reached 1.28 ns. The stage now takes out the decap within 10 um
of each new cell and adds delay cells only. Ten free sites on each side of
the trunk cells gave 21 trunk faults against 9 without them, so the flow
leaves them out.

Trunk C after finishing and the ECO round: setup 1.563 ns at ss, hold
0.092 ns at ff, tt insertion 1.669 ns and skew 0.270 ns with 0.142 ns of
clock-pin slew, ff insertion 1.119 ns and skew 0.181 ns. Its trunk check
found 8 faults: short met1 and met3 pieces at pins of trunk cells, a 30 nm
met4 patch and single-width pieces of 3 to 4 um near trunk cells beside the
middle macro column.

Trunk faults
------------

Most faults of trunks C to E stood beside macro corners, where the free
spot of a clock cell was only 4 um outside the halo and the router narrowed
the double-width wires to reach its pins (20 faults on trunk E, all within
15 um of the top-right corner of ``u_grid_mem1`` or of the edges of
``u_code_mem0`` and ``u_grid_mem0``). With 20 um the faults left were two
patches of 30 by 290 nm that the router puts in the notch where two
double-width wires of one net meet at a jog. They lie inside the wide metal
and narrow nothing, so the trunk check now takes a patch narrower and
shorter than the layer's minimum width as part of the wire when it touches
a double-width wire of its net; its self-test shows that a patch touching
nothing still fails. Routing the trunk first with the router's option for
chosen nets gave 50 faults, because with timing that option lets the nets'
layers follow slack, so it is not used.

Trunk F after finishing and the ECO round: setup 0.802 ns at ss, hold
0.095 ns at ff; tt insertion 1.648 ns, skew 0.280 ns, clock-pin slew
0.140 ns; ff insertion 1.136 ns, skew 0.217 ns; trunk check passed with two
corner patches. The whole sign-off run on the build of the kept flow is in
runs/signoff-clock-trunk.rst.
