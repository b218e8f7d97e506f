Tenth pass: setup swaps after the ECO, the scan stitch's synchronizer tail, TX pins in shift mode
==================================================================================================

Runs of this record:

* **Ninth pass, finished and signed off**: ``make pnr-peer pnr-top`` at commit c40fbce in the
  build folder that held the ninth pass's stages through the ECO, then ``signoff run
  signoff/mtr_top.toml -j 8 --record``.
* **Ninth pass with setup swaps**: a copy of that build folder, ``make pnr-top`` at commit
  c2afc13, which adds the setup swap stage between the ECO and the finish stage, then ``signoff
  run signoff/mtr_top.toml -j 6 --record`` (SIGNOFF FAIL, 22 passed), and a second full run at
  commit b5012c8 with the shift constraints of 7f8c12c and the pending list of this record.
* **Tenth pass**: the top from its scan stitch at commit 2481c44 (below), in a third copy.

The partition is the eighth pass's, as signed off again on the ninth pass's rewritten GDS
(SIGNOFF PASS, 28 checks, runs/route_ninth.rst); its stages did not run again. Its finish stage
ran once more because the finish script now takes its start database from the flow, and gave
the same views, so the top kept its floorplan through their digest.

Ninth pass: finish and sign-off
-------------------------------

The previous session had stopped in the finish stage's SPEF write. The final database, DEF and
netlist were complete, but ``6_final.spef`` ended in mid-line at line 4,580,341, and ``make``
took the stage as done because its database was newer than its input. The SPEF was extracted
again from the final database with the finish stage's own commands; sign-off extracts its own
and did not read it. Our own checks and the hand-off read it, and stopped on its syntax error
until then.

Sign-off (``SIGNOFF FAIL mtr_top: 23 passed; failed: crossings, ir; open: routing, slack,
clocks, electrical``):

.. code-block:: text

   OPEN  slack        37 of 42 items passed
         fail setup/func/SS: -0.13706 ns, u_boundary0/merge_data[89]_reg/QN to
              u_merge/pair_sum_low[100]_reg/D; 57 of 23412 endpoints miss, by 1.815 ns in all
         fail output_setup/func/SS: -0.00559 ns, u_peer3/tx_data[0] to peer3_tx_data[0]
         fail output_hold/shift/SS: -0.025682 ns, u_peer3/tx_fwd to peer3_tx_fwd; 82 of 212 miss
              (and at TT -17.5 ps, FF -11.2 ps)
   OPEN  electrical   slew/func/SS: 35 pins over; worst u_banks/wire15174/A 0.5083 ns
                      (2 pins at TT and at FF; capacitance met)
   OPEN  clocks       slew/func/TT: 100.72 ps (at most 60), u_merge/snapshot_data[74]_reg/CLK;
                      52 of 10608 pins over; port skew met at every corner
   OPEN  routing      rules/Metal_Spacing/M4: 2, at u_banks/u_bank5/u_sram0/u_macro
   FAIL  ir           drop/VDD 1.966 %, drop/VSS 1.9319 % (at most 2): both pass, and the
                      pending row is stale
   FAIL  crossings    synchroniser/u_bridge.request_reg: stage 1 of 2
                      (u_bridge.u_fab_sync.stage[0][0]_reg) must feed one flip-flop of its own
                      clock and nothing else, and feeds scan_out[19], u_bridge.u_fab_sync.data_out[0]_reg
   figures: power_mw=160.54 setup_slack_ns=-0.13706 hold_slack_ns=-0.025682

