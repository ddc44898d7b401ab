Scan nets in the repairs
========================

After ``placement-density`` the layout routed, and the sign-off command
(same groups as there) failed electrical on the scan enable and the scan
outputs::

    fail slew/shift/ss_100C_1v60: 198 pins over; worst u_cov_mem.rdata0[7]$_DFF_P_/SCE 1.607 ns (at most 1)
    fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...

The functional constraints hold scan_en and scan_mode at 0, and the
place-and-route timer then sees no transition on their nets. On the routed
layout the same SCE pin read 0.34 ns with the case analysis and 1.56 ns
without it, so no repair after placement touched the scan_en tree. Port
buffering likewise left out scan_out, which the scan_mode gate makes
constant in functional mode.

The flow now frees both ports from case analysis while it repairs slew at
placement, and for the whole routing and ECO sessions, and drives each
scan_out from a buffer of its own behind the scan_mode gate. A first build
with the freeing limited to the slew repair passed electrical, but the
slack check then found hold from chain 15's last flop to its port short in
scan shift, a path that the functional mode no longer times once the gate
holds scan_out low::

    fail output_hold/shift/ss_100C_1v60: -0.82 ns (at least 0), u_capture.sample_in_reset$_DFF_PP1_/Q to scan_out[15]

With the ports free for the whole routing and ECO sessions, hold repair
covers that path too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Slew repair only
     - Routing and ECO free
   * - SCE pins over 1 ns (ss)
     - 198
     - 0
     - 0
   * - Ports without a buffer
     - 16
     - 0
     - 0
   * - Output hold in shift, ss (ns)
     - met
     - -0.82
     - met
   * - Sign-off setup / hold slack (ns)
     - 0.653 / 0.097 (earlier layout)
     - hold -0.82
     - 1.252 / 0.039
   * - Extracted ss setup / ss hold / ff hold, flow (ns)
     - 0.933 / 0.080 / 0.096
     - 1.014 / 0.093 / 0.051
     - 1.015 / 0.100 / 0.053

Every build here used the same synthesized netlist and placement density,
8 threads, and reached GDS with 0 router violations, no antenna fault and
0.1 to 0.2% of the wire off the tracks.

Sign-off of the last build
--------------------------

This build took the clock trees of the newest committed ``flow/cts.tcl``.
The sign-off command passed 14 of the 15 groups that it ran: structure,
crossings, placement, macros, grid, routing (0 violations), antenna,
electrical, slack (setup 1.252 ns at ss, hold 0.039 ns at ff), sdc,
constrained, exceptions, power (117 mW, 85.6 mW of it in the SRAMs)
and IR drop (0.47%, 8.4 mV). It failed clocks::

    fail port_skew/func/ss_100C_1v60/pclk: 1.1148 ns (at most 0.75), 4 of 87 port registers over
    fail slew/func/tt_025C_1v80: 259.68 ps (at most 150), 4312 of 8843 pins over
    fail port_skew/shift/ss_100C_1v60/sample_clk: 1.975 ns (at most 1.5), 8 of 12 port registers over

``make check-clock-tree`` passes at the typical and fast corners and fails
at ss, aged (insertion 3.974 ns, skew 0.905 ns, transition 0.644 ns).
``make check-trunk`` fails with 7 faults: ``clock_trunk_root_1_0_1_net``
runs single-width on met4 for about 20 um near the root, and one 0.03 um
sliver on ``clock_trunk_branch_1_0_0_net``. ``make scan-sim`` on the final
netlist passes (16 chains shift their length exactly), and so does the
four-state reset check on it (``xcheck-netlist``), with scan_out known.
The groups lock, design, bench, coverage, mutants, gatesim, equiv, rtl,
drc and lvs were not run on this layout.

