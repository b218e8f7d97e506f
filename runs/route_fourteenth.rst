Fourteenth pass: the top's clock rebalance checked on its routes, a mend stage after the ECO
============================================================================================

The top's thirteenth pass laid out the current RTL but read worse by sign-off than the eleventh
pass (the RTL before the mends) on setup, hold, port skew, slew and capacitance. Its record gave
two causes: the global route's clock rebalance moved a subtree onto a leaf where it arrived 93 ps
later than predicted, and the ECO's last route of every net follows its hold buffers and its
electrical repair. This pass mends both in the flow, with no RTL change, and lays the top out again
from its global route; the stages before it (synthesis to the tree's repair) and the partition are
the thirteenth pass's, unchanged. Runs of this record:

* **Rebalance trial**: the new rebalance session on the thirteenth pass's global route
  (``5_1_groute.odb``), by hand in a scratch folder, with the recipe's environment.
* **Mend trials** on the thirteenth pass's routed top (its ``5_window.odb`` as the stage's input),
  by hand in scratch folders.
* **Top, fourteenth pass**: ``make pnr-top`` at commit 4d0dae8 from the global route, restarted
  at the mend stage at commits e9450ad, 7b37ced and 603405a, and its window stage and finish run
  again at d107a48 (below).
* **Sign-off**: timing, clock, electrical and routing checks alone (``--only``) on the first
  finish and timing alone on the second, then the full run with ``--record``.

The clock rebalance
-------------------

On the thirteenth pass the rebalance moved ``clkbuf_5_6_0_core_clock_regs`` onto the macro-tree
leaf ``clknet_leaf_3_core_clock`` in its second round of late-branch moves, predicted at 558.0 ps,
and in the same round moved eleven leaf buffers onto that subtree's own output net, each predicted
from the arrival the net had before its driver moved. The branch arrived at 650.8 ps by sign-off.

The rebalance now (flow/pnr/clock_rebalance.tcl, commit 4d0dae8):

* within a round, no branch goes onto a net below a branch moved in that round or onto a net that
  an earlier move of the round took, no branch that holds such a net moves, and no net that feeds
  a macro's or a partition's clock pin takes a branch;
* after each round's routes are settled, every move is timed on the global routes: it stays only
  where its leaves now arrive at least 10 ps earlier than before and no other load of its new net
  arrives more than 10 ps later; the others go back to their nets, and the routes are settled
  again.

On the thirteenth pass's global route (trial) and on this pass's new global route, whose
rebalance session printed the same rebalance lines, 10 of 19 moves went back:

.. code-block:: text

   branch                           new net                         before  predicted  routed  other loads
   clkbuf_2_2_0_core_clock_regs     clknet_leaf_53_core_clock       625.4   565.7      562.9    +2.0  kept
   clkbuf_1_0_0_core_clock_regs     core_clock_regs                 608.8   562.0      593.6    +6.4  kept
   u_merge/_11033_                  clknet_leaf_60_core_clock       596.4   563.8      609.5    +0.0  back
   u_merge/_11022_                  clknet_leaf_265_core_clock_regs 595.2   564.7      731.0   +88.7  back
   clkbuf_5_27_0_core_clock_regs    clknet_3_6_0_core_clock         591.1   563.6      471.7    +0.0  kept
   u_merge/_11029_                  clknet_leaf_269_core_clock_regs 593.2   564.2      662.5   +96.6  back
   (round 2: 13 moves, 7 back, among them clkbuf_5_9_0, clkbuf_5_5_0 and clkbuf_3_3_0 at
    +10.8 to +12.5 ps on their new nets' other loads)

After the leaf balance the global routes read leaf means of 540.0 to 623.2 ps (thirteenth pass
540.0 to 616.6 ps) with 92 leaves more than 20 ps late (121), core_clk mean 561.5 ps against the
target of 560.0 ps, and 5 register clock pins over 60 ps of slew at SS (22).

The mend stage
--------------

A new top stage, ``5_mend`` (flow/pnr/top_mend.tcl), follows the ECO and precedes the setup
swaps, in three sessions: an extraction of the ECO's routed database; a session at SS that runs
the resizer's electrical repair on that extraction (5% margin, resized cells keep their threshold
voltage), then gives each load still within 5% of the slew limit a larger combinational driver
(where its slew is at most 10% over that margin) or a BUFx4 midway from its driver, leaving clock
nets and the nets the repair has just changed; and a session at FF that puts the kit's hold
buffers at the endpoints below the ECO's 10 ps aim, each where the setup at SS covers 10 ps and
twice the hold added, and then routes every signal net again along the global routes, the clock
nets keeping their wires, as the ECO's last round does.

