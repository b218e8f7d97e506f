Top placement with registered bank arbitration (not taken)
==========================================================

Run: top synthesis and placement on a copy of commit c2f221f with a restructured bank cluster,
against the placed partition views of place_first.rst. Slow corner, 5% OCV, ideal clocks.

The first placement of the top failed on the one-cycle bank arbitration (place_first.rst). The
attempt registered every input of that decision: a one-hot bank and macro select per debit port
head, the per-bank command request and force bits, the merge queue's force, and both outcomes of
the write-buffer reservation, so that the late grant only selects between flopped values.

.. list-table::
   :header-rows: 1

   * - Figure
     - place_first
     - This run
   * - core_clk WNS
     - -260.4 ps
     - -326.1 ps
   * - TNS
     - -50.4 ns
     - -70.5 ns
   * - Cells at synthesis
     - 55,053
     - 56,416

The start of the path is now short, and the worst path moved to the wire between the router and
the bank and to the merge queue's pop::

    u_bank7/u_merge_queue/force_issue_reg -> debit_block -> u_router -> debit_valid
      (about 180 ps of BUFx12f across the strip to bank 7, then about 20 loads through two
      BUFx2 stages, about 190 ps) -> issue_merge (queue pop) -> head_step[2]_reg   -326 ps

Diagnosis: the router sits in the middle of the die, and its grant reaches the eight bank tiles
across 390 um in the same cycle as the queue pop that it drives. Registering the inputs does not
shorten that. The next change is to make the decision inside each bank tile from local copies of
the port heads (each bank sees both heads one cycle after the port register and decides its own
grant), and to hold the two merge queue entries in place with a read pointer, so that no pop
shifts data. That moves one cycle into the port path, which the specification's verdict latency
of six cycles (at most seven) can take.

The restructured RTL was not taken: it placed worse, and the final version of it passed the bank
unit bench but not yet the project bench. The design stays at place_first.rst for the top.
