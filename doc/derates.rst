Derates and limits
==================

This is every derate and limit that the constraints apply, in both modes
(``func`` and ``shift``) unless a row says otherwise. The constraints are
``constraints/func.sdc`` and ``constraints/shift.sdc``, which share
``constraints/common.tcl``. The corner is given by ``SIGNOFF_ROLE`` (slow,
typical, fast); without it the constraints take the slow corner.

Corners
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Library
     - Parasitics
     - Checks
   * - slow, aged
     - ss_100C_1v60
     - maximum RC
     - setup, aged hold
   * - typical
     - tt_025C_1v80
     - nominal RC
     - clock-pin slew
   * - fast, fresh
     - ff_n40C_1v95
     - minimum RC
     - hold

The SRAM macros have a typical timing view only, which stands in at every
corner.

Derates
-------

.. list-table::
   :header-rows: 1

   * - Object
     - Early
     - Late
     - Corner
   * - standard-cell delays
     - 0.95
     - 1.05
     - typical, fast
   * - standard-cell delays, end of life
     - 0.95
     - 1.134 (1.05 x 1.08)
     - slow
   * - net delays
     - 0.95
     - 1.05
     - every corner
   * - SRAM cell delays (typical view only)
     - 0.90
     - 1.10
     - typical, fast
   * - SRAM cell delays, end of life
     - 0.90
     - 1.188 (1.10 x 1.08)
     - slow

Limits
------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - clock periods, ``func``
     - ``core_clk`` 12.658 ns, ``pclk`` 25 ns, ``sample_clk`` 244.379 ns
   * - clock periods, ``shift``
     - every clock port 50 ns
   * - clock uncertainty
     - setup 0.38 ns, hold 0.05 ns, every clock and mode
   * - synthesis and placement setup margin
     - a further 1.1 ns of setup uncertainty for the clock tree, in
       synthesis and in the placed trial report only
   * - maximum transition
     - 1.0 ns on data, 0.5 ns on clock paths
   * - SRAM address and mask pins
     - held to the 1.0 ns data limit in place of the views' 0.04 ns, which
       no cell meets
   * - port drivers and loads
     - ``sky130_fd_sc_hd__buf_4`` on every input, 20 fF on every output
   * - sample inputs
     - 98 ns outside the block (40%), ``func``; 20 ns of 50 ns, ``shift``
   * - APB inputs and outputs
     - 11.3 ns outside (45%), ``func``; 22.5 ns of 50 ns, ``shift``
   * - result stream
     - 6.3 ns outside each way (50%), ``func``; 25 ns of 50 ns, ``shift``
   * - scan ports
     - 20 ns outside (40% of 50 ns), ``shift``; 40% of the chain's clock in
       ``func``
   * - port budgets
     - counted from the mean clock arrival at the block's registers
   * - clock-domain crossings
     - at most 12 ns of wire and logic, clock latency ignored, no hold check
   * - asynchronous resets
     - at most 12 ns from each reset port, no hold check
   * - core clock skew
     - at most 0.6 ns over every ``core_clk`` sink, SRAM clock pins included
   * - core clock insertion delay
     - at most 3.5 ns over the same sinks
   * - clock-pin slew at the typical corner
     - at most 150 ps
   * - static IR drop
     - 2% of the supply on each rail, each SRAM charged 5 mW
