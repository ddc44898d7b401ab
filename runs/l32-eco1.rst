Release 2.1: LOCK_RATIO reset to 0xFF
=====================================

Release 2.1 changes the reset value of ``LOCK_RATIO`` from 0 to 0xFF, in
metal on the routed 2.0 layout (specification, Release 2.1).

The reason, as a failing run
----------------------------

Before the RTL patch was written, the bench patch of release 2.1
(``l32_eco1/lock_ratio_tb.patch``) added the run ``lock_ratio_reset`` and
was run on the 2.0 sources alone (``make lock-ratio-on-2.0``, Verilator,
seed 1). The run writes 0x5A to ``LOCK_RATIO``, asserts ``core_rst_n``
alone and reads the register back once an access completes. It then runs
one epoch of the cases in ``tests/cases_lock_ratio`` without writing
``LOCK_RATIO``: channel 0 sees PRN 1 at 50 dB-Hz, whose peak stands 40.8
times over the mean of the other 95 cells, and channel 1 correlates on
noise alone, with a peak of 5.2 times the mean. On the 2.0 RTL the register
reads 0 after the reset, and the noise channel passes its lock test and
sets its new-measurement flag::

    ERROR 2566.6 ns: lock_ratio_reset check 3: LOCK_RATIO reads 0x00 after core_rst_n, expected the reset value 0xff
    ERROR 269316.6 ns: lock_ratio_reset check 6: channel 1 on noise alone passed its lock test at the reset value of LOCK_RATIO
    ERROR 269316.6 ns: lock_ratio_reset check 6: LOCK[1] set after the detection of channel 1 on noise alone
    ERROR 269316.6 ns: lock_ratio_reset check 6: NEW_MEAS[1] set after the detection of channel 1 on noise alone
    ERROR 269316.6 ns: lock_ratio_reset: LOCK 00000003 after the detections, the model's 00000001
    ERROR 269316.6 ns: lock_ratio_reset: NEW_MEAS 00000003 after the detections, the model's 00000001
    ERROR 269566.6 ns: lock_ratio_reset check 3: LOCK_RATIO reads 0x00 after the detections, expected 0xff
    RUN lock_ratio_reset ended at 269.6 us with 7 errors
    BENCH FAIL

The other checks of the run passed on 2.0: the access in the first
``pclk`` cycle after the reset completed with ``pslverr`` and no effect, a
written value read back, and the APB reset alone kept it. The strong
channel locked. ``make lock-ratio-on-2.0`` passes only when the run ends
this way, with the three messages of the reset value and not on the
watchdog.
