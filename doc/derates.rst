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

.. list-table:: Estimated room on each SRAM, build of commit a3d62fd
   :header-rows: 1

   * - Macro
     - Type
     - Address setup, ss aged: largest factor (slack)
     - Read data setup, ss aged: largest factor (slack)
     - Address hold, ff: smallest factor (slack, room above a 0 ns check)
     - Read data hold, ff: smallest factor (slack)
   * - ``u_code_mem0``
     - 1kbyte_1rw1r_8x1024_8
     - 72.76 (7.39 ns)
     - 13.90 (4.81 ns)
     - 0 (0.35 ns, 0.29 ns)
     - 0 (6.55 ns)
   * - ``u_code_mem1``
     - 1kbyte_1rw1r_8x1024_8
     - 61.41 (6.22 ns)
     - 14.76 (5.14 ns)
     - 0 (0.38 ns, 0.32 ns)
     - 0 (6.45 ns)
   * - ``u_cov_mem``
     - 1kbyte_1rw1r_32x256_8
     - 37.44 (3.75 ns)
     - 14.20 (4.65 ns)
     - 0 (0.25 ns, 0.19 ns)
     - 0 (6.53 ns)
   * - ``u_grid_mem0``
     - 2kbyte_1rw1r_32x512_8
     - 31.52 (3.14 ns)
     - 12.59 (4.55 ns)
     - 0 (0.48 ns, 0.42 ns)
     - 0 (6.57 ns)
   * - ``u_grid_mem1``
     - 2kbyte_1rw1r_32x512_8
     - 30.27 (3.02 ns)
     - 12.63 (4.57 ns)
     - 0 (0.40 ns, 0.34 ns)
     - 0 (6.60 ns)
   * - ``u_grid_mem2``
     - 2kbyte_1rw1r_32x512_8
     - 20.23 (1.98 ns)
     - 13.03 (4.76 ns)
     - 0 (0.67 ns, 0.62 ns)
     - 0 (6.67 ns)
   * - ``u_grid_mem3``
     - 2kbyte_1rw1r_32x512_8
     - 22.00 (2.16 ns)
     - 13.38 (4.90 ns)
     - 0 (0.65 ns, 0.60 ns)
     - 0 (6.47 ns)
   * - ``u_grid_mem4``
     - 2kbyte_1rw1r_32x512_8
     - 26.42 (2.62 ns)
     - 13.84 (5.06 ns)
     - 0 (0.60 ns, 0.54 ns)
     - 0 (6.46 ns)
   * - ``u_sample_mem0``
     - 2kbyte_1rw1r_32x512_8
     - 95.64 (9.75 ns)
     - 13.79 (5.02 ns)
     - 0 (0.24 ns, 0.18 ns)
     - 0 (6.58 ns)
   * - ``u_sample_mem1``
     - 2kbyte_1rw1r_32x512_8
     - 97.14 (9.90 ns)
     - 13.84 (5.05 ns)
     - 0 (0.22 ns, 0.17 ns)
     - 0 (6.48 ns)

By macro type, setup passes up to these factors at the slow, aged corner
(estimates):

.. list-table:: Estimated setup room by SRAM type, build of commit a3d62fd
   :header-rows: 1

   * - Type
     - Address setup check
     - Read data delay
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8`` (grid and sample memories)
     - 20.23 (``u_grid_mem2``)
     - 12.59 (``u_grid_mem0``)
   * - ``sky130_sram_1kbyte_1rw1r_8x1024_8`` (code memories)
     - 61.41 (``u_code_mem1``)
     - 13.90 (``u_code_mem0``)
   * - ``sky130_sram_1kbyte_1rw1r_32x256_8`` (covariance memory)
     - 37.44
     - 14.20

Hold at the fast corner passes at a factor of 0 for every macro. Read data
leaves on the falling edge, half a period after the rising edge its hold
check is against, so it needs no delay at all. The address hold is the
tightest estimate here: the real check of ``u_sample_mem1`` may rise to
0.17 ns, that of ``u_sample_mem0`` to 0.18 ns and that of ``u_cov_mem`` to
0.19 ns before hold fails.

The figures come from ``make sram-room`` (``scripts/sram_room.tcl``, the
table by ``scripts/sram_room.py``) on the hand-off netlist, parasitics and
functional-mode constraints of the build of commit a3d62fd (Whole sign-off
run with the Steiner trunk). The hand-off parasitics are sign-off's own
extraction, so the slacks at the constraints' own factors are sign-off's
(Integration notes, Hand-off constraints). The aged hold check at the slow
corner, the macros' pulse-width and period checks and their other inputs (``din0``, ``wmask0``, ``csb0``,
``csb1``, ``web0``) were not swept.
