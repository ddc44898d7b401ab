Release 2.2 layout
==================

Release 2.2 lays out the 2.1 function with three RTL mends
(``l32_fix/faults_rtl.patch``) anew at 32 lanes, in the 1.0 outline and
pins, on the 2.0 settings. Each layout below was built from synthesis to
GDS on 8 threads, in about 4.5 minutes. The trunk faults are
``scripts/check_trunk.tcl`` after routing and after each repair round of
the route stage.

Synthesis
---------

The patched RTL gives 39,627 cells by synthesis's count and 39,617 by
sign-off's (2.0: 40,179; the 2.1 RTL, which is
2.0's layout changed in metal, 39,467). Synthesis estimated 0.05 ns to spare
on the clock. The mends add the front end's two-bit reading flag, the core's
synchroniser of the front end's status and its recovery flag, a reset on
the error register, and the code fetch's 11-bit compare in the host
registers.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Layout
     - Change
     - Trunk after routing and repair
   * - 1
     - the first RTL patch, ``FLOW_VARIANT=l32`` as at 2.0
     - 30 faults, 4 after six repair rounds, all on
       ``clock_trunk_79_pair_net``: a met1 jog of 3.1 um and its vias to
       the input pin of ``clock_trunk_82_twin``
   * - 2
     - the released RTL; ``flow/trunk_pins.tcl`` moves trunk cells whose
       pin lies within 0.9 um of a met4 strap's edge (6 cells moved)
     - 20 faults, then 15 to 17 through six rounds, on
       ``clock_trunk_6_pair_net``
   * - 3
     - an antenna diode beside each of the 19 trunk delay pads
     - 11 faults on 6 nets, none after the first round

Layout 1. The trunk planner steps a pair off the straps only where it finds
a clear spot, and leaves 23 trunk cells at 2.0 and 26 here on a strap's
clearance without one. The later legalization moved the twin of
``clock_trunk_82`` from its planned 12 um offset to abut its primary, which
put its input pin at x = 2,752.41 um, 1.15 um from the centre of the met4
strap at 2,751.26 um. The trunk's met4 at double spacing could not come down
there, so the router dropped at 2,748.50 um and reached the pin on met1,
and every repair round routed the same jog. ``flow/trunk_pins.tcl`` (under
``trunk_pin_clearance`` in ``flow/settings_l32_fix.tcl``) now runs after the
clock cells' last legalization. A cell whose pin on a trunk net lies wholly
within 0.9 um of a strap's edge, twice the met4 spacing and half the
trunk's double width, takes the nearest place in whole sites where every
such pin is clear and it overlaps no fixed cell. Its first version moved a
held cell (which the database refuses) and then moved two cells onto tap
cells, which the finish stage's placement check refused.

Layout 2. Routing left the trunk clean, but the balancing stage's final
detailed route found one antenna violation on ``clock_trunk_6_pair_net``
and cured it by routing the net again on other layers, and so did each
repair round. The net runs about 500 um on met4 and met5 to four delay pads
(``clkbuf_2``) in front of taps, whose input gate is 0.213 um2 against a
trunk inverter's 4.608. Routed in a copy of the database with the cure left
out (``-skip_antennas``), the net broke the met4 side-area ratio at
``clock_trunk_pad_18/A`` (477 against 400) and the via4 ratio at
``clock_trunk_pad_3/A`` and ``pad_18/A`` (6.01 against 6.00).
``repair_antennas`` could place neither a diode nor a bridge on it, with or
without the net held. ``flow/cts.tcl`` (under ``trunk_pad_diode``) now puts
a ``diode_2`` beside each delay pad on the trunk as the pad is made, on the
pad's input net, held with the clock cells.

Layout 3 is the released layout. Every delay pad keeps its diode, and the
six cells of layout 2 are moved again.

Checks on layout 3
------------------

Before the whole run, the project's checks and a partial sign-off ran on
this layout:

.. code-block:: text

   check_trunk: PASS (720 segments and 1 corner patches on met4 and met5 at double width and spacing)
   check_clock_tree: ss: skew 0.503 ns, insertion 3.284 ns, transition 0.425 ns: PASS
   check_clock_tree: tt: clock-pin slew 0.143 ns (limit 0.150): PASS
   scan_shift_tb: PASS, 16 chains shift their length exactly
   x_after_reset_tb: PASS, no unknown control output after reset      (RTL and netlist)
   check_floorplan: PASS
   check_same_floorplan: PASS ... 174 pins ... 10 blocks, 268 met4/met5 strap segments
   eqcheck: Verdict: EQUIVALENT (routed netlist against the patched RTL)
   SIGNOFF PARTIAL vector_tracker_l32_fix: 12 passed (slack, electrical, clocks, crossings,
     structure, antenna, routing, placement, frozen, constrained, exceptions, sdc)

Setup at ss aged is +0.254 ns in functional mode, against +0.979 ns at 2.0,
on the path from ``u_host.u_registers.addr[8]`` to the enable of
``u_grid_mem4.u_macro_gate1``, a clock gate of a grid macro: both ends are
registers and gates of 2.0, and the path was not traced further. Shift-mode setup is +2.192 ns, hold at ff
+0.086 ns.
