Synthesis target and effort
===========================

Synthesis now reads ``constraints/synth.sdc``, which sources the functional
constraints and adds the 1.1 ns clock-tree margin to the 0.38 ns setup
uncertainty. Synthesis sees ideal clocks, so this pushes every stage to the
8.6 ns of logic that the plan allows. The fused multiply-add was rebalanced
in the RTL at the same time, and synthesis no longer relaxed the clock on
it.

At the default effort one correlator lane came out as a ripple of five
``fa_1`` full adders at about 1 ns each, where the other lanes got faster
adders, and missed the placed clock with the margin by 1.126 ns::

    u_correlator.first_b[1]/Q  ->  _52140_/COUT (fa_1) 1.046 ns
      ... four more fa_1 stages ...  ->  g_lane[8].u_lane.acc_q[16]/D
    -1.126 slack (VIOLATED)

Synthesis at high effort builds at both efforts and keeps the better
netlist. Both runs below are the same RTL and the same flow through the
clock trees, on 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Default effort
     - High effort
   * - Synthesized cells
     - 38,624
     - 36,542
   * - Synthesis run time (s)
     - 25
     - 43
   * - Placed cells, standard-cell area (um2)
     - 45,662, 491,086
     - 43,909, 486,244
   * - Placed setup WNS as written (ns)
     - -0.026
     - 0.945
   * - Placed setup WNS / TNS with 1.1 ns more (ns)
     - -1.126 / -7.874
     - -0.155 / -0.200
   * - After the tree and repair, ss setup / hold (ns)
     - 1.078 / 0.222
     - 1.298 / 0.127
   * - After the tree and repair, ff hold (ns)
     - 0.101
     - 0.101

The worst endpoints with the margin at high effort are ``u_filter.held_b``
(-0.155 ns), ``u_filter.phase_sum[33]`` and the detector's divider
remainder (-0.03 to -0.02 ns). The flow synthesizes at high effort
(``SYNTH_EFFORT`` in ``tools/tools.mk``).

The smaller netlist shrank the core to 3,117.42 um by 2,078.08 um. The
floorplan sizes the core from the synthesized area, so the supply pins and
the sign-off feed points move with every such change.

Not run
-------

Synthesis against the constraints without the margin was not run on this
RTL, so the share of the gain that the margin gives alone is not known.
