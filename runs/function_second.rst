Bench, coverage and mutants after the bank and framer fixes
===========================================================

Run: ``signoff run signoff/mtr_top.toml --only lock,design,bench,mutants,coverage -j 6`` at
commit 49a42b7.

::

    PASS  bench        17 of 17 items passed, 445 s
    PASS  coverage     3 of 3 items passed, 455 s
    PASS  mutants      2 of 2 items passed, 1161 s
    figures: bench_debits_per_cycle=2 bench_merge_cycles=2048 bench_epoch_cycles=2398 bench_flits_per_fwd_cycle=1

.. list-table::
   :header-rows: 1

   * - Check
     - First run (34c3abd)
     - This run
     - Bar
   * - Mutants, all modules
     - 23 of 30 (76.7%)
     - 27 of 30 (90%)
     - 85%
   * - Mutants, control logic
     - 18 of 20 (90%)
     - 19 of 20 (95%)
     - 70%
   * - Lines
     - not run
     - 97.9% (1,236 of 1,262)
     - 90%
   * - Branches
     - not run
     - 96.9% (498 of 514)
     - 90%
   * - Bench run time (simulation)
     - about 3 s
     - about 11 s
     - 40 s

The bench was strengthened between the runs (records in mutants_first.rst). Its new review phase,
which loads one bank from both ports through the end of a sweep, failed on the design: the last
merge op of the sweep waited 114 cycles and its snapshot row was wrong. The merge queue now also
forces its head after four cycles. The bank pipeline model had shown the same starvation.

Survivors of this run, each answered by a further test or an analysis:

* ``merge_queue`` of u_bank6, the age force stuck off. Only bank 0 was loaded through a sweep end.
* ``delta_buffer`` of u_peer3, ``sweep_started`` inverted after reset.
* ``ahb_slave``, the ERROR term for an access while core is in reset. The register bridge also
  answers ERROR in that case, so only the number of wait states differs, which the interface
  specification leaves open.
* ``merge_array``, one bit of the held merge step inverted. The banks read the step only with
  ``merge_op_valid``, so no output can differ.

Coverage leaves out the parity-error paths, the 16-bit saturation of the lane error counters,
one AHB case default and a few bank branches (coverage/uncovered.txt of the run).

After this run the review run loads each of the eight banks in turn through a sweep end. With it
the bank 6 age-force mutant fails the bench (a snapshot delta that fits no order of the meter's
events, core cycle 23,384). The ``sweep_started`` mutant of u_peer3 still survives: it shows only
when a header of an epoch in the upper half arrives on link 3 before the first sweep and on one
phase of the core clock, and the bench tries that case twice, both times on the other phase.
This is listed as an open weakness of the bench.

A last run at commit 823c47a (``--only lock,design,bench,mutants -j 12``, bench 416 s, mutants
671 s) passes both bars with a new draw after the CRC change: 27 of 30 and 19 of 20 caught. Two
new survivors have no test yet and are listed: ``tx_framer`` of u_peer3 with one bit of its item
select stuck at 0 in the CRC data-valid compare, and ``tx_fifo`` of u_peer1 with its flush stuck
off.
