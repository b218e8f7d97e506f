Fourth pass: the partition's ECO with clock wires kept, and the top from its new synthesis
=========================================================================================

Runs: ``flow/pnr`` at the commits of this record's changes, thread counts as in
``flow/pnr/pnr.mk`` (four, eight for the detailed router), except where a run names its own.

Changes and their causes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Miss
     - Cause found
     - Change
   * - Partition: 26 RX capture clock pins at 64.9 ps of slew at TT after the third pass
     - The ECO's last round destroyed the clock nets' wires with the rest and routed them
       again from their guides.
     - The last round routes every signal net again and keeps the clock wires.
   * - Top: static drop 7.47% VDD, 4.07% VSS (own ``make top-drop``)
     - The worst cells stood in the two rows above each partition that no M5 strap
       crosses (the core straps stop at the partition grid's halo, 149.83 um against the
       partitions' edge at 148.23 um); and the bump current ran up to 20 um along one
       1.6 um M9 strap to the next M8 crossing, so the partitions' supply pins read 2.95%.
     - Those rows are blocked and their 21 tap cells removed; M8 and M9 are dense straps of
       1.8 um, VDD and VSS every 4 um (the kit's widest is 2 um), and carry no signals.
   * - Top, shift mode: hold -480 ps at the bridge's core synchronizer, -229 ps at the AHB
       outputs
     - Both root muxes pass the scan clock in shift mode; the fabric registers sat 160 ps
       from their root and the core registers 630 ps from theirs.
     - A delay section behind the fabric root mux brings the fabric registers to the core
       registers' mean (17 BUFx4 on this pass: 573.5 ps against 566.8 ps, placement
       estimate). fab_clk's ports count from its own mean arrival and its crossings carry no
       clock latency, so functional margins do not move.
   * - Top: hold at FF at the boundary registers fed from the partitions
     - Routed, the top's registers came 88 ps later than the tree's estimate, the partitions'
       67 ps later, so the top's boundary registers were clocked about 45 ps after the
       partitions'.
     - The top's tree target is 545 ps in place of 590 ps.
   * - Top: functional setup -1.31 ns at SS after the third pass's ECO
     - The shift-mode round's setup guard read shift-mode slack only; its buffers at D pins
       and on scan input paths cost functional setup.
     - The functional round writes its setup slack at every endpoint within 500 ps, and the
       shift round leaves endpoints whose functional slack would fall below the guard.
   * - Top: repair at global route stopped with GRT-0183 inside ``repair_timing -hold``
       (u_boundary1/_029_, then u_banks/u_bank1/_0080_)
     - A fault of this OpenROAD version in the incremental reroute region's 3D maze route.
     - The session starts again from the same database with placement parasitics and routes
       every net afresh at its end; its hold repair then found 95 endpoints (1,340 with the
       global route's parasitics), which the ECO takes on the routed wires.

Partition
---------

The partition keeps its third-pass layout up to the ECO's second round (``5_eco_2.odb``); the
stages up to global route were run again by make after a change to the shared tree script that
leaves the partition's branch as it was. Rounds 3 and 4 ran again with the new last round:

* round 3: 7 buffers on 4 nets for slew, 62 hold buffers, as before;
* round 4: 8 hold buffers, ``u_tx_serializer/u_tx_root/_3_/Y`` left (RSZ-3017, the scan clock
  as data); every signal net routed again with the clock wires kept: 0 violations after five
  passes (6,030, 601, 366, 3, 0), 23.5 minutes at four threads.

The LEF is unchanged byte for byte; the Liberty tables differ from the third pass's by at most
7.4 ps (SS), 5.2 ps (TT) and 6.1 ps (FF).

Sign-off, full run with ``--record`` (``signoff run signoff/mtr_peer.toml -j 3 --record``,
2 h 15 min): SIGNOFF OPEN, 26 checks pass, open slack and clocks.

* clocks: one pin over the slew limit, ``u_tx_serializer/divider_reg/CLK`` at 61.7 ps against
  60 ps at TT (1 of 5,394); the 26 RX capture pins of the third pass are under the limit.
* slack: functional TX window hold -1.9 ps on 7 of 216 lane endpoints at SS; shift-mode TX
  output hold -176 ps at SS (34 of 218), -129 ps at TT, -102 ps at FF.
* power 18.10 mW, drop 0.29% (2.06 mV), mutants 96.7% and 85% of control, setup +13.4 ps.

Own checks (``make clock-insertion lane-report flat-timing scan-shift LEVEL=mtr_peer``):
insertion 333.1 to 380.2 ps, skew 47.1 ps (SS), SRAM clocks 296.1 ps against the own window of
330 to 430 ps; flat SS setup met on every clock, hold met but tx_fwd -1.9 ps (7 lanes); FF hold
met; lane report at SS: RX budget -86.7 ps, spread 11.5 ps, rx_fwd insertion 110.5 ps, TX
window -63.9 ps against +-62 ps (FAIL), at FF all pass; scan shift through four chains passes.

The partition's timing view and chain 1
---------------------------------------

The top's scan_out[1], [5], [9] and [13] have no arcs, because the partition's view leaves
the chain-1 (tx_div) registers without a clock. A trial view with tx_div created in the view's
constraints (third-pass database, SS) still wrote no arc for scan_out[1]: the view writer keeps
only arcs to and from the ports' own clocks, and the divided clock starts inside. The same
trial dropped the arcs of all 34 TX pins, which then read the clock as data. One view cannot
carry both, and the pending row stays.

Top: function group
-------------------

``signoff run signoff/mtr_top.toml --only design,bench,coverage,mutants -j 3`` on the frozen
RTL: design 14 of 14, bench 18 of 18 runs (40 minutes), coverage 98.2% of lines and 97.2% of
branches, mutants 86.7% (26 of 30) and 90% of control (18 of 20), 72 minutes. Survivors: the
AHB slave's reset response (``core_in_reset && !identifier``), the TX framer's item compare
(u_peer3), the merge array's ``merge_op_step[4]``, a constant of the RX ready synchronizer
(u_peer1), bank 7's ``update_valid`` and bank 4's write-buffer release (``available_pair``).

After the bench's new checks (the minimum run's AHB transfers at the first fab_clk edges after
core_rst_n rises, and the new banks run), the same command
(``--out build/signoff/top_function5``): bench 19 of 19, coverage unchanged, mutants 90% (27 of
30) and 100% of control (20 of 20), 52 minutes. Left: the TX framer's item compare (u_peer3),
the merge array's ``merge_op_step[4]`` and a constant of the RX ready synchronizer (u_peer1).
``merge_op_step`` is read by the banks' merge queues only with ``merge_op_valid``, the cycle
after ``sum_valid``; the mutant changes the held value only in cycles with neither
``sum_valid`` nor ``epoch_start``, and a sweep ends only once the merge array is drained, so no
test reaches it. The other two have no new test yet.

Top
---

The top was synthesized again with register arrays mapped to flip-flops first (56,160 cells,
7,578.1 um2 of standard cells) and laid out from it, with the partition's fourth-pass views from
the clock tree on (placement read the third pass's, whose LEF is the same).

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Grid
     - 21 tap cells removed from the blocked rows above the partitions; bump sources unchanged
   * - Placement
     - 1,812 s; utilization 55.4% (placed), channels 10.15 um, SLVT 19.4% of cells
   * - Tree
     - tree 488.1 ps, one BUFx4 of delay section to 566.8 ps (target 545); fabric section 17
       BUFx4 to 573.5 ps; SRAM clocks 519 to 535 ps (target 521.8)
   * - Repair at the tree
     - setup +14.6 ps, hold +4.3 ps at SS (estimate); 2,343 hold buffers at FF
   * - Global route and repair
     - 0 overflow before repair; GRT-0183 inside hold repair at FF, fallback session with
       placement parasitics (63 hold buffers); GRT-0183 again at the end of the SS session,
       full route with 64 overflowing edges left; setup -46.4 ps, hold -19.4 ps at SS
   * - Detailed route
     - 0 violations after six passes (30,309, 6,011, 4,834, 167, 16, 0), 4,105 s at eight
       threads
   * - ECO round 1, 2
     - 2,305 and 16 cells to RVT; hold at FF -47.95 to -40.74 ps, 472 endpoints left
   * - ECO round 3
     - 228 buffers on 431 nets for slew, 651 hold buffers (971 on the third pass), two
       endpoints left for setup; functional setup of 3,081 endpoints written
   * - ECO round 4
     - 28 hold buffers (246 on the third pass), none on a clock pin; scan_out[0], [4], [8]
       and [12] left (driven straight from a partition pin); full route of the signal nets,
       0 violations after eight passes, 4,596 s
   * - Final
     - 70,202 um2 of cells, 82% of the core; 3,250 kit hold buffers, 679 of them from the ECO

Correction (runs/route_fifth.rst): the cause below was misread. The round's buffers for the TX
forwarded-clock ports were put at the scan_clk input buffer's output pin, which moved that driver
onto the first buffer's net; equal names played no part. As first recorded:

A defect of the ECO remains in this layout: ``insert_buffer`` appends a number to the names it is
given, and two of round 4's names came out equal (``eco4_hold_net_616770``), so the output of
the scan_clk input buffer ``input289`` and that of a hold buffer are one net, and the hold buffer
``eco4_hold_216767`` has an undriven input. The scan clock does not reach the registers: our scan
shift simulation fails on all 20 chains, and sign-off's structure check fails on two drivers, one
undriven pin and scan_clk unread. The flow's names now end in a separator; the layout was not
built again in this session.

16 cells stand in the rows above the partitions that the grid script blocks and whose taps it
removed (sign-off placement: u_boundary3/peer_config_addr[6]_reg 94.2 um from a tap). Which
stage placed them there was not traced.

Own checks on the final netlists (``make clock-insertion lane-report flat-timing
LEVEL=mtr_top``, ``make top-drop`` as ``scripts/top_drop.tcl``, layout figures, scan shift):

.. list-table::
   :header-rows: 1

   * - Check
     - Third pass
     - Fourth pass
   * - Static drop, VDD / VSS
     - 7.47% / 4.07%
     - 2.13% / 2.37% (worst at the west edge, u_banks/u_bank0, and at a delay buffer of the
       core tree); partitions' pins plus their own 2.34% and 2.42% (pass, 3%)
   * - Top power at TT
     - 65.4 mW
     - 66.7 mW
   * - core_clk insertion, skew (SS)
     - 569.4 to 779.9 ps, 210.5 ps
     - 525.5 to 738.2 ps, 212.7 ps (151.2 ps at FF); SRAM clocks 476.9 to 602.5 ps
   * - RX: budget, spread, rx_fwd insertion (SS, worst placement)
     - -599 ps, 66 ps, 613 ps
     - -64.6 ps, 67.5 ps, 110.8 ps (pass)
   * - TX window (SS / FF)
     - +125 ps / +86.7 ps
     - +124.4 ps / +88.3 ps, and -115.1 ps on u_peer0's valid lane at SS
   * - Flat setup, core_clk (SS)
     - -1,309.6 ps
     - -893.5 ps, 176 endpoints; tx_div -285.8 ps (u_peer0, one endpoint), tx_fwd -51 to -62 ps
   * - Flat hold, core_clk (SS)
     - -40.9 ps
     - +16.6 ps; tx_fwd -46 to -53 ps (the TX window)
   * - Scan shift
     - no record
     - FAIL on 20 of 20 chains (the ECO's short above)

Top sign-off
------------

``signoff run signoff/mtr_top.toml --only rtl`` on the fourth pass's layout: the RTL match
passes (every listed register pairs with its RTL register), 536 s; its pending row is removed.

``signoff run signoff/mtr_top.toml --only lock,size,equiv,rtl,structure,crossings,placement,
macros,grid,routing,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,
exceptions,levels,gatesim -j 4 --record`` had reported, when this record was written: lock,
equiv, crossings, LVS and grid pass; size open (51,679 logic cells against 48,000); structure
fails (the ECO's name clash) and placement fails (16 cells far from a tap). Slack, clocks,
electrical, routing, gatesim and the rest had not finished, and DRC was not run on this layout;
their rows keep the third pass's figures. runs/signoff.csv keeps the top's earlier figures.

Slack then finished (27 of 36 items): functional setup -893 ps at SS on 162 endpoints, the worst
from ``u_bridge/register_address[8]`` to ``u_regs/register_rdata[14]``; output setup -11.6 ps on
18 TX pins; functional hold met at SS and TT, -4.8 ps at FF on one endpoint; shift-mode hold
-71.8 ps at the partitions' RX inputs (132 of 136). The shift-mode misses at the bridge's core
synchronizer (-480 ps) and the AHB outputs (-229 ps) of the third pass are gone with the fabric
delay section.
