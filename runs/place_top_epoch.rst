Top placement with a registered epoch start and local resets
=============================================================

Runs: ``make synth-top`` and ``make place-top`` on commit e77e09d, against the partition's placed
views (copied, not rebuilt). Slow corner, 5% OCV, ideal clocks, placement parasitics. The bench
run is the project bench with the sign-off command line.

Cause
-----

With the bank grant decided locally, the worst paths of the top were outside the bank cluster::

    u_banks/init_done_reg -> 2 x BUFx16f -> u_epoch start rule -> u_epoch/timer[1]_reg   -214.3 ps
    u_clock_reset/bank_reset_n_reg -> u_merge/read_pointer, op_count, write_pointer       -124 ps
    u_boundary0/merge_valid_reg -> u_merge/pair_sum_low                                    -55 ps

The start rule decided in one cycle from ``init_done`` (a flop in the bank cluster), the 17-bit
timer compares and the header comparison, and the decision then loaded the timer, state, epoch
number and sweep pointer. The sequencer's loads are spread along the merge band, so about 740 ps
of the path was inside ``epoch_sequencer``. The reset paths into the merge array came from one
flop, because synthesis merged the equal ``bank_reset_n`` and ``control_reset_n`` flops of the
reset tree and the merged flop drove the whole control side.

Fix
---

* The sequencer registers ``init_done`` and takes both expiry flags from the count of the cycle
  before, against limits set one lower. The header comparison with the local epoch is registered
  with the candidate. It sees the previous epoch number only in the first cycle of a sweep, where
  the start rule is idle, and the ``resync`` check keeps its own comparison. The epoch length and
  the listen time are unchanged, and a header starts a sweep in the same cycle as before.
* The epoch sequencer and the merge array register the core reset once more, as the units of the
  bank cluster do, so all of them leave reset in the same cycle. The reset tree keeps its two
  copies apart with ``keep``, and the netlist now holds ``bank_reset_n_reg`` and
  ``control_reset_n_reg``.
* The merge array registers ``drained``, which the sequencer reads only after the last step of a
  sweep. Each pair sum is formed from the raw deltas and selected by the peer mask afterwards, and
  the snapshot read pointer is one-hot.

A lockstep simulation of the old and new sequencer and merge array, with the old units given the
reset and ``init_done`` a cycle late, showed no difference at any output over 2.4 million cycles
with six resets, 670 sweeps (308 of them started by a header) and random ``EPOCH_LENGTH`` writes.
The same simulation failed at once with the timer limit set one too high. It is not part of the
repository.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk WNS
     - core_clk TNS
     - TNS, all groups
     - Cells at synthesis
   * - Local bank grant (main before this change)
     - -214.3 ps
     - -8.45 ns (95 endpoints)
     - -11.42 ns
     - 56,578
   * - Registered epoch start, e77e09d
     - -24.4 ps
     - -0.08 ns (4 endpoints)
     - -3.05 ns
     - 55,703

::

    worst slack max -50.80
    tns max -3048.76
    u_epoch/epoch_start_reg -> 6 x BUFx16f -> u_merge/read_select[0]_reg    -24.4 ps
    u_merge/write_pointer[0][1]_reg/D                                        -21.3 ps
    u_merge/write_pointer[0][3]_reg/D                                        -18.4 ps
    u_merge/write_pointer[0][5]_reg/D                                        -13.4 ps

The four failing core_clk endpoints are the merge array's pointers, cleared by ``epoch_start``,
which crosses the merge band from the sequencer. The report's worst slack of -50.8 ps belongs to
the forwarded TX clocks (``u_peer0`` to ``peer0_tx_data[5]`` through one output buffer), which
is unchanged from the run before. With ideal clocks that path has no forwarded clock delay, so
it is not a core_clk failure.

The bench passes all eight runs (``signoff run ... --only lock,design,bench``, 17 of 17 items),
with the figures unchanged::

    figures: bench_debits_per_cycle=2 bench_merge_cycles=2048 bench_epoch_cycles=2398 bench_flits_per_fwd_cycle=1

The mutant run (``--only lock,design,bench,mutants``) catches 27 of 30 in the full draw and 18 of
20 in the control draw. The survivors are the known ones in ``ahb_slave``, ``tx_framer`` and
``merge_op_step`` of the merge array, the write buffer's ``available_pair``, and the reset value
of ``sweep_started`` in the delta buffer of u_peer3. The ``merge_op_step`` survivor sits in logic
that this change leaves as it was. The ``sweep_started`` mutant is caught by a newer test that
this bench does not have yet.

Not checked
-----------

* The core_clk TNS of both runs comes from a separate timing session on each placed database
  with the stage's own setup. For the earlier run that session gives -9.09 ns over all groups
  against -11.42 ns in the stage log, so its core_clk TNS is approximate.
* The forwarded TX groups now fail at 32 outputs per link instead of 10 or 11, with the same
  worst slack. This was not looked into.
* The stages after detailed placement were not run on this change.
