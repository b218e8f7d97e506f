First placement of both levels
==============================

Runs: ``make pnr-peer`` and ``make pnr-top`` at the RTL of commit 47d0a18 (partition netlist of
19:04, top netlist of 19:08), our own OpenROAD stages: floorplan, power grid, scan flop swap,
timing-driven global placement, detailed placement with repair. Figures at the slow corner with
5% OCV and the SDC's uncertainty, ideal clocks and placement-estimated parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - mtr_peer
     - mtr_top
   * - Die
     - 82.8 x 147.2 um
     - 394.0 x 220.3 um (1.79:1)
   * - Utilization (check script)
     - 54.9%
     - 54.9% of the core less partitions
   * - Scan flops swapped
     - 5,389
     - 10,153
   * - core_clk WNS / TNS
     - -91 ps / -13.4 ns
     - -260 ps / -50.4 ns
   * - Hold WNS
     - +11 ps
     - +11 ps
   * - Trial global route overflow
     - 0
     - 0 (after extra iterations)
   * - Stage time, global placement
     - 104 s
     - 929 s

Neither level is within 5% of the period (WNS at least -47 ps) yet.

* mtr_peer: the worst path is the RX framer's CRC-32, 64 bits a cycle through about 11 XOR
  levels (``u_rx_framer/crc_state[26]_reg`` to ``crc_state[5]_reg``, -91.2 ps). The cure is to
  take the data-only part of the XOR tree into the cycle before, which leaves only the 32-bit
  state recurrence in the loop.
* mtr_top: the worst path is the one-cycle bank arbitration, from ``u_banks/command_pending_reg``
  through bank select, the router's grant (fanout 7, 257 ps slew) and the issue logic into the
  write-buffer reservation ``u_bank1/u_write_buffer0/held[2]_reg`` (1,145 ps against 885 ps).
* The TX window and the top's PHY port paths (-133 to -161 ps) are judged with ideal clocks and
  mean nothing before the clock tree is built.

The first global placement of the top did not converge (overflow held near 0.68 for 5,000
iterations, WNS -25.8 ns) with the standard cells packed into the bank strip. The floorplan and the
placement settings were changed before the run recorded here, which converged; its global
placement ended at -1,227 ps before the repair in detailed placement. The layout pictures are
mtr_peer_placed.png and mtr_top_placed.png beside this record.

The floorplan check (``scripts/check_floorplan.tcl``) passes on both levels: utilization,
halos, keep-outs, partitions in a row with 10.1 um channels, die aspect, SRAM orientation, pin
sides and order, routing layers and the scan swap. Scan chains are not stitched yet, and the
partition views for the top come from the placed, not routed, partition, so the top's figures are
estimates.