Against the ECO rerun of runs/route_ninth.rst (the eighth pass's tree and grid): setup at SS
-137.1 against -211.6 ps on 57 endpoints against 79; the AHB inputs' shift hold at SS (-16.8 ps)
is met; slew over the limit on 35 pins at SS against 104; port skew met (59.6 ps against 47 ps
before); static drop 1.97% against 2.42%, so the grid's halo change holds; clock-pin slew
100.7 ps on 52 pins against 109.1 ps on 31. Levels passes on the partition's run of the rewritten
GDS, and power counts the partitions (160.54 mW).

Crossings is a new failure. The scan stitch keeps a synchronizer's first stage off a chain's
end, but its test asked for the instance's module, and the flat netlist gives every cell the
top module: it never matched. On this pass the fab_clk chain's order happened to end on
``u_bridge/u_fab_sync/stage[0][0]``, whose output then fed ``scan_out[19]`` besides its second
stage. The test now reads the stage from its name under a synchronizer instance, and a chain that
ends on one takes the nearest other element as its last (commit 30b2762). Run again on the ninth
pass's tree, chain 19 ends on ``u_bridge/response_rdata[4]``; on the partition's tree the stitch
gives a byte-identical database.

Setup swaps after the ECO
-------------------------

The worst paths after the ECO run through long merge-array wires: on the worst one, two wire
buffers and an INVx1 driving nine loads take 318 ps, an OR4x2 and two BUFx12f repeaters 241 ps,
and most of its cells are RVT or LVT. The launch clock is 87 ps later than the capture clock,
less 31.8 ps of common path. Resizing or buffering would need the wires routed again, which
moved setup by 28 ps in the ECO's last round alone. A threshold swap keeps every wire.

The new stage (``flow/pnr/eco_setup.tcl``, top only, five sessions) starts from the ECO's final
database:

1. extraction of the routed wires;
2. at SS in functional mode, the data-path cells of every path below +5 ps, from the endpoint
   back to the launching register, become the SLVT cell of the same size, where the cell's
   output holds at least 25 ps of hold slack at SS; passes repeat on the new paths;
3. to 5. at FF in functional mode, at FF in shift mode and at SS in shift mode, every swapped
   cell whose output reads under 10 ps of hold goes back.

From its logs on the ninth pass:

.. code-block:: text

   setup swaps, pass 1: 76 endpoints below 5.0 ps, 367 cells swapped to SLVT, 0 paths without a cell left
   setup swaps, pass 2: 6 endpoints below 5.0 ps, 27 cells swapped to SLVT, 0 paths without a cell left
   setup swaps, pass 3: 1 endpoints below 5.0 ps, 0 cells swapped to SLVT, 1 paths without a cell left
   setup swaps (fast): 394 of 394 swaps kept, 0 undone for func hold at FF
   setup swaps (fast_shift): 394 of 394 swaps kept, 0 undone for shift hold at FF
   setup swaps (slow_shift): 394 of 394 swaps kept, 0 undone for shift hold at SS

The timer's worst-slack report after the swaps read -1,309 ps and TNS -268.6 ns in the same
session, while a fresh session on the written database read -9.2 ps on one endpoint; the stage
now reads its figures from the paths (commit 2481c44). The same commit adds a slew step: the
driver of any data pin over 300 ps at SS becomes SLVT under the same hold guard. On the ninth
pass's ECO database it swapped 15 drivers and left 18 pins over 300 ps against 47 (a trial run of
the session in a scratch folder); it goes into the tenth pass.

The final netlist is the ninth pass's with 394 cells of another threshold voltage and the fillers
beside them; with the threshold suffix taken off, the two netlists are the same text. The kit's
RVT, LVT and SLVT Liberty files give the same function for each swapped cell, and the LEF pins
come in the same order. SLVT cells are 16.75% of the top's 73,109 cells (16.21% before).

Sign-off of the ninth pass with setup swaps, first run (``SIGNOFF FAIL mtr_top: 22 passed;
failed: rtl, crossings, routing, ir; open: slack, clocks, electrical``):

.. list-table::
   :header-rows: 1

   * - Item
     - Ninth pass
     - With setup swaps
   * - Setup at SS (func)
     - -137.1 ps, 57 endpoints, TNS -1.815 ns
     - -8.3 ps, 1 endpoint (``u_banks/u_bank1/result_command_reg`` to
       ``u_banks/meter_cmd_entry[63]``)
   * - Setup at TT, FF; hold in both modes at every corner
     - met
     - met
   * - TX output setup at SS, shift output hold at the TX pins
     - -5.6 ps; -25.7 ps at SS
     - the same
   * - Slew over 320 ps at SS / TT / FF
     - 35 / 2 / 2 pins
     - 28 / 2 / 2 pins
   * - Power (workload, TT)
     - 160.54 mW
     - 160.55 mW
   * - rtl
     - pass
     - fail: 4 of 10,590 registers unmatched (below)

The last endpoint's path has every data cell in SLVT already: an AO22x1 and a BUFx2 drive long
wires there (157 and 120 ps), which only sizing or buffering can shorten.

