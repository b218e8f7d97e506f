Partition, second full sign-off
===============================

Run: ``signoff run signoff/mtr_peer.toml -j 5 --record`` on the partition of
route_peer_second.rst (flow of commit a495515), about 75 minutes with layout runs beside it. The
verdict was SIGNOFF FAIL: 21 checks pass; routing, drc, lvs and record fail only because their
pending rows no longer cover a miss, and the rows are removed; electrical fails on one pin; slack,
clocks and gatesim stay open. The run wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Verdict
     - What it found
   * - lock, design, size, structure, placement, equiv, rtl, crossings
     - pass
     - 20,711 cells at synthesis, 19,424 logic cells, 5,394 registers; the final netlist with the
       ECO's swaps proved equal to the synthesized one; the crossing entries and the unread
       register-bus bits are listed
   * - bench, coverage, mutants, goals
     - pass
     - on the RTL, with the bench of commit 3a37595
   * - constrained, exceptions, sdc, corners, parasitics
     - pass
     -
   * - power, ir, grid, macros
     - pass
     - 18.1 mW on the workload (10.98 mW of it the two macros' figure), static drop 0.29% (2.1
       mV) against 1%; the grid passes once the final stage connects the dont_touch cells
   * - routing, drc, lvs
     - pass
     - 0 router violations, 138,315 um of wire; 0 DRC errors; LVS clean (no device extraction
       in ASAP7, metal traced to the cells' pins)
   * - electrical
     - fail
     - one pin over the slew limit: ``merge_data[6]_reg/D``, 321.7 ps against 320 ps at SS
   * - clocks
     - open
     - clock-pin slew of the divider flop 61.1 ps at TT against 60 ps: its clock pin now hangs
       on the partition pin's net, 90 um from the pin. Port skew passes with the two
       ``[[timing.offset]]`` entries
   * - slack
     - open
     - 38 of 45 items pass; the misses are below
   * - gatesim
     - open
     - every run fails at core cycle 1: the bench took a verdict of random register values
       before reset for a debit. Fixed in the bench after this run (verdicts count from the
       first reset release); the rerun below passes

The timing misses::

    output_hold/func/SS   -1.7 ps   tx_div root mux to tx_data[17]; 7 of 216 endpoints
    hold/shift/FF         -9.3 ps   u_rx_fifo/read_gray[0] to u_read_sync first stage; 5 endpoints
    removal/shift/TT, FF  -5.0, -14.7 ps  link_request_n to the RX reset synchronizer
    output_hold/shift     -180 (SS), -131 (TT), -103 (FF) ps at the TX pins

Functional setup at every corner and functional hold at FF now pass; the TX window's setup side
passes, and its hold side misses by 1.7 ps on 7 lanes (it missed by 8.6 ps on 28). The shift-mode
TX misses are the lanes switching on the scan clock's edge through the mux select, ahead of the
registers' mean arrival against which the specification counts every port. The shift-mode hold
and removal misses are on paths where the ECO had no cell left to swap to RVT: they need hold
buffers, and a hold buffer needs a new detailed route.

Own scripts on the same database (``make clock-insertion lane-report flat-timing LEVEL=mtr_peer``):
core_clk insertion 333.0 to 381.4 ps from the pin at SS, skew 48.4 ps (29.2 ps at FF); the
SRAM clocks at 296.4 ps lie below the partition's share of the window (330 to 430 ps, an
estimate), 45 ps ahead of their registers as the plan sets; RX lane budget -86.9 ps, spread
11.8 ps, rx_fwd insertion 110.6 ps at SS; TX window -63.7 ps on lane 17 against +-62 ps at SS
(fails by 1.7 ps) and -41.8 ps at FF; flat timing passes everything but tx_fwd hold at SS
(-1.7 ps). The scan shift simulation (``make scan-shift LEVEL=mtr_peer``) passes all four chains.

Gate-level rerun
----------------

``signoff run signoff/mtr_peer.toml --only gatesim -j 4 --out build/signoff/peer_gatesim`` with the
bench of the next commit, on the same netlists: 16 of 17 items pass, every run of the bench on
the synthesized and on the final netlist from random starts; the one failing item asks to remove
the pending row, which is removed.
