Bench, coverage and mutants on the RTL of freeze
================================================

Run: ``signoff run signoff/mtr_top.toml --only lock,design,bench,coverage,mutants -j 3`` on the
RTL of commit e77e09d with the bench of commit 3a37595, while layout runs shared the machine.
The same checks passed again in a fresh clone with an empty home folder, through ``.ci/run``.

Cause
-----

Gate-level runs of the partition's first sign-off failed on every run, from random register
values: the design's assertions fired at time 0, before the core reset had reached the
registers (``debit_ingress.sv:211`` and ``bucket_bank.sv:642``), and the bench judged the TX
lanes of disabled links at core cycle 2, also before reset. Neither is a fault of the netlists.

Fix
---

The bench turns assertions off at time 0 and on when it releases the first core reset, and its
disabled-link check starts only once the first reset has been released.

Result
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 18 of 18 items; nine runs pass, FIGURE lines 2.0 debits a cycle, 2,048 merge cycles,
       2,398 epoch cycles, 1.0 flit a forwarded-clock cycle
   * - coverage
     - lines 98.2% (1,315 of 1,339), branches 97.2% (530 of 545)
   * - mutants
     - 90% (27 of 30), control 95% (19 of 20)