The rtl check failed on four registers whose names differ from the RTL's
(``u_epoch.timer_expired``, ``u_merge.drained``, ``u_merge.step_pipe[10]``,
``u_regs.register_rdata[31]``), listed as unmatched, and in this run sixteen SRAM write-data
inputs were undecided. The machine was running a second sign-off and a detailed route at the
time, with a load of about 16.5 on 15 cores. ``signoff run signoff/mtr_top.toml --only rtl``
on the same files, in a folder of its own, passes (7 of 7 items, 57 of 34,219 compare points on
20,000 random cycles). The check's verdict on an unchanged netlist therefore changed between
runs. We list this here rather than on the pending list, since a row that nothing fails under
fails sign-off in turn.

Own checks on the ninth pass with setup swaps (``make -k clock-insertion flat-timing lane-report
LEVEL=mtr_top`` at c2afc13; the lane document names the run c2afc13-dirty because the sign-off's
record had rewritten runs/signoff.csv in that checkout):

.. list-table::
   :header-rows: 1

   * - Item
     - ECO rerun on the eighth pass's tree (runs/route_ninth.rst)
     - Ninth pass with setup swaps
   * - core_clk insertion, flat at SS
     - 483.7 to 671.3 ps, skew 187.6 ps (126.1 ps at FF)
     - 497.2 to 640.6 ps, skew 143.4 ps (99.6 ps at FF); SRAM clocks 414.0 to 543.7 ps
   * - Flat setup at SS
     - -351.0 ps (86 endpoints), at a scan entry latch
     - -44.4 ps (3 endpoints), at ``u_peer0/u_tx_fifo/memory[3][34]_reg/SI`` (below)
   * - Flat hold at SS / FF
     - +8.8 ps / +2.3 ps
     - +7.9 ps / +3.2 ps
   * - TX window, all four placements, SS / FF, with credit
     - -33.9 / +24.3 ps
     - -33.9 / +24.3 ps (-104.5 and +69.8 ps without credit)
   * - RX lane budget, spread
     - -72.5 ps, 11.9 ps
     - -72.2 ps, 11.9 ps

The flat run now excepts the D pins of the partitions' scan entry latches in functional mode, and
proves on every run that each latch's output reaches only scan inputs whose scan enable is held
at 0 (commit 6ad8f44; a planted fault, scan_en held at 1, is caught). Its worst endpoint is now
another scan-only path: from the top's ``scan_in[2]`` port, with 282 ps of input delay, through
the top's stitch into the first flop of a partition's core_clk chain, which has no entry latch.
The third failing endpoint is the top's own miss of sign-off. A further exception through the
latches' outputs was tried and removed only paths that met.

Second full run of the ninth pass with setup swaps (``signoff run signoff/mtr_top.toml -j 6
--record`` at commit b5012c8, which has the shift constraints and this record's pending list;
it renewed runs/signoff.csv):

.. code-block:: text

   PASS  lock, design, size, structure, equiv, placement, coverage, bench, power, grid, lvs,
         parasitics, corners, gatesim, ir, macros, rtl, exceptions, constrained, sdc, mutants,
         drc, levels, goals
   OPEN  crossings, routing, slack, clocks, electrical (every failing item on the pending list)
   figures: power_mw=160.55 setup_slack_ns=-0.008326 hold_slack_ns=0.003464
   SIGNOFF OPEN mtr_top (not signed off): 24 passed; open: crossings, routing, slack, clocks,
         electrical

The rtl check passes in this run, and the shift output hold at the TX pins is met at every
corner; hold is +3.5 ps at worst.

TX pins in shift mode
---------------------

The shift output hold misses at the TX pins come from the partition's timing view, written in
functional mode: it has arcs from core_clk to every TX lane and to the forwarded clock, which the
partition's pin gates hold low while scan_mode is high. The top's shift constraints now hold
those view pins at 0 by case analysis (commit 7f8c12c); the bench's shift run checks every
transmit pin low on entry, on exit and at every pin change. A partial run of sign-off's slack,
exceptions, constrained, sdc and clocks checks on the ninth pass with setup swaps, with that
line, passes the shift output hold at every corner and the three constraint checks; slack
keeps the two functional items above.

Tenth pass
----------

The top was built again from its scan stitch at commit 2481c44 with the synchronizer fix, the
setup swaps and the slew step. The partition's stitch stage script changed as well, but the same
script run on its tree gave a byte-identical database and chain list, so its stamp was set to the
new digest with its old date and the partition did not run again. This pass's ECO started before
the shift constraints of 7f8c12c, so its stamp differs from the checkout's, and ``make`` at a
later commit runs its ECO again.

