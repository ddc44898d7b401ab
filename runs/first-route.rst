First routed layout
===================

This run took the layout of the first placement run through the
clock trees, routing, finishing, one ECO round and the GDS stream
(``make cts route finish eco gds``), on 8 threads. Timing is extracted at
each corner with the kit's calibre rules (maximum RC slow, minimum RC
fast), with the end-of-life derate at ss_100C_1v60. The SRAMs have a
typical view only, so every figure that crosses them is an estimate.

Clock trunk
-----------

``core_clk`` enters on met4 at the southwest corner. Two clock inverters
carry it 2,384 um to the root near the core centre, and a binary H-tree of
three more inverter levels reaches 16 clkbuf_16 tap buffers, one in each
region of a 4 x 4 grid. The 18 trunk nets have double width and spacing on
met4 and met5. ``make check-trunk`` passes (140 segments).

Trunk latency at ss, aged, to the tap inputs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the leaves (placement estimate)
     - Routed, extracted
   * - port (to the first inverter)
     - 0.162 ns
     - 0.162 ns
   * - tap inputs
     - 2.427 to 2.603 ns
     - 2.759 to 3.111 ns
   * - budget, port and trunk
     - 2.2 ns
     - 2.2 ns

The budget is missed by 0.6 to 0.9 ns. The trunk was first built from
clkbuf_16 stages with two buffers in parallel on each long net, which the
plan suggests. The timer credits the parallel drive in the stage delay but
takes the slew at the loads from one driver, so the far ends of the root's
net read 1.22 to 1.35 ns of transition whatever the count of parallel
buffers (1, 2 and 4 were tried on the stand-in netlist). Clock inverters
are about 40% faster per unit of load than clkbuf_16 at this corner and
keep every trunk net under 0.5 ns, so the trunk uses them, at one more
stage than the plan counts.

Leaves
------

159 clock gates on core_clk drove registers spread over up to four tap
regions. Each gate was copied into groups of at most 24 nearby registers
(848 copies, sdlclkp_4), so that the tree builder saw every register group
at the same depth. The leaves were then balanced by delay cells in five
rounds (830 cells), from a skew of 1.57 ns to 0.45 ns on the placement
estimate.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay
     - Skew
     - Check
   * - ss_100C_1v60, aged
     - 6.148 ns
     - 1.239 ns
     - fails (3.5 and 0.6 ns)
   * - tt_025C_1v80
     - 3.057 ns
     - 0.565 ns
     - passes
   * - ff_n40C_1v95
     - 2.027 ns
     - 0.338 ns
     - passes

At the slow corner the insertion delay is 1.1 ns longer and the skew 0.8 ns
wider extracted than on the placement estimate. The tree builder makes tap
trees of up to five levels for taps with 1,000 sinks or more (clock_tap_2_1,
clock_tap_3_1), against the two that the plan allows, and the balancing
pads every other leaf up to them.

Timing and routing
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup ss (WNS / TNS)
     - Hold ss
     - Hold ff
   * - after the tree and repair (estimate)
     - -0.085 / -0.08 ns
     - 0.196 ns
     - 0.102 ns
   * - global route, after repair
     - -0.084 / -0.16 ns
     - 0.240 ns
     - 0.097 ns
   * - detailed route, extracted
     - -0.284 / -1.58 ns
     - 0.061 ns
     - 0.068 ns
   * - after the ECO round, extracted
     - -0.111 / -0.43 ns
     - 0.058 ns
     - 0.065 ns

Global routing ended with 1,836 gcell edges over the derated capacity and
none over the real one (tightest area 105% at 2318, 510 um, beside
``u_grid_mem3``). Detailed routing converged to 0 violations. Two nets into
SRAM inputs keep antenna violations (``net2207``, ``net3498``): the repair
reports that its diodes need rows near the pin, which the macro halo keeps
away. The ECO round resized or added 27 cells, routed 91 nets again and
left 0 router violations. The GDS holds the 10 macros and vias on every cut
layer.

Run time and memory, 8 threads: clock trees 60 s, routing 45 s (2.4 GB),
finishing 25 s, ECO 36 s, stream 17 s.

Not run
-------

The sign-off command was not run on this layout. Hand-off views were
written on the stand-in netlist only.
