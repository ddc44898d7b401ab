Wire off the tracks and antennas into the SRAMs
===============================================

The routed layout at 24 lanes had 42.3% of its wire off the tracks
(DRT-9921) and 8 nets into SRAM address pins that broke the antenna rule.
This record follows both on the clock-tree database of that run, one
routing script a trial, on 8 threads.

Tracks
------

The floorplan makes its tracks with the platform's own script, whose
pitches and offsets are those of the technology LEF on every layer (met1
0.34 um, met2 0.46, met3 0.68, met4 0.92, met5 3.40, each offset by half a
pitch), and the core origin (10.12 um, 10.88 um) falls on whole sites and
rows. The tracks were not at fault.

The global router warned that the tracks could not carry the wires
(GRT-9013) and routed the upper layers off them, on the least pitch that
their rules allow. It did so where the layer adjustments (0.45 on met1,
0.35 on met2, 0.2 on met3, 0.15 above) left too few tracks beside the
macros, although the whole die used only 17% of its routing. With lighter
adjustments (0.2, 0.2, 0.1, 0.1, 0.1) the warning went away and 12.6% of
the wire was off the tracks; keeping the SRAM nets off met5 (below) brought
it back at 42.2%. Global routing that keeps to the tracks (a hook in
``tools/``) with the lighter adjustments then left 266 gcell edges over the
derated capacity, by 338 tracks, all with free tracks, and detailed routing
put 0.3% of the wire off the tracks.

Antennas
--------

The faulty nets ran on met5 across the macros into their pins::

    Net: net3174
      Pin:   u_code_mem0.u_macro/addr0[4] (sky130_sram_1kbyte_1rw1r_8x1024_8)
        Layer: via4   Partial area ratio: 10.67   Required ratio: 6.00 (Gate area) (VIOLATED)
        Layer: met5   Partial area ratio: 26671.40   Required ratio: 3134.60 (Side area) (VIOLATED)

met5 is the top layer, so no jumper can break such a wire, and the repair
found no row for a diode under the macro (GRT-0243). The flow now keeps the
527 nets into SRAM inputs on met1 to met4, and antenna repair then left no
fault.

Results
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Global route warning
     - Overflow over derated capacity
     - Router violations
     - Wire off tracks
     - Antenna nets
     - Detailed route (s)
   * - As in the routed run
     - GRT-9013
     - 3,283 edges, 3,734 tracks
     - 0
     - 42.3%
     - 8
     - 20
   * - Lighter adjustments
     - none
     - 576 edges, 677 tracks
     - 0
     - 12.6%
     - 9
     - 166
   * - Lighter, SRAM nets on met1 to met4
     - GRT-9013
     - 51 edges, 51 tracks
     - 0
     - 42.2%
     - 0
     - 59
   * - Lighter, SRAM nets on met1 to met4, on tracks
     - none
     - 266 edges, 338 tracks
     - 0
     - 0.3%
     - 0
     - 210

Slow-corner setup after repair at global route was 1.06 to 1.16 ns in every
trial, and hold 0.18 to 0.22 ns. Detailed routing takes ten times as long
on the tracks, which is still under four minutes. Eleven of the 527 SRAM
nets leave their layer range (DRT-9860), at their way into the pin; none of
them broke the antenna rule.

Netlist of the high-effort synthesis
------------------------------------

The next full run (``synthesis-target``) placed the smaller netlist of the
high-effort synthesis, and its global routing on the tracks with the
lighter adjustments stopped on congestion::

    [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill, up to 152% near (1904.4, 869.4) um.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_h0
    [ERROR GRT-0116] Global routing finished with congestion.

The crowded spot lies in the logic band between the middle and east macro
columns, level with the lower edges of ``u_grid_mem1`` and ``u_grid_mem4``.
It also took the double-width rule off two trunk nets. With every layer at
its full capacity (adjustment 0) the same database routed globally with no
edge over capacity and every trunk rule kept (tightest spot 138% of what
detailed routing can fill), and detailed routing ended with 0 violations,
0.6% of the wire off the tracks and no antenna fault in 118 s. That is the
setting in ``flow/route.tcl`` now.
