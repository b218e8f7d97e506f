First bench pass
================

Run: ``signoff run signoff/mtr_top.toml --only lock,design,bench`` at commit 34c3abd
(FIFO_DEPTH 16), repeated at FIFO_DEPTH 14 before commit d745d96 with the same result.

All eight runs of the testbench passed on the RTL, 17 of 17 items, in 260 s of build and run
time (about 3 s of simulation).

::

    PASS  bench        17 of 17 items passed, 260 s
            note: no run toggles the clock scan_clk
    figures: bench_debits_per_cycle=2 bench_merge_cycles=2048 bench_epoch_cycles=2398 bench_flits_per_fwd_cycle=1

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - debits per cycle, spread traffic over a full sweep
     - at least 2.0
     - 2.0
   * - merge cycles
     - at most 2,048
     - 2,048
   * - epoch cycles
     - at most 2,400
     - 2,398
   * - flits per forwarded-clock cycle
     - at least 1.0
     - 1.0

The epoch is 2,398 cycles rather than 2,400 because the die follows peer 0, whose emulated
clock runs 0.1% fast. scan_clk is toggled by no run, because scan shift is covered by the scan
simulation that comes with the stitched chains.