From its logs: the restitched chain 19 ends on ``u_bridge/response_rdata[4]``. The balance on the
global routes read the partition pins at 260.2 to 290.1 ps and the top's leaves at 478.8 to
611.0 ps, set its target to 555.0 ps, and left the pins at 289.8 to 296.4 ps and the leaves at
530.0 to 607.6 ps, with 78 clock pins over 60 ps of slew at SS (worst 117.9 ps). Setup at SS
before the ECO was -105.4 ps (ninth pass -116.6 ps).

The ECO, from its session logs:

.. list-table::
   :header-rows: 1

   * - Step
     - Ninth pass
     - Tenth pass
   * - Round 1 and 2 swaps
     - 2,370 (51 undone at SS) and 397 cells (68 undone)
     - 2,555 (44 undone at SS) and 382 cells (88 undone)
   * - Electrical repair at SS
     - 185 buffers, 24 cells resized
     - 185 buffers, 23 cells resized
   * - Round 3 and 4 hold buffers
     - 641 and 663
     - 898 and 684
   * - Setup at SS ahead of round 4's route
     - -110.0 ps
     - -57.5 ps, TNS -0.62 ns
   * - Setup at SS after round 4's route of every net
     - -138.4 ps, TNS -1.87 ns
     - -254.6 ps, TNS -3.77 ns

Round 4 routes every signal net again along its global route, and on this pass the new wires
cost 197 ps against 28 ps on the ninth. The setup swaps then swapped 574 cells on the failing
paths in eleven passes and 11 drivers for slew, reading -32.9 ps on 3 endpoints before the hold
guard; the guard at FF undid 89 swaps in functional mode and 2 in shift mode, so setup after the
stage is worse than that figure.

A partial sign-off of the tenth pass (``signoff run signoff/mtr_top.toml --only
slack,electrical,clocks,crossings,routing`` in a folder of its own, at commit 99f6310 with the
shift constraints) read (SIGNOFF FAIL, 0 passed; failed: crossings; open: routing, slack, clocks,
electrical):

.. code-block:: text

   FAIL  crossings    6 of 7 items passed
         fail pending/*: nothing fails under the pending row mtr_top:crossings: remove the row
   OPEN  electrical   slew/func/SS: 10 pins over; worst clone_1_u_merge/_11123_/SE 0.5675 ns
                      (3 pins at TT, 1 at FF)
   OPEN  slack        fail setup/func/SS: -0.031949 ns, u_boundary2/merge_good_reg/QN to
                           u_merge/pair_sum_high[67]_reg/D; 3 of 23412 endpoints miss
                      fail output_setup/func/SS: -0.01981 ns, u_peer1/scan_out[3] to scan_out[7];
                           81 of 208 endpoints miss

Its last two checks then read:

.. code-block:: text

   OPEN  clocks       slew/func/TT: 118.7 ps (at most 60), u_merge/snapshot_data[74]_reg/CLK;
                      59 of 10608 pins over
   OPEN  routing      rules/Metal_Spacing/M2: 1 and rules/Metal_Spacing/M4: 1, both between
                      u_banks/u_bank5/u_sram0/u_macro and u_banks/u_bank4/net20890 at x = 251.4 um

So the synchronizer fix holds: crossings passes on the restitched top. The routing markers sit
at the same SRAM's west edge (x = 251.4 um) on the eighth, ninth and tenth passes. Setup at SS
is -31.9 ps on 3 endpoints, against -8.3 ps on the ninth pass with swaps, because round 4's route cost this
pass 197 ps. The worst output setup is now a scan output, timed in functional mode through the
partition's view, at -19.8 ps. The tenth pass is not signed off.

What the passes show for the next one:

* Routing every net again in the ECO's last round cost setup 28 ps on one pass and 197 ps on
  the next. Routing only the nets that the ECO changed, or keeping the wires of the
  timing-critical nets, would keep the swaps' work.
* The last setup misses have SLVT cells throughout and need sizing of drivers of long wires,
  which the swap stage cannot do without a route.
* Clock-pin slew at TT is over 60 ps on about 50 leaf pins, on leaf nets of up to 30 fF that the
  balance measured on global routes; the balance should split such leaves.
