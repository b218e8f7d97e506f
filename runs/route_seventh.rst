Seventh pass: the partition's clock pin net and capture branch, the top's clock pin slew
=========================================================================================

Runs: both levels from the committed files by ``make pnr-peer`` and ``make pnr-top`` (flow of
commit d6d3f47; ``flow/pnr`` thread counts: four, eight for global placement and the detailed
router), the partition's sign-off (``signoff run signoff/mtr_peer.toml -j 4 --record`` from a
clean checkout of d6d3f47), the own post-layout scripts on the partition, and a second build of
the partition from an empty build folder for repeatability.

Changes and their causes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Miss (sixth pass)
     - Cause found
     - Change
   * - Partition: divider clock-pin slew 118.8 ps at TT against 60; one M4 spacing marker at
       the core_clk wire
     - The core_clk pin's own net ran about 100 um from the north pin to the divider and to
       the transmit root mux's core_clk input beside the lanes, driven by the port's driver
       alone (BUFx4 in the constraints). The double-width wire of the sixth pass only added
       capacitance, and sign-off holds a wide wire to the wide spacing rule, which the router
       did not keep at one place.
     - The wide wire and pin are gone. The divider and its inverter stand beside the core_clk
       pin, west of the delay section; the inverter's output carries the divided clock to the
       root mux beside the lanes (kept from repair). The root mux's core_clk input, used in
       shift mode only, where the TX pins are held low and the tx_div chain is entered and left
       through lockup latches, takes the nearest leaf of the register tree. The pin's net now
       ends at the divider and the section buffer.
   * - Partition: 12 RX capture clock pins at 60.3 to 62.8 ps at TT
     - One BUFx12f drove all 66 capture flops over the whole RX pin group.
     - Two BUFx12f, one for the 33 flops west of the group's middle and one for the 33 east.
   * - Top: scan inputs of the western partitions at 1.23 ns of slew after the clock tree
     - The setup repair removes buffers that it finds no use for on its paths, and it took out
       the repeaters that the electrical repair before it had put on these 372 um nets.
     - Electrical repair runs again after every setup repair.
   * - Repeatability: 7,994 and 7,995 mirrored cells in two runs of the partition
     - ``optimize_mirroring`` in the placement and clock-tree repair sessions.
     - Left out of both.
   * - Top: 203 clock pins over 55 ps at TT on the sixth pass's routed tree (141 over 60 ps on
       the fifth pass)
     - Drivers of the clock gates' own trees (BUFx8 and BUFx12f) over a few registers or
       gates spread 50 um and more apart: the wire sets the slew.
     - After the tree and again after the branch balance, every clock net with a clock pin over
       60 ps at SS has its loads split in two along its longer side, each half behind a new
       BUFx8 at its centre.

Partition, seventh pass
-----------------------

From synthesis to GDS and views by ``make pnr-peer`` at commit d6d3f47 (about 35 minutes; the
detailed route 11 minutes). Clock tree: the delay section one BUFx4, mean register latency
308.2 ps at SS (placement estimate, target 300); the SRAM clocks 12 and 8 ps ahead of their
target of 45 ps before the registers (275.6 and 271.2 ps against 263.2); the root mux's
shift-mode input on ``clknet_leaf_123_core_clk_regs``. After the global route's repair: setup
0.00 ps, hold +19.9 ps at SS. The router ended with 0 violations. The ECO swapped 304 cells in
its functional round and 442 in its shift round, and inserted 136 hold buffers in the shift
round's buffer pass (75 endpoints, chiefly the transmit FIFO's flit registers and the receive
reset synchroniser, -30 ps before).

Own checks on the final netlist and SPEF (``make clock-insertion lane-report flat-timing
LEVEL=mtr_peer``, ``make scan-shift LEVEL=mtr_peer``):

.. list-table::
   :header-rows: 1

   * - Item
     - Sixth pass
     - Seventh pass
   * - core_clk insertion from the pin at SS, skew (own)
     - 266.2 to 317.5 ps, 51.3 ps
     - 243.6 to 282.6 ps, 39.1 ps (24.7 ps at FF); SRAM clocks 235.7 to 241.0 ps
   * - TX window at SS, with credit / without
     - -30.6 / -59.5 ps
     - -30.6 / -60.1 ps at ``tx_select_buffer/Y``, credit 28.6 to 29.6 ps
   * - TX window at FF, with credit / without
     - +23.0 / +40.7 ps
     - +23.1 / +41.3 ps
   * - RX worst offset, spread, rx_fwd insertion at SS
     - -82.6 ps, 13.3 ps
     - -84.7 ps (lane 16), 11.9 ps, 108.8 ps
   * - Flat timing of the partition alone
     - pass; tx_fwd setup +2.9 ps and hold +2.5 ps at SS
     - pass at SS and FF; tx_fwd setup +2.3 ps and hold +1.9 ps at SS
   * - Scan shift simulation
     - 4 chains pass
     - 4 chains pass (1,026, 138, 2,114 and 2,113 flops; 4 latches)
   * - Hold buffers, at macro inputs
     - 1,734, none
     - 1,747, none of them at a macro input pin

Sign-off (``signoff run signoff/mtr_peer.toml -j 4 --record``, clean checkout of d6d3f47, 1 h 55
min): 27 checks pass, among them routing (no marker), clocks in every item (clock-pin slew
28.5 ps at worst, port skew 19.8 ps), slack in every item (setup 0.000 ns, hold +1.9 ps at SS,
+9.2 ps at FF), electrical, power (17.98 mW), ir (0.31%), DRC, LVS, equivalence, gate-level
simulation and mutants. The verdict was FAIL on one item only: the pending row for the
partition's clocks, which nothing failed under any more. The row is removed (commit 6d1eb7f),
and the run was repeated on that commit, with the same databases:

.. code-block:: text

   signoff run signoff/mtr_peer.toml -j 6 --record      (clean checkout of 6d1eb7f, 1 h 10 min)
   figures: ... synth_cells=20746 die_area_um2=12173 cell_area_um2=3992 wire_length_um=1.3846e+05
            power_mw=17.982 period_ns=0.941 setup_slack_ns=0 hold_slack_ns=0.001878 ...
   SIGNOFF PASS mtr_peer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition is signed off on this pass. Its hold margin at SS is 1.9 ps (the TX window's
output hold at the pins), and its setup slack is 0.000 ns, the TX window's output setup.

.. code-block:: text

   FAIL  clocks       10 of 11 items passed, 6032 s
         fail pending/*: nothing fails under the pending row mtr_peer:clocks: remove the row
   SIGNOFF FAIL mtr_peer (not signed off): 27 passed; failed: clocks; not applicable: frozen,
         antenna, rebuilt, levels, faults, record

Repeatability
-------------

A second build of the partition by ``make pnr-peer`` from an empty build folder on a fresh
checkout of d6d3f47, at the same thread counts, gave the same synthesized and stitched netlists,
final netlist, scan chain list and LEF byte for byte, the same DEF, SPEF and three Liberty views
but for their date lines, and a GDS of identical geometry (klayout's layout comparison; the
files differ only in the stream's time stamps). The top's repeatability was not run.
