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
corner, so every SRAM figure on this page is an estimate.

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
   * - SRAM cell delays (estimate, typical view only)
     - 0.90
     - 1.10
     - typical, fast
   * - SRAM cell delays, end of life (estimate, typical view only)
     - 0.90
     - 1.188 (1.10 x 1.08)
     - slow
   * - SRAM setup and hold checks (estimate, typical view only)
     - 1.0
     - 1.0
     - every corner

The SRAM derates scale the macros' delays only, so their setup and hold
checks stand at the typical view's values. The hand-off constraints of
each corner carry that corner's rows as ``set_timing_derate`` lines.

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
     - 2% of the supply on each rail, each SRAM charged 5 mW (an
       estimate)

SRAM estimate room
------------------

Because the SRAM views are typical only, this section shows how far their
arcs could move before timing fails. Every figure in it is an estimate.
Address paths end at the macro's setup and hold checks on ``addr0`` and
``addr1``, 0.103 ns and -0.056 ns in the typical view, which
``-cell_check`` scales. Read data starts with the clock-to-output delay of
``dout0`` and ``dout1`` after the falling clock edge, 0.34 ns to 0.48 ns in
the typical view, which ``-cell_delay`` scales. The factor replaces the
constraints' own (1.188 on late delays at the slow corner, 0.90 on early
delays at the fast corner, 1.0 on checks).

Each macro is derated alone through ``set_timing_derate`` on its instance,
and the factor is found to 0.005 by halving: the largest at which setup
still passes at the slow, aged corner and the smallest at which hold still
passes at the fast corner. The slack in parentheses is at the constraints'
own factors. For address hold the table also gives the slack with a hold
check of 0 ns, which is how far the real check may rise above 0 ns before
hold fails.

.. list-table:: Estimated room on each SRAM, release 2.2, build of commit 6c1e06f
   :header-rows: 1

   * - Macro
     - Type
     - Address setup, ss aged: largest factor (slack)
     - Read data setup, ss aged: largest factor (slack)
     - Address hold, ff: smallest factor (slack, room above a 0 ns check)
     - Read data hold, ff: smallest factor (slack)
   * - ``u_code_mem0``
     - 1kbyte_1rw1r_8x1024_8
     - 67.40 (6.84 ns)
     - 14.44 (5.03 ns)
     - 0 (0.36 ns, 0.31 ns)
     - 0 (6.43 ns)
   * - ``u_code_mem1``
     - 1kbyte_1rw1r_8x1024_8
     - 59.08 (5.98 ns)
     - 13.85 (4.81 ns)
     - 0 (0.46 ns, 0.40 ns)
     - 0 (6.49 ns)
   * - ``u_cov_mem``
     - 1kbyte_1rw1r_32x256_8
     - 39.54 (3.97 ns)
     - 14.47 (4.77 ns)
     - 0 (0.34 ns, 0.29 ns)
     - 0 (6.47 ns)
   * - ``u_grid_mem0``
     - 2kbyte_1rw1r_32x512_8
     - 36.63 (3.67 ns)
     - 12.95 (4.68 ns)
     - 0 (0.37 ns, 0.31 ns)
     - 0 (6.53 ns)
   * - ``u_grid_mem1``
     - 2kbyte_1rw1r_32x512_8
     - 27.88 (2.77 ns)
     - 13.05 (4.79 ns)
     - 0 (0.60 ns, 0.54 ns)
     - 0 (6.46 ns)
   * - ``u_grid_mem2``
     - 2kbyte_1rw1r_32x512_8
     - 20.45 (2.00 ns)
     - 13.49 (4.92 ns)
     - 0 (0.67 ns, 0.61 ns)
     - 0 (6.58 ns)
   * - ``u_grid_mem3``
     - 2kbyte_1rw1r_32x512_8
     - 17.02 (1.65 ns)
     - 13.12 (4.80 ns)
     - 0 (0.59 ns, 0.53 ns)
     - 0 (6.59 ns)
   * - ``u_grid_mem4``
     - 2kbyte_1rw1r_32x512_8
     - 18.54 (1.81 ns)
     - 13.10 (4.81 ns)
     - 0 (0.55 ns, 0.50 ns)
     - 0 (6.49 ns)
   * - ``u_sample_mem0``
     - 2kbyte_1rw1r_32x512_8
     - 94.88 (9.67 ns)
     - 12.78 (4.63 ns)
     - 0 (0.24 ns, 0.18 ns)
     - 0 (6.54 ns)
   * - ``u_sample_mem1``
     - 2kbyte_1rw1r_32x512_8
     - 93.83 (9.56 ns)
     - 13.31 (4.80 ns)
     - 0 (0.31 ns, 0.25 ns)
     - 0 (6.48 ns)

By macro type, setup passes up to these factors at the slow, aged corner
(estimates):

.. list-table:: Estimated setup room by SRAM type, release 2.2, build of commit 6c1e06f
   :header-rows: 1

   * - Type
     - Address setup check
     - Read data delay
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8`` (grid and sample memories)
     - 17.02 (``u_grid_mem3``)
     - 12.78 (``u_sample_mem0``)
   * - ``sky130_sram_1kbyte_1rw1r_8x1024_8`` (code memories)
     - 59.08 (``u_code_mem1``)
     - 13.85 (``u_code_mem1``)
   * - ``sky130_sram_1kbyte_1rw1r_32x256_8`` (covariance memory)
     - 39.54
     - 14.47

Hold at the fast corner passes at a factor of 0 for every macro. Read data
leaves on the falling edge, half a period after the rising edge its hold
check is against, so it needs no delay at all. The address hold is the
tightest estimate here: the real check of ``u_sample_mem0`` may rise to
0.18 ns, that of ``u_sample_mem1`` to 0.25 ns and that of ``u_cov_mem`` to
0.29 ns before hold fails.

The figures come from ``make l32-fix-sram-room`` (``scripts/sram_room.tcl``,
the table by ``scripts/sram_room.py``) on the hand-off netlist, parasitics
and functional-mode constraints of release 2.2, the build of commit 6c1e06f
that its level's whole runs judged, whose SRAM clocks are gated. Releases
1.0 (build of a3d62fd, the only earlier one measured) to 2.1 are not
covered by these figures. The hand-off parasitics are sign-off's own
extraction, so the slacks at the constraints' own factors are sign-off's
(Integration notes, Hand-off constraints). The aged hold check at the slow
corner, the macros' pulse-width and period checks and their other inputs (``din0``, ``wmask0``, ``csb0``,
``csb1``, ``web0``) were not swept.
