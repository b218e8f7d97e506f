Top level, second pass to GDS
=============================

Run: the top's stages of ``flow/pnr`` on the RTL of commit e77e09d (55,703 cells at synthesis),
four threads a stage and eight for the detailed router, run stage by stage with make's commands
in a folder of its own while the partition's final pass was still running. Floorplan,
placement, clock tree and the clock-tree repair read the partition's views of its first routed
pass; global-route repair read those of the intermediate pass of runs/route_peer_second.rst;
the detailed route, the ECO, the final stage and sign-off read the final partition's. The
partition's pins and outline are the same in all three, so only the timing arcs differ.

Changes and their causes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Miss in the first pass (runs/route_top_first.rst)
     - Cause found
     - Change
   * - Global route overflow on 3,171 gcell edges (M6 1,353, M4 1,180, M2 604)
     - The band between the partitions and the bank strip was 16 um tall and carries the four
       128-bit delta buses and the snapshot row east and west: horizontal tracks ran out. M7
       was 3.6% used.
     - The bank strip moves up (80% of the spare height below it, was 60%): the band is 20 um.
       Placement is routability-driven at the top. M6 and M7 keep 10% in reserve, M4 and M5
       20% (25% on every layer before).
   * - 8,391 hold buffers after the tree (11,038 in this pass before the next two changes)
     - The far banks' SRAM clocks came from tree levels 100 um and more away and arrived up to
       140 ps late, so every macro input needed about five buffers; and the hold buffers were
       BUFx2, with the kit's delay cells barred.
     - Each SRAM clock takes the nearest tree net whose arrival fits, from every buffered net
       within 60 um; hold repair may use HB1xp67 to HB4xp67.
   * - 245 ps between clock-gate branches
     - The tree builder balanced gated against free branches coarsely.
     - ``-balance_levels`` at the top.
   * - Partition pins 221 ps after the top's pin
     - Trunk buffers every 60 um, 36 to 45 ps a stage.
     - Trunk buffers every 100 um.

Results by stage
----------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Stage
     - Result
   * - Floorplan
     - Core 392.256 x 218.160 um as before; bank strip at y 170.64 um (166.32 before), so the band
       between partitions and strip is about 20 um tall
   * - Global placement
     - 1,667 s with routability (1,525 s without); its own congestion estimate reached the
       target in two routability rounds. core_clk WNS -834 ps before repair (ideal clocks)
   * - Detailed placement
     - Setup WNS -166 ps at SS (ideal clocks, no timing repair yet), in bank 7's write buffer;
       utilization 55.2% by our layout figures (54% +- 2), channels 10.15 um, SLVT 19.5% of cells
   * - Clock tree
     - Partition pins at 207.8 to 208.8 ps (221 ps before); 4 delay-section buffers bring the
       top's registers to a mean of 586.6 ps (target 590, placement estimate). The top's own
       registers spread from 512 to 714 ps (5th to 95th percentile 532 to 698 ps): the
       balanced levels did not close the gap between clock-gate branches. All 16 SRAM clocks
       within 11 ps of their target of 541.6 ps (up to 683 ps before the candidate change)
   * - Repair after the tree
     - FF: 1,703 hold buffers at 1,804 endpoints; SS: 119 setup buffers, 5 hold buffers;
       core_clk WNS -18.9 ps on a scan hop, at placement estimates
   * - Global route
     - 0 overflow after 12 extra iterations (1,884 s with the electrical repair); M2 36.4%, M4
       32.8%, M6 27.1%, M7 3.7% used
   * - Repair on the global route
     - FF: 1,180 hold buffers. The incremental route then stopped at GRT-0183 (heap underflow
       in the 3D maze route) on u_banks/u_bank0/u_merge_queue/_124_ in both sessions; the
       fallback routed every net again in five rounds and left 109 (FF) and 39 (SS)
       overflowing gcell edges. SS: setup WNS -53.6 ps, TNS -0.13 ns at global-route
       estimates after repair, from -257 ps
   * - Detailed route
     - ``PNR_ROUTE_END_ITER=2``: the router stopped after its fourth pass (iterations 0 to 3),
       3,280 s at eight threads, with 4,533 violations left, mostly on M2 (eolKeepOut 1,245,
       Recheck 374, EOL 274, Short 243) and M4 (eolKeepOut 533, Short 249). A first attempt with
       no limit went 29,608, 21,125, 6,027, 4,533 violations over its first four passes, about
       15 to 25 minutes a pass on the shared machine, and was stopped: at that rate it would
       not have ended within the session
   * - ECO
     - Functional mode at FF: 2,029 cells swapped to RVT over ten passes; 710 endpoints stay
       below the 10 ps aim, with no cell left to swap, and the worst hold is -54.6 ps (TNS -6.7
       ns). Most of them (364) are the boundary registers ``u_boundaryN/merge_data`` and
       ``peer_snapshot_data``, whose paths start inside the partitions, where the ECO swaps
       nothing. Shift mode at FF: 84 cells swapped, worst -300 ps
   * - Final stage
     - Fill, extraction, GDS. Setup WNS -2.25 ps at SS by the flow's own report on extracted
       wires
