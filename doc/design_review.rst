Design review
=============

The plan was reviewed against the requirements alone, in three readings:
ordinary operation, limits and mode changes, and budgets. A second reading
of the plan added the cases R2-1 to R2-6, and a reading of the clock stage
budget the cases CB-1 to CB-6. Each
row gives the failing case, its severity, the fix now in the specification or
the flow, and the test or run that covers it. A covering test named here
stands in the bench or in the flow; where its result is still open, the
column says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With all channels at 5 ms sums, epochs without a detection never
       started the filter, so an old prediction set rotated back in; starting
       it every epoch instead applied one measurement five times.
     - serious
     - The filter runs every epoch, updates only flagged channels, and always
       writes its output set.
     - bench run ``test=mixed`` (1 ms and 3 ms sums, six epochs, model-exact)
   * - DR-2
     - A host write to a measurement row on port 0 in the cycle of the
       filter's read on port 1 gave undefined data.
     - serious
     - The covariance store belongs to the filter from start to end; host
       accesses then complete with ``pslverr``. The same holds for a code slot
       in use.
     - bench run ``test=mixed`` (covariance accesses refused throughout every
       filter run, model-exact filter output)
   * - DR-3
     - A short ``core_rst_n`` pulse missed by ``pclk`` hung the bus; a short
       ``presetn`` let an abandoned read's acknowledge complete the next write.
     - serious
     - In-reset status held until the request is seen low, abandoned requests
       finished without acknowledge, ``presetn`` stretched to 50 ns, no new
       request until the acknowledge reads low.
     - bench run ``test=handshake_sweep``
   * - DR-4
     - A sample reset could be seen as a block edge; a capture restarting on
       buffer 0 could write the buffer being read; a core reset could start an
       epoch on a stale block.
     - serious
     - Three-stage toggle, two-stage in-reset status, owned-buffer index sent
       to the capture, baselines as the specification's reset table states.
     - bench run ``test=toggle_resets``
   * - DR-5
     - A discarded partial block moved every later block by up to 1 ms, and no
       channel could lock again.
     - serious
     - The core checks each block interval; a break unlocks all channels,
       stops the filter and is reported.
     - bench run ``test=timebase``
   * - DR-6
     - The register-to-register budget left out skew and the derate on
       unshared clock paths.
     - serious
     - Pipelined to about 9.7 ns, and to 8.6 ns with the clock-tree margin of
       R2-6.
     - placed timing with ideal clocks (runs/lanes24-placement.rst), the
       trial tree, and routed slack at sign-off: +1.391 ns at ss aged
       (runs/first-signoff.rst), +1.222 ns with the Steiner trunk
       (runs/signoff-clock-trunk.rst)
   * - DR-7
     - A trunk to the sink centroid gave 3.6 to 4.4 ns of insertion against
       3.5 ns.
     - serious
     - A shortest-path Steiner trunk from the southwest port, with pairs of
       inverters in parallel on the long nets, leaves of two levels, and
       skew balanced on the extracted layout (the first fix, a trunk to the
       core centre with an H-tree, gave 3.91 ns).
     - ``make check-clock-tree`` on the whole sign-off run's build: 3.166 ns
       at ss aged, 1.648 ns at tt, 1.136 ns at ff
       (runs/signoff-clock-trunk.rst)
   * - DR-8
     - Capture registers in the logic bands broke the 27.6 fF limit on the
       SRAM ``dout`` pins.
     - serious
     - Capture registers in rows within about 100 um of each read-port edge.
     - capture registers within 34 um of their pins after placement
       (runs/first-placement.rst); sign-off electrical passes
   * - DR-9
     - The 98 ns sample budget exceeds the 50 ns shift period.
     - serious
     - The shift constraints give functional ports the same shares of 50 ns.
     - sign-off slack setup/shift: +3.611 ns at ss, +9.050 ns at ff
   * - DR-10
     - The first pass's tap-line fill had no dump to hide behind.
     - minor
     - Preload while waiting for the block; ``epoch_cycles`` counts from the
       toggle's arrival.
     - bench run ``test=workload`` (FIGURE epoch_cycles, pass_cycles)
   * - DR-11
     - Full-scale power sums over 20 ms overflowed a 32-bit word.
     - minor
     - Bits 17:2 stored, ``(I*I + Q*Q) >> 4`` summed with saturation.
     - bench run ``test=full_scale``
   * - DR-12
     - A zero divisor or power-up contents could put NaN or infinity into P.
     - minor
     - Sticky flags, invalid variances skipped and counted, filter enabled by
       the host after it writes P.
     - bench run ``test=timebase`` (the filter's directed exception cases)
   * - DR-13
     - A detector that waited for FIFO room could eat the filter's margin.
     - minor
     - Whole packets dropped and counted.
     - bench run ``test=mixed`` (``result_ready`` low over an epoch, drops
       counted, last epoch on time)
   * - DR-14
     - The detector's errors and the NCO words are fixed point.
     - minor
     - Conversion operations on the fused multiply-add, counted in
       ``filter_cycles``.
     - bench runs comparing the filter with the model
   * - DR-15
     - A host read could meet the dump's write of the same word.
     - minor
     - Host grid reads wait out a dump and its read-modify-write tail.
     - bench run ``test=mixed`` (grid reads during the passes) with the SRAM
       models' collision error
   * - DR-16
     - The unit estimates put the design at the 24-lane floor.
     - minor
     - Prediction sets in spare grid words; ``LANES`` set from the first
       synthesis.
     - per-module cell counts of the first synthesis
       (runs/first-placement-cells.txt): 42,224 cells at 32 lanes, so
       ``LANES`` is 24
   * - DR-17
     - The sparsely filled core brings many taps and fill cells.
     - minor
     - Largest fill and decap cells; a whole sign-off run measured.
     - runs/first-signoff.rst: about 35 minutes and 9.4 GB for a whole run
   * - DR-18
     - Sign-off's ``utilisation_pct`` counts taps and later cells.
     - minor
     - The project's script measures the floorplan figure that the plan
       defines.
     - the CI floorplan check
   * - DR-19
     - The 32x512 macro is 683.1 um wide, not 683.
     - minor
     - Column and band edges derived from macro widths and halos.
     - the macro legality check at placement

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - All channels lose signal. Each detection still picked a noise peak up
       to 8 chips away and set its new-measurement flag, so 24 noise updates
       entered every epoch and the predictions wandered off.
     - serious
     - The new-measurement flag is set only when the lock test passes, so the
       filter coasts on its predictions during a dropout.
     - bench run ``test=mixed`` (no signal in blocks 1 and 2: no update
       while locks fail, model-exact state and P, reacquisition after)
   * - R2-2
     - A correction made in epoch n first reaches the set for block n+2, so
       the detector reports the same error again for block n+1 and the filter
       applied it twice.
     - serious
     - Each channel keeps a carried correction: the projected corrections that
       the blocks of its current sum lacked, summed over those blocks. The
       update subtracts its average over the sum.
     - model test of a clock-bias step (tests/model), bench runs
       ``test=workload`` and ``test=mixed`` model-exact
   * - R2-3
     - After a break, or at the first enable, old new-measurement flags and
       sums begun on old sets were applied to the new state.
     - serious
     - A break and a filter enable restart all sums: counts to zero, flags
       cleared, carried corrections taken as zero.
     - bench run ``test=timebase``
   * - R2-4
     - A sample reset just after a block boundary shifted the time base by a
       few samples, inside the accepted interval, so no break was reported.
     - serious
     - A break is declared whenever the sample-in-reset status was seen since
       the previous epoch start, whatever the interval.
     - bench run ``test=timebase`` with a reset within 7 samples of a block
       boundary
   * - R2-5
     - A core reset between the acknowledge and its sampling cleared the read
       data; a short ``presetn`` cleared a write's payload before the core
       used it.
     - serious
     - Payload and read-data registers have no reset; the core copies the
       payload when it first sees the request. From release 2.2 a core
       reset sets the error register and raises the acknowledge, and the
       core takes requests again only after the front end has seen its
       in-reset status rise and fall (specification, Crossings).
     - bench runs ``test=handshake_sweep`` and, from release 2.2,
       ``test=reset_recovery``, which fails on release 2.1
   * - R2-6
     - The trial netlist was accepted at 0.63 ns short of the period, and the
       clock tree then takes another 0.7 to 1.1 ns.
     - serious
     - The placed trial netlist must meet setup with 1.1 ns more uncertainty,
       so the RTL is pipelined to about 8.6 ns a stage.
     - placed report with the margin: -0.180 ns at 24 lanes, so the
       criterion was missed by 0.18 ns at RTL freeze
       (runs/placement-density.rst); the routed layout with its real tree
       has +1.222 ns at ss aged (runs/signoff-clock-trunk.rst)

Clock stage budget
------------------

The stage budget of the clocking section (Clock stage budget in the
specification) was reviewed against the requirements, the budget and the
cell libraries alone, with the farthest sink, the wire over the SRAMs,
polarity, the gates, the SRAM clock pins and the corners as cases. The findings CB-1 to CB-6 were entered before the budget
was revised.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CB-1
     - The tap, leaf and gate rows were below their own model at their load
       bounds (tap 0.35 against 0.39 ns, buffer tap 0.55 against 0.64 ns,
       leaf 0.25 against 0.29 ns, gate 0.45 against 0.50 ns), and with a
       buffer tap on the latest path the rows summed to 3.63 ns.
     - serious
     - The budget is given for the latest path, with its buffer tap counted
       at 0.71 ns and the routed figures beside it, and states that the
       bounds alone would not meet it.
     - ``make check-clock-tree`` on the whole sign-off run's build: 3.166 ns
       at ss aged (runs/signoff-clock-trunk.rst)
   * - CB-2
     - Four single clkinv_16 stages at the 0.34 pF bound take 2.13 ns
       against the trunk row's 1.75 ns, and with single inverters only the
       farthest tap does not fit; the pair's bound was not stated.
     - serious
     - The pair's bound (0.40 pF) and the trunk row's cells are stated; the
       planner puts pairs on the long runs, and the latest path's trunk
       runs on one clkinv_16 and three pairs in 1.238 ns.
     - as CB-1
   * - CB-3
     - A clkbuf_16 net sized to 0.26 pF at 0.26 pF per mm becomes 0.297 pF
       over the SRAMs at 0.30 pF per mm, with 0.461 ns of transition.
     - moderate
     - The planner prices the trunk at 0.27 pF per mm, and the clock check
       holds every tree pin to the limit on the extracted layout.
     - ``make check-clock-tree``: tree transition 0.448 ns at ss aged
   * - CB-4
     - Eight sdfrtp registers in 50 um load a gate with up to 0.043 pF, over
       the 0.035 pF bound, and a leaf buffer on 12 registers with up to
       0.049 pF.
     - minor
     - The gate row gives 8 registers in 50 um, up to 0.043 pF, and 0.46 ns;
       the leaf buffers' load and delay are stated.
     - ``make check-clock-tree``: clock-pin slew 0.140 ns at tt, none of
       8,863 pins over 150 ps
   * - CB-5
     - The SRAM clock buffers and the delay cells were missing from the
       table, and the delay cells' step values (1.25, 0.80, 0.60 ns)
       understated their Liberty delays (1.44, 0.97, 0.76 ns), so a delay
       cell could overshoot and make its subtree the latest.
     - moderate
     - The balancing stage uses the Liberty values, times each delay cell
       once it is in and takes it back if it brings its subtree within
       0.1 ns of the latest; the SRAM buffers and delay cells are stated.
     - ``make check-clock-tree``: insertion 3.166 ns and skew 0.500 ns at
       ss aged
   * - CB-6
     - Read as a count of cells, the tap rule gives an inverted clock behind
       a pair, which is two cells but one inverting stage.
     - minor
     - The rule counts inverting stages, a pair once; the clock script stops
       on any sink behind an odd count.
     - polarity check of ``flow/cts.tcl`` on every build (8,709 sinks, each
       behind an even number of inverting stages)

The review also worked these cases without a fault: the stage model
against the Liberty tables with a like-stage edge, the port stage, the
transition at each load bound, the clock-pin slew of a gate at 0.035 pF at
the typical corner, the polarity of delay cells and size steps, and the
delay cells across corners (a padded subtree 0.06 to 0.19 ns early at the
fast corner, within the skew limit and the hold repair).

ECO 1
-----

The ECO 1 section of the plan (sticky loss-of-lock flags, in the
specification) was reviewed against the requirements and the released
layout. The findings E1-1 to E1-5 were entered before the patch was
written. The ECO's sign-off run is recorded in runs/signoff-eco1.rst, and
its attempts in runs/eco1.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1-1
     - A clkbuf_8 leaf with 12 more clock pins goes from about 0.045 to
       0.09 pF, and its slew at tt from 0.092 to 0.164 ns against the
       150 ps clock-pin limit; at ss its delay rises by 0.08 to 0.15 ns
       against 0.1 ns of skew margin. A clock gate's output clocks only
       under its enable.
     - serious
     - The new flops get two leaf buffers of their own, 12 flops each,
       under the nearby leaf inverter with the most spare drive. The
       finishing step adds a delay cell only if their flops would leave the
       tree's window of arrival.
     - ``make eco-check-clock-tree`` at ss, tt and ff and the sign-off
       clocks check on the ECO layout
   * - E1-2
     - The rows are filled with decap, so removing fill frees gaps under
       1 um, and an sdfrtp_1 is 11.5 um wide; a legalizer with full rows
       moved cells far from their nets.
     - serious
     - Decap and fill in a window at the response registers, and in single
       slots for source buffers and one tail buffer, are taken out and
       listed with their reason; the new cells are legalized with every
       other cell locked. The sign-off frozen check does not count decap
       and fill, and refuses them as exceptions that match no change, so
       ``scripts/check_eco_cells.py`` holds the list against the layout.
     - sign-off frozen check (placement) and ``make eco-check-cells`` with
       its fault test
   * - E1-3
     - Incremental routing also moves neighbours and the trunk even when
       marked fixed; trunk faults rose to 8 after an ECO round in 1.0. The
       patch lies near the trunk root.
     - minor
     - ``flow/eco_route.tcl`` routes only the changed nets with every other
       net held as special wiring, the trunk grown by its rule's spacing,
       and ``scripts/def_splice.py`` joins the routes and checks that every
       other net is byte for byte the start's.
     - ``make eco-check-trunk``, the sign-off routing check and the
       nets_rerouted goal
   * - E1-4
     - Chains 0 to 13 hold 620 or 621 flops and the floorplan check allows
       a spread of three; 12 or 24 flops on one chain break it.
     - minor
     - Each pair of new flops goes into the tail of one chain, twelve
       chains with two each, outside every synchroniser.
     - ``make eco-check-floorplan`` (chains of 621 to 623) and
       ``make eco-scan-sim`` with the new lengths
   * - E1-5
     - A write of 0x00000F00 with ``pstrb`` 0001 would clear channels 8 to
       11 if the clear ignored the byte strobe.
     - minor
     - A bit clears only where its byte strobe is 1.
     - bench run ``test=lock_lost`` (each byte strobe alone)

Release 1.2
-----------

The Release 1.2 section of the plan (power recovery at the workload, in the
specification) was reviewed against the requirements and the released
design. The findings P1-1 to P1-4 were entered before the power patch was
written. The attempts are recorded in runs/lp-power.rst and the whole
sign-off run of the three levels in runs/signoff-lp.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1-1
     - A rule on loads of read data is false: in every dump the grid
       pipeline's ``old5`` loads grid read data in its first three cycles
       and its tail with no read two cycles before, and the host response
       register loads stale code-store or covariance data on every write or
       error completion. Neither value is used, but such an assertion fires
       in ``test=workload``.
     - serious
     - The power patch asserts uses, each qualified by its valid signal,
       beside each consumer: the grid pipeline's ``valid5`` (3 cycles), the
       grid requesters' read-valid in the grid accumulator, detector,
       scheduler, filter and host registers (2 cycles, with the address),
       the filter's micro-op stage on covariance data (2 cycles), the host's
       capture of code-store and covariance reads (2 cycles, same address),
       and the replica's code fetch and sample halves (2 cycles).
     - the sign-off bench and ``make lp-bench-sim`` (all nine runs pass
       with no assertion firing), and the fault ``read_use_late`` of
       ``signoff/vector_tracker_lp.toml`` (the grid dump uses its read a
       cycle late; ``mixed`` and ``full_scale`` fail on the ``valid5``
       assertion), also in ``make lp-bench-sim-selftest``
   * - P1-2
     - The macro gate's enable is timed to the gate's clock pin, one stage
       earlier than the macro's, which costs each select path about
       0.7 ns; the grid selects keep about 1.2 to 1.4 ns at ss, aged.
     - minor
     - The select paths' setup slack at ss is tabled beside 1.1's.
     - ``make lp-select-slack`` and sign-off slack in both modes at ss
       (runs/signoff-lp.rst)
   * - P1-3
     - A gate on one macro clock pin is about 0.08 ns faster than one on a
       register group; on shared leaves the skew would go from 0.504 ns to
       about 0.58 ns.
     - minor
     - Gates that drive an SRAM clock pin are a leaf kind of their own in
       the clock tree step, with leaf inverters of their own, and are
       balanced as such.
     - ``make lp-check-clock-tree`` at ss, tt and ff with the macro clock
       pins among the sinks, and sign-off clocks
   * - P1-4
     - The plan gave up to 25 mW of saving and said the core-side port 0
       served only host and filter; the dump writes grid port 0, and the
       recomputed duties give about 34 mW.
     - minor
     - The plan gives 25 to 34 mW and the goal is 100 mW.
     - sign-off power on the new layout with its breakdown by class beside
       1.1's (runs/lp-power.rst, runs/signoff-lp.rst)

Release 2.0
-----------

The Release 2.0 section of the plan (the 32-lane derivative) was reviewed
against the requirements, the earlier findings and the project's
LANES-dependent RTL, bench, model, configurations, flow and records. The
plan was corrected for each finding before the layout was made. The runs
are recorded in runs/l32-layout.rst and runs/signoff-l32.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L32-1
     - A spare flip-flop with its clock tied off is an unclocked register,
       which the flow's ``check_setup`` and sign-off's constrained check
       refuse, and a spare scan flop off the chains fails the floorplan
       check.
     - serious
     - Each spare flip-flop is a plain ``dfrtp`` on ``core_clk``, taken by
       the clock tree as a counted, balanced sink, with data tied low and
       reset tied released. Five clusters were first added to a copy of the
       1.2 layout, and no check refused them.
     - ``make l32-spare-trial``; the flow's constraint check after global
       placement; sign-off's constrained check on the 2.0 layout; the
       floorplan check, which lists the spare flip-flops off the chains
   * - L32-2
     - The workload run's name changes with ``+cases=tests/cases_l32``,
       and the shared configuration's ``[power]`` workload could not name
       it. The case generator had no lane option.
     - serious
     - The workload setting stands in each level's file (1.0 to 1.2
       unchanged). The generator takes ``--lanes``, and its default
       rewrites ``tests/cases`` unchanged.
     - sign-off's power check names ``test=workload,cases=cases_l32``;
       ``make cases-check`` and its self-test
   * - L32-3
     - The 1.2 flow fixes the cell area at 1.0's, which the floorplan check
       also reads, so it would report 45.95% for the larger block.
     - serious
     - The outline is read from the 1.2 floorplan, and utilization is
       measured (46.65% with the spares) and held to 46.5% within 0.2
       points.
     - ``make l32-check-floorplan`` and
       ``make l32-check-utilization-selftest`` (1.0's fixed area fails)
   * - L32-4
     - Band 1 is nearest the clock port, so its new sinks cost balancing
       padding, skew and hold, not insertion.
     - moderate
     - Macro places kept as 1.0; skew read from the trial tree before
       routing (0.531 ns at ss); delay cells and hold buffers counted
       beside 1.2's.
     - ``make l32-check-clock-tree``; the cell growth table of
       runs/signoff-l32.rst
   * - L32-5
     - The plan gave the code error as plus or minus 16 chips.
     - minor
     - The lane offset runs from -16 to +15 half-chips, in units of
       2^-16 half-chip.
     - specification and integration notes, Release 2.0

Bench revision 2
----------------

The Bench revision 2 section of the plan (a revised sign-off bench on which
releases 1.2 and 2.0 can be signed off) was read against the requirements,
the sign-off command's rules for a bench, the earlier bench and its
``lock_lost`` patch, the sign-off configurations, the pending list and the
1.2 and 2.0 run records. The model-run tasks, the case runner, the
sample driver, the APB map tests, the index checks, the RTL and the digest
script were not read in detail for the findings, and nothing was run for
them. The revised bench was run at every level on a copy of the tree
before it replaced the earlier bench in ``tb/`` and
``eco/lock_lost_tb.patch``. Those runs are recorded in runs/bench-rev2.rst,
and the whole run on the revised bench in runs/signoff-rev2.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - BR2-1
     - ``make signoff`` judged a released level only when its layout
       digest differed, and the digests cover netlists, DEF and GDS alone,
       so 1.0 to 1.2 would keep verdicts given on the old bench.
     - serious
     - ``make signoff`` compares every level's layout with its release and
       judges all four levels through the sign-off command.
     - the whole run from a clean checkout of commit 16a28ea, with
       ``SIGNOFF PASS`` at all four levels and every layout equal to its
       release (runs/signoff-rev2.rst)
   * - BR2-2
     - Trigger indices move with every RTL or bench change, so a wait on
       an event control can fall into the bits that the Verilator build
       loses, and a hang would count as a caught fault or mutant.
     - serious
     - The bench's threads wait on timed delays from its clock generator
       and test their conditions on those steps. The event controls that
       stay are listed in the bench README with their reasons.
     - every run at every level in Verilator, on the copy of the tree and
       in the whole run; each fault's run and message in runs/bench-rev2.rst
   * - BR2-3
     - Counting only the words taken after the core reset lets a packet
       that completed before the reset pass, and a hold set one poll late
       would leave nothing in flight without notice. ``lock_lost`` has the
       same race.
     - serious
     - The hold is set in the task that takes the first word, and the run
       fails unless the packet is partly taken when ``core_rst_n`` falls,
       in ``resets`` and in ``lock_lost``.
     - gatesim's three random starts and all ones at every level;
       ``make hold-late`` and ``make word-after-reset``
   * - BR2-4
     - The runs on the copy of the tree left out the design check, and no
       run time was asked for against the command's 40 seconds.
     - moderate
     - The design group joins those runs, and each level's Verilator time
       is recorded with the machine's load.
     - the design group at every level on the copy and in the whole run;
       the time table in runs/bench-rev2.rst
   * - BR2-5
     - Only 24 and 32 lanes were to be shown, while 30 lanes, with a drift
       of 0.404 ns a detection, is the hardest.
     - moderate
     - ``lock_lost`` and its clear-wins fault run on scratch builds at 24,
       26, 28, 30 and 32 lanes.
     - ``make lock-lost-lanes``, with the counts of landed probes

Release 2.1
-----------

The Release 2.1 section of the plan (a safe lock-test default, made in
metal on the 2.0 layout) was read against the requirements, the sign-off
command's frozen, equivalence, function and layout rules, the kit's
slow-corner Liberty and technology LEF, the flow platform's wire RC and the
simulator's reset defaults. The findings were worked with a Monte Carlo run
of the lock test on noise, not on the project's RTL or database, so the
transition figures assume drive-2 spares and ``sdfrtp`` flip-flops. The
plan was corrected for each finding before the patch was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21-0
     - With ``LOCK_RATIO`` at its reset value 0, the lock test passes any
       peak above zero, so between a core reset and the host's first write
       of ``LOCK_RATIO`` a detection on noise alone is declared locked,
       sets the channel's new-measurement flag and reaches the filter.
     - serious
     - ``LOCK_RATIO`` resets to 0xFF from release 2.1.
     - run ``lock_ratio_reset``, which fails on the 2.0 RTL
       (``make lock-ratio-on-2.0``) and passes on the 2.1 RTL
   * - R21-1
     - An access in the first ``pclk`` cycle after the core reset ends
       completes with ``pslverr``, since the in-reset status is still
       high, so a read of 0xFF there fails a correct design. The simulator
       starts every variable at 0, which is the stored-inverted reset
       state, so a later read gives 0xFF whether the reset acts or not.
     - serious
     - The run writes 0x5A, asserts ``core_rst_n`` alone, expects
       ``pslverr`` with no effect in the first cycle after, then reads
       until an access completes and expects 0xFF.
     - run ``lock_ratio_reset``; faults ``lock_ratio_reset_zero`` and
       ``lock_ratio_no_reset``
   * - R21-2
     - At ss a drive-2 NOR2, XOR2 or A21OI reaches the 1.0 ns transition
       limit at 51 to 57 fF, and 420 um of met2 is 57 fF. A flip-flop's Q
       with a 420 um branch reaches about 1.04 ns. A metal-only change can
       neither resize nor buffer.
     - serious
     - The spare mapping is load-aware (about 45 fF for those gates,
       120 fF for inverters and NAND2s, a cluster's buffer on a longer
       leg), and setup, transition and capacitance at ss aged and hold at
       ff are read from the planned routes before detailed routing.
     - ``l32_eco1/spare_map.csv``; the pre-route report of the ECO stage;
       sign-off electrical and slack
   * - R21-3
     - The plan's false-lock figure, ``96 e^-15.94`` = 1.15e-5 a
       detection, was 3.3 times low against the exact test.
     - moderate
     - The specification derives the exact figure, 3.8e-5 a detection at
       32 lanes for 1 ms sums with independent cells, and rests the
       default's safety on sums of 2 ms or longer (about 4e-10).
     - specification, Release 2.1; ``model/false_lock.py``
   * - R21-4
     - A NAND2 or XOR2 inverts only with its other input high, a NOR2 only
       with it low and an A21OI through B1 only with A1 and A2 low. On the
       wrong tie the gate is a constant or a buffer, found only by
       equivalence after routing.
     - moderate
     - The mapping reads each spare's ties and re-ties an input in metal
       from the cluster's ``conb_1`` where needed, counting those nets.
     - ``l32_eco1/spare_map.csv``; equivalence of the routed netlist with
       the resynthesized patched RTL
   * - R21-5
     - With unchanged nets held as special wiring, the router keeps only
       the table spacing against the trunk's double spacing on met4 and
       met5, and antenna fixes went to a higher layer, so an ECO segment
       could break the trunk rule.
     - moderate
     - ECO nets are routed on met1 to met3 only, antenna fixes stay within
       them or use another spare, and ``[frozen]`` keeps via3 to met5.
     - sign-off frozen check; the trunk check on the 2.1 layout

Release 2.2
-----------

The mends of release 2.2 (specification, Release 2.2) were read against the
fault reports, the RTL patch and the changed specification, with concrete
cases worked at the nominal clocks, both phase orders, either resolution of
each synchroniser's first stage and path skews within the 12 ns bound. A
randomized bench of the front end and the host registers alone, with those
delays, resets of 2 to 220 ns, pairs of resets, resets held for 0.5 to 2
us, and ``presetn`` pulses during the core's recovery, checks every
completion against what the core did. It found 234 violations in 40 seeds
on the 2.1 RTL, and none in 600 seeds (228,257 transfers) on the released
2.2 RTL. That bench was a probe of the review and is not kept in the
project. The finding below was in the first patch and is mended in the
released one.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22-1
     - With the acknowledge held high through the core's reset, the front
       end's count of acknowledge-low cycles never filled, so while
       ``core_rst_n`` was held low a transfer waited for ever, and a write
       in the first ``pclk`` cycle after the reset was served once the core
       recovered, where it must complete with ``pslverr``.
     - serious
     - The front end refuses a transfer at once while it sees the core in
       reset, once its synchroniser holds a reading from the core (two
       cycles after its own release).
     - bench runs ``resets`` (a write during ``core_rst_n``) and
       ``lock_ratio_reset`` check 2, which both failed on the first patch

Release 1.0 findings
--------------------

Three findings were made on release 1.0 after it was signed off.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1-1
     - Synthesis warns of eight reads that can pass the end of an array
       (kalman_filter lines 822, 999, 1110; pass_scheduler lines 419, 539,
       540, 541, 611), where the simulator gives X and the netlist any
       value.
     - moderate
     - Worked through the RTL, no index leaves its range where the read is
       used, so the RTL is not changed. Every index is asserted in every
       bench run of both levels: bound into the 1.0 bench by
       ``tb/index_checks.sv``, and in the patched RTL of ECO 1.
     - ``make index-checks-bench``, the ECO's sign-off bench, and the
       fault ``index_out_of_range`` of both configurations
   * - R1-2
     - The README said that release 1.0 is tagged ``v1.0``, but the
       repository holds no tag.
     - minor
     - The README names the release commit, 85f64ab.
     - README, Release 1.0
   * - R1-3
     - The trunk check left the router's corner patches out of its spacing
       test.
     - minor
     - A patch is held to the double spacing of the wire it touches.
     - ``make check-trunk-selftest`` (fault ``trunk_patch_crowded``)
