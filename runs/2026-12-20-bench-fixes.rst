Bench findings on the first full RTL
====================================

Three faults were found by running the self-checking bench and the
sign-off function checks on the first complete RTL (commits 39088eb to
b7f7fef). Each was fixed at its cause, and each fix is covered by a run
that failed before it.

Refill stall after ``rst_core_n`` alone
---------------------------------------

The ``resets`` run stalled after ``rst_core_n`` was asserted alone::

  [resets] 202902.100 ns: stream 0: RETIRED 0, MISSES 1, refill requests seen 0
  [resets] 203046.100 ns: ERROR resets, after the core reset: case multiword stalled, no word taken and no record for 100 us

The ``clk_mem`` side of the refill FIFOs took a low acknowledge as proof
that the CCLK side had cleared its pointers, but ``rst_core_n`` also held
the acknowledge low. The clear handshake restarted before the CCLK side left
reset and never completed. The CCLK side's clear flag now crosses to
``clk_mem`` through its own synchronizer, and the ``clk_mem`` side waits for
it. All bench runs pass after the fix.

Sync address lost as synthesis reads it
---------------------------------------

The mutants check first runs the bench on the RTL as Yosys reads it, and
that run failed although the Verilator run of the same RTL passed::

  [workload] 525.100 ns: ERROR stream 2 record word 1 (second word of a record): expected 4000c64e, seen 0000004e

The parser wrote each sync address byte through a variable part-select in
a combinational block, which Yosys read as a write of byte 0 only. A
synthesized netlist would have carried the same fault. A case statement on
the byte lane gives one reading in both tools. Coverage and mutants passed
after the fix (28 of 30, and 20 of 20 in control logic).

CCLK glitch on a return to live with ``clk_live`` stopped high
---------------------------------------------------------------

A new bench run, ``stopped_live``, switches back to live mode while
``clk_live`` is stopped high::

  12472.300 ns: replay_ready fell on a clk_mem falling edge
  INPUT_WORDS reads 53 where the ports took 52

The clock switch unit bench showed the cause::

  ERROR 120193.700 ns: CCLK rose from the live leg away from a clk_live edge
  ERROR 120193.700 ns: CCLK low phase of 0.000 ns

The latch of the live clock gate keeps the enable of the last live period
while ``clk_live`` is high. The force-off gate followed ``live_pass`` alone,
so releasing it passed the stale high level into CCLK at a ``clk_mem`` edge.
The force-off gate now follows the live leg synchronizer, which changes
only on falling ``clk_live`` edges and is cleared by the forced release.
Both benches pass after the fix, and the unit bench keeps the scenario.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - bench (signoff ``--only bench``)
     - 16 of 17 items, ``resets`` and later ``stopped_live`` failing
     - 17 of 17 items (commit b7f7fef)
   * - mutants
     - error: the bench fails on the RTL as Yosys reads it
     - 28 of 30 all, 20 of 20 control
   * - clock switch unit bench
     - 0.000 ns CCLK phase on a return to live
     - shortest phase 4.237 ns, 8 seeds