The stage was built in trials on the thirteenth pass's routed top and changed during this pass:

* **Route of the changed nets only**, on the thirteenth pass's database: 3 buffers and 1 resize,
  8 nets, routed clean (148 violations after the first iteration, 0 after the fifth; 1,464 s at
  four threads). A second mend on that result found four loads still over (u_regs/_1703_/A at
  366 ps behind a BUFx2 repeater); with two drivers upsized and four buffers, 14 nets routed clean
  (1,672 s). A third extraction read u_regs/_1703_/A at 335 ps behind the BUFx3 that had replaced
  the BUFx2, since the slew comes from the wire, so a load more than 10% over the margin now gets
  a buffer midway (that trial's route was stopped unfinished).
* **On this pass** (commit e9450ad) the slew step put a BUFx4 into the partition clock trunk
  (``partition_trunk_1_net``, a clock net): every partition's clock came later, and the hold
  session read -55.9 ps at FF and buffered 271 endpoints; the route of 519 nets stopped at DRT-1231
  on ``u_banks/u_ingress0/g_bank[4].u_router/last_macro_reg/SI``. Clock nets are now left
  (7b37ced).
* With the trunk left (7b37ced), the hold session read -23.8 ps at FF and put in 4 buffers; the
  route of the 26 changed nets stopped at DRT-1231 on the same untouched SI pin, which the existing
  wires left without an access point; with the 59 nets around it cleared, 39,300 violations after
  the first iteration fell to 417 by the fourth and stayed there to the 64th (213 shorts, 126
  end-of-line keep-out, 28 spacing, 24 cut spacing, 20 end-of-line spacing, 6 cut shorts, between
  new wires and untouched ones). As on the eleventh pass, the router moves no wire that it was not
  asked to route. The stage now routes every signal net (603405a) and aims hold at 10 ps, since a
  route follows.

The first make read the mend stage's recipe when it started, with one repair session; by the time
it reached the stage, the stage's script had a separate hold session, so the setup swaps stopped on
a missing database, and make was started again at e9450ad. Each later restart reran the whole
stage from its extraction.

Top, fourteenth pass
--------------------

``make pnr-top`` from the global route at commit 4d0dae8, on the thirteenth pass's databases up to
the tree's repair (four threads, twelve for the detailed route, the ECO's routing sessions and the
mend's route). The stages after the ECO ran at commit 603405a, the window stage and the finish again
at d107a48 (below).

.. list-table:: Top, fourteenth pass, by stage (SS with 5% OCV, the flow's timer)
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Notes
   * - After the tree's repair (thirteenth pass's)
     - -52.2
     - -0.76
     - +4.9
     -
   * - After the global route's repair
     - -95.5
     - -5.66
     - -52.7
     - 10 of 19 rebalance moves back (above)
   * - Detailed route
     - -
     - -
     - -
     - 33,797 violations after the first iteration, 0 after the last (1,563 s)
   * - ECO, before its last route
     - -94.2
     - -4.87
     - -
     - 791 and 633 hold buffers in its two buffer rounds; 182 cells and 19 resizes for slew at SS
   * - ECO, after its last route of every net
     - -146.2
     - -5.47
     - -23.8 (FF)
     - 0 router violations; 18 pins over the slew limit at SS by the flow's extraction
   * - Mend
     - -
     - -
     - -
     - 1 buffer and 1 resize by the repair, 5 buffers and 1 upsize for slew, 93 hold buffers;
       68,435 signal nets routed, 39,300 violations after the first iteration, 0 after the last
       (1,718 s)
   * - Setup swaps
     - -60.7
     - -0.14
     - +5.0 (FF)
     - 447 cells to SLVT, 12 back for functional hold at FF and 14 for shift hold at FF;
       13 endpoints failing, 19 paths with no cell left to swap
   * - TX window and SRAM clocks
     - -
     - -
     - -
     - ``u_bank0/u_sram0`` and ``u_bank3/u_sram0`` clock buffers in RVT (hold from ``u_bank3/u_sram0``
       at SS -13.6 to +8.1 ps, setup through it 17.3 to 38.9 ps); TX setup +1.46 ps and hold
       +2.76 ps at SS

The window stage's SRAM rule first took only macros with less than 10 ps of setup through them.
Sign-off's timing checks on the first finish (``--only slack,clocks,electrical,routing``) read hold
-13.1 ps at SS on 5 endpoints, ``u_bank3/u_sram0`` read data into ``update_data[*]``: that SRAM is
clocked at 368.4 ps from the root chain and its capture registers at 659.0 ps. An early SRAM whose
outputs miss hold at SS now also takes an RVT clock buffer where that hold gains and neither the
setup through it nor the hold at its inputs falls below the lesser of its former value and the
aim (commit d107a48); the window stage and the finish were run again.

The final layout (drawn by scripts/layout_picture.py from ``6_final.odb`` of this pass at 480
pixels; at that size the file is byte for byte the thirteenth pass's picture, since the changes lie
below a pixel):

.. image:: mtr_top_routed.png

Sign-off
~~~~~~~~

``signoff run signoff/mtr_top.toml --only slack,clocks,electrical,routing -j 11`` on the first
finish (commit 603405a) read hold -13.1 ps at SS on 5 endpoints (above), setup -59.7 ps at SS,
shift hold -4.1 ps at FF on 2 endpoints, port skew 48.9 ps, one slew pin and routing clean. After
the window stage's change, ``--only slack`` read hold at SS met and shift hold -3.4 ps at FF on one
endpoint. With the pending list keyed to this pass (commit 526b11f),
``signoff run signoff/mtr_top.toml -j 12 --record`` on that commit reads:

.. code-block:: text

   PASS  lock, design, size, structure, equiv, bench, coverage, crossings, placement, grid, lvs,
         power, parasitics, corners, gatesim, macros, ir, rtl, constrained, exceptions, sdc,
         mutants, routing, drc, levels, goals
   OPEN  electrical   7 of 13 items passed
         slew/*: 1 pin over; partition_trunk_east_1/A 0.3305 ns at SS (at most 0.32),
              0.3235 ns at TT, 0.3215 ns at FF, both modes
   OPEN  slack        40 of 42 items passed
         setup/func/SS: -0.059732 ns, u_boundary3/merge_data[32]_reg/QN to
              u_merge/pair_sum_high[44]_reg/D; 11 of 23534 endpoints miss, by 0.1196 ns in all
         hold/shift/FF: -0.003405 ns, debit0_valid to u_banks/u_ingress0/debit_ready_reg/D;
              1 of 23534 endpoints miss
   OPEN  clocks       12 of 13 items passed
         port_skew/func/SS/core_clk: 0.048896 ns (at most 0.04705),
              u_banks/parity_pending_meter[7][9]_reg/CLK at 0.6048, mean 0.5559; 1 of 264
   SIGNOFF OPEN mtr_top (not signed off): 26 passed; open: slack, clocks, electrical

.. list-table:: The top by sign-off (eleventh pass: the RTL before the mends)
   :header-rows: 1

   * - Item
     - Eleventh pass
     - Thirteenth pass
     - Fourteenth pass
   * - Setup at SS, func
     - -31.9 ps (4 endpoints)
     - -89.4 ps (7 endpoints)
     - -59.7 ps (11 endpoints)
   * - Setup at TT / FF (with the output pins)
     - met / met
     - +9.2 / +11.5 ps
     - +9.1 / +11.5 ps
   * - Hold at FF, func
     - met
     - -12.9 ps (2 endpoints)
     - met (+9.0 ps)
   * - Hold at FF, shift
     - met
     - -12.9 ps (2 endpoints)
     - -3.4 ps (1 endpoint, an input path)
   * - Hold at SS
     - met
     - +18.2 ps
     - +3.2 ps
   * - Port register skew at SS
     - met
     - 48.7 ps (1 of 264)
     - 48.9 ps (1 of 264, the same register)
   * - Slew over 320 ps
     - 10 pins at SS, 3 at TT, 1 at FF
     - 21 at SS, 10 at TT, 5 at FF
     - 1 at SS, TT and FF (a clock trunk pin, 330.5 ps at SS)
   * - Capacitance
     - met
     - 1 pin, 47.1 to 47.8 fF against 46.08 fF
     - met
   * - TX output setup / hold at SS
     - -5.6 / +14.6 ps
     - +1.5 / +2.8 ps
     - +1.5 / +2.8 ps
   * - ``scan_out`` output setup at SS
     - -19.8 ps
     - met
     - met
   * - Clock-pin slew at TT
     - 118.7 ps on 59 pins
     - 45.6 ps
     - 51.4 ps
   * - Routing markers
     - 2
     - none
     - none
   * - Static drop VDD / VSS
     - 1.97% / 1.93% (ninth pass)
     - 1.96% / 1.93%
     - 1.96% / 1.93%
   * - Power (workload, TT)
     - 160.6 mW (ninth pass)
     - 158.4 mW
     - 158.4 mW
   * - Mutants, control
     - -
     - 90%, 100%
     - 93.3% (28 of 30), 100%

The remaining setup misses are clock skew again: the launching register
``u_boundary3/merge_data[32]_reg`` sits under ``clkbuf_2_2_0_core_clock_regs``, a branch the
rebalance moved and kept (625.4 ps before, 562.9 ps routed on average for its leaves), and arrives
at 610.7 ps against the capturing register's 509.2 ps; the path also carries two long-wire
repeaters (105.8 and 150.1 ps at SS). No cell on the 11 paths is left to swap. The shift hold miss
is an input path (``debit0_valid``) whose functional setup at SS is +2.2 ps, so no hold buffer fits.
The slew pin is on the partition clock trunk, a clock net that the mend leaves to the tree stages.

Own checks
~~~~~~~~~~

.. code-block:: text

   CLOCK INSERTION FAIL: mtr_top SS   core_clk 518.2..635.3 ps (480..580), skew 117.1 ps (100),
                                      SRAM clocks 370.1..591.8 ps
   CLOCK INSERTION FAIL: mtr_top FF   skew 117.7 ps
   LANE REPORT PASS: mtr_top SS and FF   TX -46.8 ps (SS) and -24.1 ps (FF) with credit at each
                                         tx_select_buffer/Y; RX -66.5 ps, spread 11.0 ps
   FLAT TIMING FAIL: mtr_top SS       core_clk setup -60.8 ps on 12 endpoints, hold +3.3 ps
   FLAT TIMING FAIL: mtr_top FF       core_clk hold -1.0 ps on 5 endpoints

The partition's own checks are the thirteenth pass's (its layout is unchanged). Flat hold at FF
reads -1.0 ps on 5 endpoints where sign-off, which times the partitions by their views, meets
functional hold at FF (+9.0 ps); the eleventh pass read -1.7 ps on 17 endpoints the same way. The
placement is the thirteenth pass's, so its layout figures stand: utilization 56.7% at the top
against 54% +- 2 points (56.2% on the eleventh pass). The final netlist holds 4,038 kit hold buffers
(4,190 on the thirteenth pass). The hand-off views were written from both final databases and read
back (``make -j2 handoff``: HANDOFF CHECK PASS).

What was not done, and next
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Setup at SS is better than on the thirteenth pass but worse than the eleventh pass's -31.9 ps,
  and shift hold at FF and port skew still miss: the top is not signed off, and on these items it
  is still worse than the eleventh pass. Its clock tree (skew 117 ps flat) is the common cause;
  the late branches that the rebalance cannot move leave 92 leaves more than 20 ps late on the
  global routes.
* Utilization at placement is unchanged (56.7%); the pass started from the thirteenth pass's
  placement.
* The partition clock trunk's slew at ``partition_trunk_east_1/A`` is 10.5 ps over at SS; the tree
  stages build that trunk.
* The top has not been built twice from an empty folder, and this pass's top was built by four
  runs of make (above).
