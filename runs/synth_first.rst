First synthesis and the FIFO depth
==================================

Runs: ``make synth-peer`` and ``make synth-top`` at commit bd6da62, ORFS synthesis with our
own script (clock gates ahead of flop mapping, LVT, RVT and SLVT, DFFHQx4 not used), slow corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Without buffers and ties
     - Flops
     - Clock gates
     - LVT / RVT / SLVT
     - Plan
   * - mtr_peer, FIFO_DEPTH 16
     - 21,777
     - 20,356
     - 5,656
     - 76
     - 33 / 39 / 28 %
     - 21,000
   * - mtr_peer, FIFO_DEPTH 14
     - 21,000
     - (not recorded)
     - (not recorded)
     - (not recorded)
     - (not recorded)
     - 21,000
   * - mtr_top, own logic
     - 55,392
     - 51,259
     - 10,135
     - 195
     - 21 / 53 / 26 %
     - 16,000

The partition's FIFO depth was set to 14, the depth at which it meets its planned 21,000 cells.
The bench passes all eight runs at 14, and the specification's bound needs 12 entries.

The top is 3.5 times its estimate, and its 51,259 logic cells lie over the size bar of
48,000 (1.5 times the locked ceiling of 32,000). The cause is the bank cluster: the eight
``bucket_bank`` pipelines are about 3,100 cells each (issue, access, read and update registers of
64-bit entries, bypass and merge arithmetic), and the 16 per-macro write buffers of three 72-bit
entries about 780 cells each (12,500 in all). The plan's estimate of 0.12 um2 per cell and
16,000 cells did not count a write buffer per macro. No function was cut or padded. A write
buffer shared by the two macros of a bank would save about 4,000 cells, and is a change of the
plan that needs its own review first.

Timing after synthesis, without wires: mtr_top +101 ps on core_clk, worst at the SRAM write
data pins. The TX and RX window figures mean nothing before the clock tree is built.
