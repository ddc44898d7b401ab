Placement density and the crowded band
======================================

The sign-off command, run on the layout of ``lanes24-gds`` (groups
placement, macros, grid, routing, antenna, slack, clocks, electrical, sdc,
constrained, exceptions, crossings, structure, power and ir), passed slack
(setup 0.653 ns, hold 0.097 ns), routing, antenna, placement, macros, grid
and the constraint checks, and failed these::

    fail slew/func/ss_100C_1v60: 297 pins over; worst u_grid_mem3.rdata1[28]$_DFF_P_/SCE 1.476 ns (at most 1)
    fail port_buffers: 20 ports meet logic with no buffer or pad between: penable, psel, sample_rst_n, ...
    error run: yosys exited with 1: final.v:157814: ERROR: Cannot add cell `\clock_trunk_spine_1' because a signal with the same name was already created

The flow now buffers every switching port after global placement, repairs
the scan_en tree at every repair (it was only repaired at placement) and
renames a net that shares a cell's name before it writes the netlist. The
clock checks failed as well (clock-pin slew 323 ps at the typical corner
against 150 ps, and pclk port-register skew 1.08 ns against 0.75 ns); those
belong to the clock trees.

With these changes and the RTL of that time (CTRL.CAPTURE resets to 1),
global routing stopped on congestion again, at the same place as in
``route-tracks``::

    [WARNING GRT-9012] 4% of the die asks for more than detailed routing can fill, up to 174% near (1904.4, 910.8) um.
    [ERROR GRT-0116] Global routing finished with congestion.

The standard cells fill about an eighth of the free core, but global
placement packs them to its target density of 0.55 in the band between the
middle and east macro columns. At a target density of 0.35 they spread
further, and the same netlist routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Density 0.55
     - Density 0.35
   * - Placed setup WNS / TNS, 1.1 ns more (ns)
     - -0.466 / -2.695
     - -0.180 / -0.306
   * - After the tree and repair, ss setup / hold (ns)
     - 0.783 / 0.223
     - 0.960 / 0.197
   * - Tightest global-route spot
     - 174%, 4% of the die over 100%
     - 157%, 2.4% of the die over 100%
   * - Global route
     - stopped (GRT-0116)
     - passed
   * - After repair at global route, ss setup / ss hold / ff hold (ns)
     -
     - 1.189 / 0.266 / 0.106
   * - Detailed route
     -
     - 0 violations, 0.1% off tracks, no antenna fault, 64 s

``place_density`` in ``flow/settings.tcl`` is 0.35 now. The margin over the
crowding is still thin at 157%, so a larger netlist may need the logic band
widened or the target lowered again.
