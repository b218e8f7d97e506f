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

Top, seventh pass
-----------------

From floorplan to the ECO by ``make pnr-top`` on the seventh pass's partition views (flow of
commit d6d3f47). Global placement took 24 minutes; after the placement repair the estimate reads
-164.7 ps at SS.

Clock tree (placement estimates at SS):

.. code-block:: text

   clock pin slew after the tree: 271 pins over 60 ps at SS on 35 nets (worst 156.5 ps), 35 nets split
   branch balance after the tree: 1266 leaves, means 395.6 to 551.8 ps
   branch balance: 2729 buffers on 1088 leaves, target 532.5 ps
   clock pin slew after the balance: 1 pins over 60 ps at SS on 1 nets (worst 66.1 ps), 1 nets split
   partition clock u_peer3/core_clk 238.4 ps ... u_peer0/core_clk 240.3 ps
   core_clk delay section: 4 x BUFx12f_ASAP7_75t_L, mean register latency 559.4 ps

After the clock tree's repair: -40.5 ps at SS, hold +3.8 ps. Both repair sessions after the
global route stopped in the incremental route at GRT-0183 (heap underflow in the 3D maze route)
and fell back to placement parasitics and a full global route with five rounds against
overflow, which left 102 overflowing gcell edges (M2, M4, M5, M6) and read -114.6 ps of setup
and -76.7 ps of hold at SS on the new routes. The worst hold path is a clock-gated branch of
the merge queue in bank 0 (``u_banks/u_bank0/u_merge_queue/_274_``), whose registers the routed
tree clocks about 100 ps after their launching registers in the merge array: the tree
builder's own delay buffers on that branch (``delaybuf_95`` to ``delaybuf_100``) stand up to 87
ps apart once placed.

The detailed route took 116 minutes and ended at its 64th iteration with 2 violations on M4;
its 58th iteration ran 28 minutes in one thread. The ECO swapped 3,056 cells in the functional
round and 263 in the shift round, and its functional buffer round inserted 1,718 hold buffers
(1,116, 522, 78 and 2 in four passes) for misses down to -70.9 ps at FF. Its last round, a
detailed route of every signal net, was still running when this record was written.

Trial sign-off before the ECO
-----------------------------

