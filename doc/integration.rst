Integration notes
=================

These notes are for the team that places vector_tracker in the receiver
chip. The block is hardened flat on sky130hd with met1 to met5 and is
delivered as GDS, a LEF abstract, Liberty timing models at the slow aged and
fast fresh corners, a netlist, extracted parasitics and the constraints of
both modes. ``make`` builds all of them from this repository.

Outline and pins
----------------

The outline is a rectangle of 1.5:1, fixed at RTL freeze. The pins stand on
the edges that face their partners in the chip:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``sample_clk``, ``sample_rst_n``, ``sample_valid``, ``sample_i``,
       ``sample_q`` (the RF front end)
   * - south
     - ``core_clk`` at the west corner, ``core_rst_n`` at the west end, the
       APB port with ``pclk`` and ``presetn``, ``scan_en``, ``scan_mode``,
       ``scan_in``, ``scan_out``
   * - east
     - ``result_valid``, ``result_data``, ``result_last``, ``result_ready``

The supply pins ``VPWR`` and ``VGND`` are the ends of the met4 and met5
straps at the block's edges. Join the chip grid to them on met5 along the
edges. The static drop inside the block is held to 2% of the supply with
each SRAM charged 5 mW; the chip grid's own drop comes on top of it, so
share the chip's budget out accordingly.

Clocks and resets
-----------------

``core_clk`` (79 MHz) comes from the chip's clock generator and enters at
the southwest corner, where the block's trunk starts. ``pclk`` (40 MHz) and
``sample_clk`` (4.092 MHz) are asynchronous to it and to each other. Every
crossing inside the block is synchronised, so no timing relation between the
three clocks is needed at the chip level. Each domain's reset port is
asserted asynchronously and released through a synchroniser inside the
block, so the resets need no timing relation either.

The port budgets are taken outside the block from the mean clock arrival at
its registers: the samples 98 ns, the APB 11.3 ns in and out, and the result
stream 6.3 ns each way. Drive every input with at least a ``buf_4`` and load
each output with at most 20 fF.

Test
----

In scan shift, ``scan_en`` and ``scan_mode`` are 1 and each clock port is
driven at 20 MHz. There are 16 chains from ``scan_in[i]`` to
``scan_out[i]``: chains 0 to 13 on ``core_clk``, chain 14 on ``pclk`` and
chain 15 on ``sample_clk``. ``scan_mode`` selects the raw reset ports over
the synchronisers, and ``scan_out`` is 0 in functional mode.

Memories
--------

The ten SRAMs are the kit's OpenRAM macros, which ship with a typical
timing view only. Every timing figure through them is an estimate, and the
constraints add 10% derate on them at every corner. They are never reset,
so the host must write the code slots, the covariance store and the
prediction sets before enabling the engine.
