Top placement with the bank grant decided in every port and bank
=================================================================

Runs: ``make synth-top`` and ``make pnr-top`` on three successive commits of this change, against
the placed partition views of the partition's second placement (copied, not rebuilt). Slow
corner, 5% OCV, ideal clocks, placement parasitics. The bench runs are the project bench with the
sign-off command line.

Cause
-----

In the first placement the one-cycle bank arbitration crossed the bank strip twice: the block and
room bits of every bank went to the router in the middle of the die, and its grant came back to
pop the merge queue and reserve a write-buffer entry in the same cycle. Registering the router's
inputs did not shorten either crossing, and that attempt placed worse.

Fix
---

* Every port and every bank keeps a copy of one bank's grant logic (``bank_router``), with the
  turn on a conflict and the previous grant kept per bank. A port decides from the registered
  bank state and pops its head. The bank registers both heads and its own state bits and repeats
  the same decision one cycle later. Debit to verdict is now seven cycles.
* Each write buffer reports room for one reservation and room for two, so a debit granted a cycle
  ahead of its issue never finds its entry taken. The merge queue holds its entries behind a read
  pointer and raises its force one cycle early, so the forced op still takes the slot of its
  fourth cycle.

The first placement of this change moved the worst paths elsewhere::

    u_banks/command_index[2]_reg -> command force decode -> port grant -> u_ingress0 entry_tag   -347.3 ps
    u_bank7/issue_valid_reg -> drain select -> parity tree -> u_sram0 wd_in[63]                 -231.3 ps
    u_clock_reset/bank_reset_n_reg -> 5 x BUFx16f across the die -> u_bank1/snapshot_valid      -215.8 ps
    u_bank1/update_bypass_reg -> entry mux -> OR of 8 banks -> parity -> meter_cmd_entry[63]    -214.8 ps

We then registered the command request, key and force at the bank side, gave every unit of the
cluster its own reset register, stored parity with each write-buffer entry, and took the command
read-back from the result register. The second placement showed the cross-port path::

    u_ingress1 read pointer -> head mux -> north band -> u_ingress0 grant copies -> OR5x1 -> debit_ready   -396.6 ps

The ports now keep the head's valid bit, bank and macro in flops of their own and take the pop
from the room and turn of the head's own bank, so the other port's head passes a compare and two
gates. An assertion holds this pop equal to the grant copies.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk WNS
     - TNS
     - Cells at synthesis
   * - First placement (central router)
     - -260.4 ps
     - -50.4 ns
     - 55,053
   * - Registered router inputs (not taken)
     - -326.1 ps
     - -70.5 ns
     - 56,416
   * - Local grant, 0228ef5
     - -347.3 ps
     - -80.2 ns
     - 57,834
   * - Registered command, reset and parity, af4455b
     - -396.6 ps
     - -41.1 ns
     - 56,878
   * - Pop from the own bank, e539c53
     - -204.4 ps
     - -39.6 ns
     - 56,578

::

    worst slack max -204.40
    tns max -39625.34
    u_banks/init_done_reg -> u_epoch/_1586_ ... _1868_ -> u_epoch/timer[1]_reg   -204.4 ps
    u_clock_reset/bank_reset_n_reg -> u_merge/read_pointer[0]_reg                -124 ps
    u_boundary0/merge_valid_reg -> u_merge/pair_sum_low[]_reg                     -55 ps

No endpoint inside the bank cluster fails any more. The worst path starts at the cluster's
``init_done`` flop but spends 740 ps inside the epoch sequencer, whose logic is spread along the
merge band. The reset paths into the merge array come from one flop: synthesis merges
``bank_reset_n`` and ``control_reset_n`` of the reset tree, because both have the same input. The
target of -47 ps is therefore not met, and the remaining paths are outside this change.

The bench passes all eight runs (``signoff run ... --only lock,design,bench``, 17 of 17 items),
with the figures unchanged::

    figures: bench_debits_per_cycle=2 bench_merge_cycles=2048 bench_epoch_cycles=2398 bench_flits_per_fwd_cycle=1

The longest verdict latency of the workload run is 7 cycles. One macro streamed from port 0 now
takes 0.416 debits per cycle, against 0.468 before, because a debit granted a cycle ahead must
leave room for the op in between. Random traffic sees the same effect in its longest latencies.

Not checked
-----------

* Mutants were not run on the final RTL.
* The bank pipeline model still decides in the cycle of the issue. A copy with the grant a cycle
  ahead of the issue found a stall of the model's own spread pattern (one debit to any meter of
  the bank per four-cycle window, denser per macro than the specification's spread traffic) until
  the room check also counted a drain at the same edge. That version found no error in 4 million
  states but ran past the 300 s limit, so it was not taken.
* The figures rest on the partition's placed views and ideal clocks, so they are estimates.