To read the top's sign-off on this pass before the ECO ends, the detailed route's database was
finished by hand (``flow/pnr/finish.tcl`` on a copy of ``5_route.odb``, and the GDS merge of the
flow's make rule) in a separate build folder with the same partition, and signed off and timed
there. This layout is not a make result and carries no ECO, so its hold figures are the routed
database's before repair.

Own checks on that layout:

.. list-table::
   :header-rows: 1

   * - Item
     - Fifth pass (after its ECO)
     - Seventh pass before its ECO
   * - core_clk insertion, flat at SS
     - 525.5 to 738.2 ps
     - 530.3 to 687.6 ps: the partitions' registers 530.3 to 600.7 ps (``u_peer0`` 28 ps
       earlier than the other three), the top's own 535.2 to 687.6 ps (mean 597.1 ps), the
       latest in bank 2's clock-gated branches
   * - core_clk skew, flat, SS / FF
     - 212.7 / 151.2 ps
     - 157.3 / 122.9 ps
   * - SRAM clocks, flat at SS
     - 476.9 to 602.5 ps
     - 483.3 to 579.4 ps (banks 4 to 7 about 110 ps ahead of their registers' mean)
   * - TX window at the top's pins, all four placements, SS / FF, with credit
     - +124.4 / +88.3 ps without credit
     - -33.9 / +24.3 ps (credit 65.7 to 70.4 ps at SS at each ``tx_select_buffer/Y``); without
       credit -104.3 / +71.7 ps
   * - RX lane budget, spread, rx_fwd insertion at SS, all four placements
     - -64.6 ps, 67.5 ps, 110.8 ps (fourth pass)
     - -72.6 ps, 12.0 ps, 109.6 ps
   * - Flat setup at SS
     - -893.5 ps
     - -344.3 ps (70 endpoints): the worst are the western partitions' scan entry latches
       (``u_peer0/scan_entry_latch_1/D`` -344.3 ps, ``u_peer1`` -207.0 ps), reached in
       functional mode from the east edge's scan ports over about 372 um, through a latch that
       closes half a cycle after its clock; then ``u_banks/meter_cmd_entry[63]`` -147.2 ps,
       ``u_banks/u_ingress0/verdict_exceed`` -103.0 ps, ``u_epoch/pair_number[16]`` -94.0 ps
   * - Flat hold at SS
     - met (+16.6 ps)
     - -86.3 ps on 526 endpoints, before the ECO

The top's picture in runs/mtr_top_routed.png is drawn by scripts/layout_picture.py from this
trial's finished database, the partition's in runs/mtr_peer_routed.png from its final database.

Trial sign-off results so far (``signoff run signoff/mtr_top.toml -j 6`` in the trial's build
folder, configuration of commit d721928): lock, design, size, structure, equivalence, grid, bench,
placement, coverage and LVS pass. Crossings fails on one item:

.. code-block:: text

   FAIL  crossings    5 of 6 items passed, 3374 s
         fail static/scan_in: u_peer0.scan_out, u_peer1.scan_out, u_peer2.scan_out, u_peer3.scan_out:
         matches no crossing that an earlier entry has not taken

The partitions' scan outputs leave core_clk flops since the sixth pass, so at the top they are no
crossing any more, and the configuration's static entry named them still. The entry now names
the top's scan inputs alone; the next sign-off of the top is to confirm it.

Further results of the same run (it was still running DRC, clocks and the rest when this record
was written):

.. code-block:: text

   PASS  macros, power, gatesim, parasitics, corners
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 188 pins over; worst u_boundary2/merge_data[109]_reg/D 0.4744 ns (at most 0.32),
              hold18822/Y 0.4718 ns
         fail slew/func/TT: 1 pins over; worst clone_1_u_merge/_11123_/SE 0.3692 ns (at most 0.32)
   OPEN  slack        31 of 42 items passed
         fail setup/func/SS: -0.14696 ns, u_banks/u_bank1/command_entry[60]_reg/QN to
              u_banks/meter_cmd_entry[63]_reg/D; 61 of 23412 endpoints miss
         fail output_setup/func/SS: -0.005078 ns, u_peer3/tx_data[0] to peer3_tx_data[0]; 76 of 208
         fail hold/func/SS: -0.086071 ns, u_merge/merge_op_sum[3]_reg/QN to
              u_banks/u_bank0/u_merge_queue/entry_sum[1][3]_reg/D; 442 of 23364 endpoints miss
         fail hold/func/FF: -0.080681 ns; 1099 of 23364 endpoints miss
         fail hold/shift/SS: -0.1127 ns, u_bridge/acknowledge_reg/QN to u_bridge/u_fab_sync/stage[0][1]_reg/D
         fail output_hold/shift/SS: -0.026073 ns, u_peer0/tx_fwd to peer0_tx_fwd; 36 of 212 endpoints miss
   FAIL  ir           2 of 3 items passed
         fail pending/*: nothing fails under the pending row mtr_top:ir: remove the row
         (VDD 1.97%, VSS 1.93% against 2%)

What these say:

- Setup inside the top is down from -893 ps (fifth pass) to -147.0 ps at SS, on 61 endpoints;
  the register read's pipeline removed the old worst path. The worst now run from the banks'
  command entries to the bank router and from the boundaries to the epoch sequencer, over long
  wires (three BUFx16f repeaters and about 230 ps of wire on the global route's worst path).
- The TX pins' output setup at the top misses by 5.1 ps at SS: sign-off judges the window at
  the top's pins without common-path credit on the shared path from the core_clk pin to each
  partition's select buffer, while our lane report gives that credit.
- Hold before the ECO: the misses come from the clock-gated branches of the banks' merge queues,
  which the routed tree clocks about 100 ps after the merge array's registers (see above), and in
  shift mode from the bridge's synchronizer, whose two clocks are both the scan clock there.
- Shift-mode output hold at the forwarded clock pins: the partition's pin gates hold every TX pin
  low in shift mode, but its timing view carries the arcs to them without that condition, so the
  top times them as switching (-26.1 ps at SS).
- Slew: the worst pins are hold buffers (HB cells) put on long nets by the global route's hold
  repair, and the cloned clock gate's scan enable.
- The static drop now passes at the top, with 0.03 and 0.07 points to spare: the M7 straps every
  5.4 um took it from 2.09% and 2.17% (fifth pass) to 1.97% and 1.93%. The pending row is
  removed; the ECO's hold buffers add a little current.

The trial run's last groups before it was stopped (to leave the cores to the sign-off of the
top's final database):

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed
         fail paths: 4 of 20 exceptions match no path in any mode: set_max_delay at
              constraints/mtr_top_func.sdc:157, set_false_path at :158, set_max_delay at :159,
              set_false_path at :160
   FAIL  constrained  19 of 20 items passed
         fail pending/*: nothing fails under the pending row mtr_top:constrained: remove the row
   OPEN  clocks       9 of 13 items passed
         fail port_skew/func/SS/core_clk: 0.077092 ns (at most 0.04705),
              u_banks/u_bank1/update_macro_reg/CLK at 0.6736, mean 0.5965; 1 of 263 port registers over
         fail slew/func/TT: 79.221 ps (at most 60), u_banks/u_bank4/command_entry[25]_reg/CLK;
              71 of 10608 pins over
   PASS  rtl, sdc

The four exceptions held the partitions' chain-0 scan ports to two periods against each
rx_fwd; since the sixth pass those ports meet core_clk, so they match nothing and are removed
from the top's functional constraints, and with them the constrained row of the pending list,
under which nothing failed. The clock pins over 60 ps at TT fell from 141 (up to 145 ps, fifth
pass) to 71 (up to 79.2 ps), and one port register of 263 is beyond the 47 ps port skew, the
bank 1 update register clocked 77 ps after the mean.

Top, final database of the seventh pass
---------------------------------------

The ECO's last round, a detailed route of every signal net, took 91 minutes and ended with one
router violation (its mend session found no double-driven net and routed nothing); the top's
final netlist holds 4,845 kit hold buffers. The finish and GDS followed (``make pnr-top`` at
d6d3f47 complete). Own checks on the final netlist and SPEF (the top's constraints of commit
9cd97d8, whose change matches no path):

.. list-table::
   :header-rows: 1

   * - Item
     - Before the ECO (trial)
     - Final
   * - core_clk insertion, flat at SS
     - 530.3 to 687.6 ps
     - 532.3 to 691.5 ps; SRAM clocks 484.5 to 582.0 ps (bank 2's first macro 2 ps past 580)
   * - core_clk skew, flat, SS / FF
     - 157.3 / 122.9 ps
     - 159.2 / 124.6 ps
   * - TX window, all four placements, SS, with credit
     - -33.9 ps
     - -33.9 ps (lane report passes at SS and FF; doc/lane_report.rst)
   * - Flat setup at SS
     - -344.3 ps (70 endpoints)
     - -565.8 ps (302 endpoints)
   * - Flat hold at SS / FF
     - -86.3 ps (526 endpoints) / not run
     - +7.8 ps / -2.2 ps (4 endpoints)

The ECO repaired hold at SS and all but four endpoints at FF, and cost setup at SS: its Vt swaps
on hold paths are guarded by the setup slack at FF alone. The worst path is now
``u_banks/u_bank1/command_entry[32]`` to ``u_banks/meter_cmd_entry[63]`` (-565.8 ps): the ECO swapped
the launching register to RVT (SDFHx1_ASAP7_75t_R), whose QN drives 45 fF over a long net with a
706 ps slew at SS, 369 ps of clock-to-output, then an INVx1 in RVT at 374 ps of slew; next come
bank 2's SRAM address inputs (-471.9 ps) and the merge array (-407.0 ps). An ECO that guards its
swaps with the slow corner's setup, or only swaps cells that drive little, is the fix for the next
pass; the pre-ECO database was 222 ps better.

The scan shift simulation of the top's final netlist (``make scan-shift LEVEL=mtr_top
SCAN_SIMULATOR=verilator``, the partitions' final netlists inside) passes through all 20 chains,
every element in place.

Sign-off of the top's final database (``signoff run signoff/mtr_top.toml -j 8 --record``, clean
checkout of 0e3bc92, whose flow and constraints are d6d3f47's with the crossing entry fixed; the
run was still in its clocks, DRC and mutant groups at the end of this record):

.. code-block:: text

   PASS  lock, design, size, structure, equiv, crossings, placement, lvs, bench, coverage, grid,
         parasitics, corners, power, macros
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 243 pins over; worst u_banks/u_bank1/_3129_/A2 0.7188 ns (at most 0.32)
         fail slew/func/TT: 52 pins over; worst u_merge/_10695_/B2 0.6367 ns
         fail slew/func/FF: 28 pins over; worst u_merge/_10695_/B2 0.5991 ns
   OPEN  slack        34 of 42 items passed
         fail setup/func/SS: -0.56451 ns, u_banks/u_bank1/command_entry[32]_reg/QN to
              u_banks/meter_cmd_entry[63]_reg/D; 291 of 23412 endpoints miss
         fail output_setup/func/SS: -0.005078 ns, u_peer3/tx_data[0] to peer3_tx_data[0]; 76 of 208
         fail setup/func/TT: -0.10175 ns, same path; 4 of 23412 endpoints miss
         fail hold/func/FF: -0.002259 ns, u_merge/pair_sum_low[54]_reg/QN to
              u_merge/merge_op_sum[57]_reg/D; 4 of 23364 endpoints miss
         fail output_hold/shift/SS: -0.025549 ns, u_peer0/tx_fwd to peer0_tx_fwd; 35 of 212 miss
   FAIL  ir           2 of 3 items passed
         fail pending/*: nothing fails under the pending row mtr_top:ir: remove the row
         (VDD 1.97%, VSS 1.93%; the row is already removed at HEAD)

Against the trial before the ECO, the ECO cleared the shift-mode hold at the bridge's
synchronizer and all functional hold but four endpoints by 2.3 ps at FF, and made setup at SS
worse (-147.0 to -564.5 ps, 61 to 291 endpoints) and slew too (188 to 243 pins at SS): its
threshold-voltage swaps to RVT on hold paths, guarded by the setup at FF alone, slowed drivers of
long nets at SS. The TX output setup (-5.1 ps without credit) and the forwarded clock pins'
shift-mode output hold (-25.5 ps) are unchanged by the ECO, which leaves the TX pins alone.

The rest of that run:

.. code-block:: text

   OPEN  clocks       9 of 13 items passed
         fail port_skew/func/SS/core_clk: 0.074251 ns (at most 0.04705), u_banks/u_bank1/update_macro_reg/CLK
              at 0.6722, mean 0.5979; 1 of 263 port registers over
         fail slew/func/TT: 79.855 ps (at most 60), u_banks/u_bank4/command_entry[25]_reg/CLK; 72 of 10608 pins over
   FAIL  routing      4 of 5 items passed
         fail rules/Metal_Spacing/M4: 1 ... inst:u_banks/u_bank5/u_sram0/u_macro and net16781 at 251.394 187.692 um
   FAIL  constrained  fail pending/*: nothing fails under the pending row mtr_top:constrained
   FAIL  exceptions   fail paths: 4 of 20 exceptions match no path (constraints/mtr_top_func.sdc:157 to 160)
   FAIL  levels       fail pending/*: nothing fails under the pending row mtr_top:levels
   PASS  mutants, drc, goals, rtl, sdc, gatesim
   SIGNOFF FAIL mtr_top (not signed off): 21 passed; failed: routing, ir, constrained, exceptions, levels;
         open: slack, clocks, electrical

Of the five failed groups, four fail only on entries that the commits after 0e3bc92 already
remove (the ir and constrained pending rows, the four scan exceptions) or that this run shows
stale: levels now passes on the signed-off partition, so its pending row is removed. The fifth is
the one M4 spacing marker at a bank 5 SRAM, listed as ``mtr_top:routing``. Open are slack,
clocks and electrical, each with its figure in the pending list.
