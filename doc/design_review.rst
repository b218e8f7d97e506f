==============================
Krennerite-MTR Design Review
==============================

The plan was reviewed before design work, on the customer requirements and the plan alone. Every
finding was shown with a worked case, and the Krennerite-MTR Specification carries each fix. Rows
1 to 9 come from that review. Rows 10 to 14 come from a second review of the revised plan.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - 
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - 1
     - One debit per bank every 4 cycles and all eight merge ops issued together. Both ports meet
       a busy bank every fourth cycle, which gives 1.5 debits per cycle. Yielding to debits
       instead stretches the sweep and starves TX.
     - high
     - Debits win the update slot. Each bank has a two-entry merge queue, and a merge op is
       forced when the queue is full or its head has waited four cycles.
     - Model ``bank_pipeline``. ``test=workload``: 2.0 debits per cycle over a full sweep of
       2,048 cycles.
   * - 2
     - Port 0 sends meters 0x000, 0x010, 0x020 and so on, one per cycle, all to bank 0 macro 0.
       No bank conflict drops ``ready``, and the write buffer overflows in about ten cycles.
     - high
     - A debit reserves its write-buffer entry at issue, and ``ready`` drops when none is free.
       Writes to one row merge. Spread traffic is defined.
     - ``test=review`` (one macro streamed from one port, the other port spread). Model
       ``bank_pipeline``.
   * - 3
     - With the divider on the balanced tree the TX clock path is about 715 ps without
       common-path credit. Derates of 5% each way take 72 ps of the ±70 ps window.
     - high
     - Delay sections at the branch points. The divider takes core_clk at the partition pin,
       beside the TX pins, and the shared path drops to about 350 ps. The divider flops are
       listed outside the insertion window.
     - Per-lane TX report at SS and FF for all four placements, and the partition's sign-off of
       the TX ports. The first layout missed the window by 9 ps each way; the second, with the
       lane muxes at their pins and the divider on the pin's net, is in
       runs/route_peer_second.rst.
   * - 4
     - Cap of 1,000 units of 256 tokens, full bucket, both ports debiting one meter with
       1,500-byte packets. The 16-bit delta saturates after 698 cycles, and each peer ends
       160,065 tokens high.
     - high
     - Cap in units of 8 tokens (at most 65,528). A debit that would carry the delta past
       65,535 exceeds.
     - ``test=review`` (largest cap, maximum-length debits on one meter), every peer's mirror
       checked against the model.
   * - 5
     - All five dies leave reset together and each waits for a header before it sends. No
       epoch ever starts.
     - high
     - After core reset a die listens for the longest epoch plus 348 cycles, then starts epoch
       0 on its own timer. A later header is adopted.
     - Model ``epoch_protocol``. ``test=poweron`` with the emulated peers on the same rule.
   * - 6
     - Sizing the RX FIFO to the start skew between dies (up to about 170 cycles) asks for about
       85 flits, far beyond 24.
     - medium
     - A flit waits only for the follow delay plus row read and synchronizer latency. The bound
       is 12 flits, and the FIFO holds 14.
     - Model ``epoch_protocol``. ``test=skew`` at the largest skew.
   * - 7
     - A link in PRBS training reads as header ``k`` about once in 220 epochs. It starts sweep
       ``k`` early and pulls the other dies forward.
     - medium
     - A frame enable, off during training, gates the framer and the start rule. A header needs
       its marker and inverted copy.
     - ``test=training``: one link training, the others carrying frames, no sweep start
       moves.
   * - 8
     - Clearing the link enable with write pointer 9 and read pointer 6 flips three Gray bits at
       once. The reader can see up to 26 stale entries, and a stopped rx_fwd leaves the write
       side out of reset.
     - medium
     - The FIFO is reset as a pair. The read side, its synchronizers, the framer and the
       checkers wait for ``rx_ready``.
     - ``test=frames``: link enable cleared mid-frame, with rx_fwd running and with it
       stopped.
   * - 9
     - The macros need 50 ps of hold on 1,184 inputs at the top and 276 in each partition. At
       about five buffers an input that adds about 5,900 cells to the top.
     - medium
     - The macro clock pins are offset from their drivers. The sign is corrected in row 14.
     - Hold-buffer count at each level after clock tree and repair, with the first full layout.
   * - 10
     - Two dies start sweeps of the same epoch about 1,200 cycles apart. Each header reaches the
       other during a sweep and is ignored, so the dies never align, and the frames in one
       direction overflow the RX FIFO in every epoch.
     - high
     - A header with a later epoch during a sweep sets ``resync``, and the sequencer returns to
       LISTEN after the sweep, keeping the listen time-out.
     - ``test=training`` (one peer 1,200 cycles out of phase aligns within a few epochs).
   * - 11
     - With one link down for about 512 epochs the merge result falls below -2^21. The 22-bit
       token count wraps and reads as a full bucket.
     - high
     - The merge result saturates at -2^21.
     - ``test=review`` (tokens set near -2^21 by a meter write, large peer deltas).
   * - 12
     - A single lost frame under a steady load. Its consumption never reaches the other dies,
       and the mirrors stay apart for as long as the load lasts.
     - medium
     - Open. There is no correction protocol yet, and a bucket reaching its cap is the only
       recovery.
     - None
   * - 13
     - Cap 12 (96 tokens), refill 8, every die full. Die A debits 32 tokens in one epoch. With
       the cap applied to tokens alone, one epoch later A holds 80 and its peers 72.
     - high
     - The merge writes ``min(8*cap - delta, tokens - peer_sum + refill)``. All dies then hold
       72.
     - ``test=review`` (all dies equal after the second sweep).
   * - 14
     - The plan clocked each macro about 45 ps later than its drivers. Its inputs then need 103
       ps of path for hold, against 58 ps with equal clocks.
     - medium
     - The macros are clocked about 45 ps earlier than their drivers, which leaves 13 ps to
       cover.
     - Hold-buffer count after the clock tree: 1,471 in the partition's first pass, 1,489 in its
       second (with the kit's HB delay cells). At the top, with the macro clocks taken from any
       nearby tree net and the HB cells allowed, 1,703 against 11,038 with neither
       (runs/route_top_second.rst). Counted apart on the sixth pass's partition: its SRAM
       clocks reach the macros 47.3 and 48.0 ps ahead of their registers' mean at SS, and no
       hold buffer drives any of the 278 macro input pins (1,734 hold buffers in all). On the
       fifth pass's top none drives any of its 1,200 macro input pins (3,246 in all)
       (runs/route_sixth.rst). On the eighth pass's final databases the partition's SRAM
       clocks reach the macros 235.6 to 240.7 ps from its pin, against its registers' 243.3 to
       282.6 ps, and two of its 1,748 hold buffers drive an SRAM input pin; the top's SRAM
       clocks reach 452.7 to 522.0 ps in flat timing at SS against its own registers' mean of
       580.0 ps, and none of its 3,734 hold buffers drives a macro input pin
       (runs/route_eighth.rst).
   * - 15
     - The bank grant was decided once in the middle of the die and crossed the 390 um bank
       strip twice in one cycle, so the top missed 941 ps by 260 ps at placement.
     - high
     - Each port and each bank decide the grant from registered copies of the same inputs.
       Debit to verdict takes seven cycles, the specification's bound. A write buffer reports
       room for one and for two reservations, so that a grant already in flight is covered.
     - All bench runs (latency at most 7, spread case at 2.0 debits per cycle, one macro
       streamed from one port). The bank pipeline model still decides the grant in the cycle
       of issue and does not cover this change; that is open.

The bench runs and both models named above pass; their results are in the run records. Rows 3
and 9 are covered by the first layout pass of the partition; the top's pass and the TX lane
report at all four placements are still open.
