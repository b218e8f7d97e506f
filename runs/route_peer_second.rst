Partition, second pass to GDS
=============================

Runs: ``make pnr-peer`` on the RTL of commit e77e09d, with the flow changes below; four threads
a stage, eight for the detailed router. An intermediate run (the transmit lanes at their pins,
with the divider still behind a BUFx4) was read by a partial sign-off run and then superseded;
its figures are marked as such.

Changes and their causes
------------------------

The first sign-off run of the partition (runs/signoff_peer_first.rst) left these classes of
misses. Each change below answers one of them.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Miss in the first pass
     - Cause found
     - Change
   * - TX window, setup -8.8 ps and hold -8.6 ps at SS
     - The lane muxes and port buffers sat where placement left them, up to 35 um above their
       pins: the pin wires alone differed by 8 ps between lanes. The shared path from the pin to
       the select buffer (295 ps late) earns no common-path credit, so 5% derates each way take
       about 10% of it.
     - Each lane mux and its port buffer stand in the two rows above the lane's pin, in SLVT,
       and keep size and place through repair. The divider's clock pin hangs on the partition
       pin's net (the BUFx4 ahead of it is gone), the divider is an SDFHx4 and the inverter after
       it an INVx3, both SLVT.
   * - Shift mode: hold from ``scan_in`` -416 ps, RX reset removal -293 ps
     - The tree builder saw the RX root mux's core_clk input (used in shift mode only) as a
       sink and delayed it by 15 buffers (240 ps) to balance the RX registers against
       core_clk's.
     - That input leaves the tree while it is built and returns to the pin's net after.
   * - Hold at FF -0.08 ps on an RX capture path
     - Repair's margin of 4 ps was below the difference between the flow's timing and
       sign-off's.
     - Hold margin 8 ps in the partition before routing; an ECO stage after routing.
   * - Routing checker and DRC: about 8,600 markers; LVS: four M2 shapes missing
     - The final database was written after extraction, which drops the router's patches, and
       decaps were placed after routing.
     - Database and DEF written before extraction, fillers only after routing.
   * - Scan chains 0 and 1 one bit short in the shift simulation
     - Rising-edge flops were stitched ahead of falling-edge ones.
     - Falling-edge flops first in each chain.

Two changes made for the top apply here too: hold repair may use the kit's hold buffers
(HB1xp67 to HB4xp67), and each SRAM's clock buffer takes its source from every buffered net of
the register tree within 60 um, not only the levels above the nearest leaf.

The partial sign-off run of the intermediate layout
----------------------------------------------------

``signoff run --only slack,routing,lvs,clocks`` on the intermediate layout (lanes at their pins,
divider still behind its BUFx4, no ECO):

.. list-table::
   :header-rows: 1

   * - Check
     - First pass
     - Intermediate layout
   * - routing
     - about 8,600 markers
     - pass, 5 of 5 items
   * - lvs
     - 4 M2 shapes missing
     - pass, 7 of 7 items
   * - output setup, func, SS (TX window)
     - -8.8 ps
     - met
   * - output hold, func, SS (TX window)
     - -8.6 ps
     - -0.9 ps on ``tx_data[17]``, 1 of 216 endpoints
   * - hold, func, FF
     - -0.08 ps
     - -4.5 ps, 4 endpoints, RX capture to RX FIFO
   * - removal, shift
     - -293 ps
     - -13 ps (SS) to -22 ps (FF), ``link_request_n`` to the RX reset synchronizer
   * - hold, shift
     - -416 ps from ``scan_in``
     - -14 ps (SS) to -18 ps (FF), ``u_tx_fifo/read_phase_reg`` to ``u_tx_fifo/low_reg``
   * - output hold, shift
     - -137 ps
     - -181 ps (SS) at the TX pins

The shift-mode output hold at the TX pins is not a layout fault: in shift mode the transmit root
mux passes the scan clock to the lane mux selects, so each TX pin switches on the clock edge
itself, up to 180 ps at SS ahead of the registers' mean clock arrival against which the specification
counts every port. It is listed as a miss.

Flow stages of the final pass
-----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Clock tree
     - 4 delay-section buffers, mean register latency 378.0 ps (target 380, placement estimate);
       both SRAM clocks 332 to 333 ps against a target of 333 ps
   * - Hold repair at FF after the tree
     - 1,489 hold buffers at 1,784 endpoints (2,034 without the HB cells, same margin)
   * - Global route and its repair
     - setup WNS +59 ps, hold +21 ps (flow estimate); 71 more hold buffers
   * - Detailed route
     - 0 violations, 970 s
   * - ECO, functional mode at FF
     - 392 cells swapped to RVT in two passes; no endpoint below the 10 ps aim left (the
       extracted worst hold was -0.79 ps before)
   * - ECO, shift mode at FF
     - 18 cells swapped; 9 endpoints left with no cell to swap: the RX reset synchronizer's
       removal (-14.7 ps), the RX FIFO read-pointer synchronizer's first stage (-9.3 to -7.4
       ps) and tx_fwd (-86.7 ps, the shift-mode TX pin hold)
   * - Final
     - 58.5% utilization routed, 1,528 hold buffers (all HB4xp67), SLVT 28.4% of cells

The ECO first inserted hold buffers and routed again; the router stopped twice at DRT-1231 on
``u_registers/last_header[8]_reg/SE``, a pin of an unchanged cell, also with two free sites on
each side of every new cell and with the wires of that cell's nets destroyed. The ECO now swaps
threshold voltages only, which leaves every wire in place. Scan shift simulation of the final
netlist: all four chains shift their full length.
