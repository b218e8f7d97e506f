================================
Krennerite-MTR Integration Notes
================================

The block
=========

``mtr_top`` is placed on the switch die as one hard block of 394.416 x 220.320 um (fifth pass,
runs/route_fifth.rst). It contains the four peer channel partitions ``u_peer0`` to ``u_peer3``,
which run west to east along its south edge with 10.15 um channels between them (fourth pass,
runs/route_fourth.rst), and the 16 ``fakeram_256x64`` macros of the bank strip above them. Each
partition holds two ``fakeram_256x128`` macros. The block routes its signals on M1 to M7. M8 and
M9 carry its power mesh (straps of 1.8 um, VDD and VSS every 4 um since the fourth pass) and no
signals, so the chip can route nothing over the block but supply. The signal pins are on M5 on
the north and south edges and on M4 on the east and west edges, and the supply pins are on M9.

The pins are grouped by edge: debit, verdict, ``core_clk`` and ``core_rst_n`` on the north edge,
the AHB-Lite port with ``fab_clk`` and ``fab_rst_n`` on the west, the four peer link groups on
the south and the scan port on the east. Each port is defined in the Krennerite-MTR Interface
Specification, section Top level ports. Every top output is driven by a flop, except
``scan_out`` and the peer TX pins. The block is timed with a BUFx4 driving each input and 10 fF
on each output, and the chip's drivers and loads must be no weaker than that.

The partition is signed off on its eighth pass, the release's layout; the top is not signed off.
Every figure in these notes names the run that made it. The partition's figures are its eighth
pass's (runs/route_eighth.rst); the top's are its eighth pass's final database where we have
measured them, and earlier passes' otherwise, each named. "Own" marks
our own post-layout checks and "sign-off" the sign-off command.

PHY boundary
============

The link pins of each partition face its PHY on the partition's south edge, RX in the west half
and TX in the east half, with the forwarded clock in the middle of its group. The pin order is
given in the Krennerite-MTR Specification, section PHY boundary view, and the top's ``peerN_``
pins lie on the die's south edge directly below the matching pins of partition ``N``, in the
same order. The PHY of link ``N`` is therefore placed below ``u_peerN``, with its lanes in that
order, so that no lane crosses another between the block and the PHY. A different lane order
at the PHY needs a new layout of the partition.

The pin timing of the links is in the Krennerite-MTR Specification, section Peer link pin
timing. In shift mode (``scan_mode`` high) every TX pin of every link, the forwarded clocks among
them, is held low, so the PHY sees no edges while the tester shifts. The block meets the RX side
at its pins. The TX window is met at the partition's pins and not yet shown at the top's (see
Known weaknesses).

.. list-table:: Link pins at the block's edge, all four placements
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Limit
     - Measured
     - Run
   * - RX lane budget, SS
     - ±110 ps
     - -72.5 ps at worst
     - eighth pass, final databases, own lane report
   * - RX lane spread, SS
     - 90 ps
     - 12.0 ps
     - eighth pass, final databases, own lane report
   * - rx_fwd insertion, SS
     - 350 ps
     - 109.5 ps
     - eighth pass, final databases, own lane report
   * - TX window at the partition's pins, SS / FF
     - ±62 ps (70 ps less 8 ps uncertainty)
     - -30.6 ps / +23.1 ps with the common-path credit, -60.3 ps / +41.5 ps without; sign-off's
       output setup and hold at the TX pins pass (hold +1.7 ps at SS)
     - eighth pass, own lane report and sign-off
   * - TX window at the top's pins, SS / FF
     - ±62 ps
     - -33.9 ps / +24.3 ps with the credit at each ``tx_select_buffer/Y``, -100.1 ps / +67.8 ps
       without
     - eighth pass, final database, own lane report

Clocks
======

.. list-table:: Clock pins
   :header-rows: 1
   :widths: 20 10 14 56

   * - Pin
     - Edge
     - Period
     - Source and use
   * - ``core_clk``
     - north
     - 941 ps
     - Chip core clock, shared with the two switch pipelines
   * - ``fab_clk``
     - west
     - 2,000 ps
     - Fabric clock of the AHB-Lite port, asynchronous to core_clk
   * - ``peerN_rx_fwd``
     - south
     - 1,882 ps
     - Forwarded clock from the PHY of link N, both edges, asynchronous to every other clock
   * - ``peerN_tx_fwd`` (out)
     - south
     - 1,882 ps
     - core_clk divided by 2 in partition N, edge-aligned with its lanes,
       stopped during core reset
   * - ``scan_clk``
     - east
     - 10 ns
     - Shift mode only, where ``scan_mode`` high passes it at the core and fabric root muxes

The uncertainty that the constraints assume of each clock is given in the Krennerite-MTR
Specification, section Clocks and modes. The chip's clocks must stay within it.

core_clk insertion
------------------

Inside the block core_clk reaches every register of both levels through one tree that runs
through the partition pins, so the block presents a single insertion from its ``core_clk`` pin.
The Krennerite-MTR Specification, section Clock insertion stack, balances it to about 545 ps
(window 480 to 580 ps, skew at most 100 ps). The present layout comes out later and wider.

.. list-table:: core_clk insertion from the pin, flat over both levels
   :header-rows: 1
   :widths: 40 20 20 20

   * - Registers
     - SS
     - FF
     - Run
   * - Every core_clk register (27,386), earliest to latest
     - 485.6 to 671.9 ps
     - 305.7 to 436.3 ps
     - eighth pass, final database, own clock insertion
   * - Skew
     - 186.3 ps
     - 130.6 ps
     - eighth pass, final database, own clock insertion
   * - Top's own registers, mean
     - 580.0 ps
     - 364.6 ps
     - eighth pass, final database, own clock insertion
   * - Partition registers, mean per copy
     - 505.6 to 544.6 ps
     - 318.2 to 354.2 ps
     - eighth pass, final database, own clock insertion
   * - Port registers (263), farthest from the top's mean, limit 47 ps
     - 76.8 ps
     - 39.2 ps
     - fifth pass, sign-off clocks
   * - SRAM clock pins
     - 452.7 to 522.0 ps
     - 272.4 to 338.4 ps
     - eighth pass, final database, own clock insertion

The eighth pass's figures are from its final database (runs/route_eighth.rst), which is the
release's layout.

The debit and verdict budgets (420 ps before an input, 470 ps after an output) count from a
register at the mean clock arrival of the top's own registers, which the constraints take as
their reference. They hold only when the switch pipelines' flops that drive ``debitP_*`` and
take ``debitP_ready`` and ``verdictP_*`` are clocked at that same time. The chip's clock tree
must therefore treat the block's ``core_clk`` pin as a sink with that insertion (580.0 ps at SS
and 364.6 ps at FF on the eighth pass's final database) and tap the pin that much ahead of the
pipelines' leaves.
The block's Liberty views carry this insertion in their arcs at each corner, so a chip timer
that reads them sees it. Note that the insertion shrinks by about 40% from SS to FF. A chip tree
segment built of the same cells tracks it, but any mismatch between the tap and the pipelines at
either corner comes straight off the port budgets. Pipelines clocked late cost setup at the debit
inputs and hold at the verdict outputs, and pipelines clocked early the reverse.

The four tx_div dividers take core_clk straight from their partition pins, ahead of the
partition's delay section, and sit outside the window by design (246.2 to 284.0 ps at SS,
eighth pass, own clock insertion). They launch only tx_div.

The AHB-Lite budgets (900 ps and 1,000 ps) count the same way from fab_clk's mean arrival,
591 ps at SS and 344 ps at FF, and its 81 port registers lie within 7.3 ps of it (fifth pass,
sign-off clocks). The chip's fabric clock must reach the AHB master's flops at that time, as for
core_clk.

Resets and power-on
===================

Both resets are asynchronous at the pin and reach only a 3-flop reset synchronizer each. Every
other flop resets synchronously, since no ASAP7 scan flop has an asynchronous reset. The clocks
must therefore run while a reset is held. The lengths below are derived
in the Krennerite-MTR Specification, section Resets.

.. list-table:: Reset pins
   :header-rows: 1
   :widths: 16 18 66

   * - Pin
     - Minimum length
     - Resets
   * - ``core_rst_n``
     - 32 core_clk cycles
     - All core_clk logic of both levels, the link controls (so every RX side as well) and the
       dividers (tx_fwd stops). After release the banks zero all 4,096 meters in 256 cycles.
   * - ``fab_rst_n``
     - 8 fab_clk cycles
     - The AHB-Lite slave and the fabric half of the register bridge only

The chip powers the block up in this order:

#. Hold ``scan_mode`` and ``scan_en`` low, and both resets low, before the clocks start.
#. Start core_clk and fab_clk and hold the resets for at least their minimum lengths.
#. Release ``fab_rst_n``, then ``core_rst_n``, as the testbench does. The two are independent,
   so the order is not required. A transfer to ``ID`` is answered even while the core is in
   reset, and every transfer sampled 8 or more fab_clk cycles after ``core_rst_n`` rises is
   served.
#. Wait for bank init (``EPOCH_STATUS[19]``). ``debitP_ready`` stays low until then.
#. Write ``DIE_ID``, and ``EPOCH_LENGTH`` with the same value on every die.
#. Write the meters, with the same settings on all five dies.
#. Bring up the links (below) and let traffic in once every die shows ``FRAME_MASK`` = 0xF.

The epoch sequencer does not wait for the host. From the release of the core reset a die listens
for ``L + 348`` cycles (2,748 at the shortest epoch) and then starts epoch 0 on its own timer.
Bring-up over AHB takes longer than that, so the dies will already be running sweeps when frames
are enabled. They come into line through the resync rule within a few epochs once headers flow.
Debits admitted before every link carries frames are never sent to the peers, which is why
traffic waits for the full frame mask.

After scan test the registers hold scan data. ``scan_mode`` is lowered with both resets held,
and the sequence above follows.

Link bring-up
=============

A link is trained with PRBS-31 against the per-lane checkers before it carries frames. Both ends
of a link belong to different dies, so the host runs each step on both dies. The RX reset of a
partition is released through a synchronizer on rx_fwd, so the PHY must deliver rx_fwd before
``rx_ready`` can rise.

#. Write ``LINK_CONTROL`` = 0x1 (link enabled, frames off) at both ends. TX sends PRBS-31 on
   all 33 lanes, and the RX side leaves reset. Wait for ``LINK_STATUS[0]`` (``rx_ready``).
#. Write ``LINK_CONTROL`` = 0x5 to clear the lane counters, let the link run for the training
   time the system chooses, and read ``LANE_ERRORS`` of lanes 0 to 32. Checking starts with the
   33rd bit after the clear, a single flipped bit is counted up to three times, and the counters
   saturate at 0xFFFF.
#. Once both ends read clean counts, write ``LINK_CONTROL`` = 0x3 at both ends. TX sends frame
   ``k`` from the next ``epoch_start``, and the checkers stop with their counts held.
#. Check that ``FRAMES_GOOD`` advances by one per epoch, that ``FRAMES_CRC_BAD`` and
   ``FRAMES_LOST`` stay put, that ``LAST_HEADER`` shows the peer's die, and that the peer's bit
   is set in ``FRAME_MASK``.

Training traffic can never start a sweep, because the framer and the start rule ignore a link
whose frames are disabled. A frame in progress is finished when ``frame_enable`` is cleared, and
abandoned at once when ``link_enable`` is cleared.

.. list-table:: Registers used in bring-up (partition N at 0x1000 + 0x400 * N + offset)
   :header-rows: 1
   :widths: 22 18 60

   * - Register
     - Address
     - Use
   * - ``DIE_ID``
     - 0x0004
     - This die's number, sent in every header
   * - ``EPOCH_LENGTH``
     - 0x0008
     - Epoch in core_clk cycles, 2,400 at least
   * - ``EPOCH_STATUS``
     - 0x000C
     - [19] bank init done, [17] listening, [16] sweep active, [15:0] epoch
   * - ``FRAME_MASK``
     - 0x0010
     - [N] peer N's frame applied in the current or last sweep
   * - ``LINK_CONTROL``
     - N, 0x000
     - [0] link enable, [1] frame enable, [2] write 1 to clear the lane counters
   * - ``LINK_STATUS``
     - N, 0x004
     - [0] ``rx_ready``, [1] RX frame in progress, [2] TX frame in progress
   * - ``FRAMES_GOOD``, ``FRAMES_CRC_BAD``, ``FRAMES_LOST``
     - N, 0x008 to 0x010
     - Frames received good, complete with a bad CRC, and dropped, modulo 2^32, cleared only by
       the core reset
   * - ``LAST_HEADER``
     - N, 0x014
     - [15:0] epoch and [23:16] die of the last header
   * - ``LANE_ERRORS``
     - N, 0x080 + 4 * lane
     - PRBS errors of lane 0 to 31, or of the valid lane (32)

The full definitions are in the Krennerite-MTR Interface Specification, section Register map.

Power and static drop
=====================

The static drop limit of 3% per rail is shared between the levels because their drops add. The
top keeps 2% and each partition 1%. The block is fed through bumps on its M9 straps. Our drop
analysis places them 40 um apart in x and y, VDD and VSS offset by half a pitch, with a 16 um
pad feeding five points of the strap below it (250 feed points per net on the fifth pass). The
chip's bumps must be at least that dense, or the figures below do not hold.

.. list-table:: Static drop at TT (0.7 V)
   :header-rows: 1
   :widths: 30 14 30 26

   * - Level
     - Share
     - Measured
     - Run
   * - ``mtr_peer``, its own grid
     - 1%
     - 0.31% (2.16 mV)
     - eighth pass, sign-off ``ir``
   * - ``mtr_top``, its own grid
     - 2%
     - 1.97% on VDD (13.8 mV, at ``u_peer0``'s supply pins), 2.50% on VSS (17.5 mV, at a clock
       delay buffer near the west end of the bank strip)
     - eighth pass's layout, sign-off ``ir``

The top's worst VDD nodes are the partitions' supply pins, which draw each partition's current
through the stack above its M5 straps; the M7 straps were doubled on the sixth pass for this.
The VSS peak of the eighth pass at a clock delay buffer is over the top's share of 2% and not
yet analysed; with the partition's 0.31% on top, the 3% rail budget still holds (on the seventh
pass both rails were within 2%: 1.97% and 1.93%).

.. list-table:: Power at TT
   :header-rows: 1
   :widths: 30 16 54

   * - Level
     - Power
     - Run and basis
   * - ``mtr_peer``, each copy
     - 17.98 mW
     - eighth pass, sign-off power on its workload, each 256x128 macro counted at 2.5 mW
   * - Block (the top with its four partitions)
     - 158.43 mW
     - eighth pass's layout, sign-off ``power`` at TT on the bench's workload, each partition
       counted at its own run's power

Hand-off views
==============

``make handoff`` builds the views of each level from its final database into
``build/handoff/<level>/`` and then reads them back. The read-back compares the pin list of the
LEF and of every Liberty view with the final netlist's ports, checks each Liberty view's corner,
and checks that every SPEF and SDC file is there and that the SDC names only existing ports. It
fails on a missing file or a line it cannot parse.

.. list-table:: Views per level
   :header-rows: 1
   :widths: 26 74

   * - View
     - Contents
   * - GDS
     - The signed-off stream. The top's stream holds the partitions' streams, but the 20
       fakeram macros stay empty cells, so the chip merges their layouts.
   * - LEF abstract
     - Outline, pins and blockages for placing the level
   * - Liberty at SS, TT and FF
     - Timing views, each written in its own session with no driving cell on the clock ports
   * - Netlist
     - The final netlist of the level
   * - SPEF per corner
     - The kit has one set of extraction rules, so the corners share their parasitics and
       differ only in their Liberty
   * - SDC, func and shift
     - The constraints of both modes

The views are written from the final database in the build folder, so they belong to the run
that built it. The figures in these notes belong to the fifth pass's top and the fourth pass's
partition. A rebuild of the top by make does not give the fifth pass's
layout, because that layout was mended by the ECO's mend session after an ECO round that the
load-pin rule now changes. Views are therefore taken together with the run that signed off
their database.

From the sixth pass every scan port of the partition begins or ends at a core_clk element, the
rx_fwd and tx_div segments being entered and left through lockup latches inside, so the
partition's views time every scan port against core_clk in both modes.

Figures resting on the typical-only SRAM models
===============================================

The fakeram macros have only a typical model, which the constraints use at every corner with
10% derates each way. Their 50 ps of setup and hold and 218 ps of access are therefore
estimates, and so is every figure that depends on them:

* setup and hold at SS and FF on every path into or out of a macro, in the banks and in the
  partitions' delta buffers,
* the SRAM clock offset and the hold it leaves on the macro inputs,
* the top's macro power (21.9 mW of its 66.7 mW, fifth pass) and so the top's drop, and the
  partition's power, which counts each 256x128 macro at the fixed 2.5 mW of the Krennerite-MTR
  Specification, section Routing, power and cells.

No path between a port of either level and its first or last register passes through a macro, so
the arcs of the hand-off Liberty views do not rest on the SRAM models. The insertion figures
depend on the macros only through the load of their clock pins.

Known weaknesses
================

Rejected frame under steady load
--------------------------------

Nothing is retransmitted (Krennerite-MTR Design Review, row 12). When die D does not apply peer
P's frame for an epoch, whether for a bad CRC, a drop or a link in training, D never subtracts
what P consumed in that epoch. D's mirror of every meter that P debited then stays higher than
P's copy and the copies of the dies that applied the frame, by P's lost delta for that meter,
and D admits that much more traffic than the global bucket allows. Per meter and lost frame this
is at most one epoch's delta of P, which the 16-bit delta field limits to 65,535 tokens (about
2.1 MB at 32 bytes a token). The difference goes away only when the bucket reaches its cap on
every die, where the merge clamps all copies alike. Under a steady load at or above the refill
the bucket never reaches its cap, so the mirrors stay apart for as long as the load lasts, and
every further rejected frame adds to it.

The host can see every rejected frame and bound the error:

* ``FRAMES_CRC_BAD`` and ``FRAMES_LOST`` of link N on D count the frames D rejected from the
  peer on that link. ``FRAMES_GOOD`` falling behind the epoch count of ``EPOCH_STATUS`` shows
  frames that never arrived, and ``FRAME_MASK`` shows which peers the last sweep applied.
  The counters are cumulative, so polling them once in many epochs misses nothing.
* The lane counters count only in training. A link that keeps rejecting frames is taken back
  to ``LINK_CONTROL`` = 0x5, its ``LANE_ERRORS`` read and the link trained again. Every epoch
  spent in training loses that link's deltas in both directions, so the repair below follows.
* The block keeps no copy of the lost deltas, so the host cannot restore them exactly. It can
  bring D's copy back with meter commands: read the meter on D and on a die that applied the
  frame (``METER_INDEX``, then ``METER_COMMAND`` = 1, then ``METER_TOKENS``, ``METER_CONFIG``
  and ``METER_DELTA``), and write the lower token count on D (``METER_TOKENS``, and
  ``METER_CONFIG`` with the refill and cap as read, then ``METER_COMMAND`` = 2). The write keeps
  D's delta, so D's own debits still reach the peers. The read and the write are separate
  operations, and the copies differ by deltas not yet merged, so under load the repair is only
  as exact as the traffic between them allows. Writing the lowest of the copies read errs on
  the side of debits that exceed rather than of traffic admitted.

Other weaknesses
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Weakness
     - Exposure
     - What the system can do
   * - A single die's core reset
     - Its banks zero all 4,096 meters, so every debit of nonzero cost on that die exceeds until
       the meters are written again. Its consumption in the epoch it was reset never reaches the
       peers, and the peers' frames can be missing for a few sweeps while it follows them again.
     - Write every meter on that die from a peer's copy with meter commands, and repair the
       peers as for a rejected frame.
   * - TX lanes after core reset
     - The lanes are unknown for about 7 cycles after the core reset ends (four-state reset
       simulation), because their output flops take reset only on the edges of the divided
       clock, which stands still in reset.
     - The PHY ignores the lanes until the link is enabled. A far end takes a frame only with
       frames enabled and on a header with its marker and inverted copy.
   * - TX window at the top
     - On the fifth pass the lanes switched up to +124.4 ps from their tx_fwd edge at SS
       against ±62 ps, with the TX port buffers in the channels. On the seventh pass, with the
       buffers straight below the partition pins, every lane of all four placements lies
       within -33.9 ps at SS and +24.3 ps at FF with the common-path credit (-100.1 and
       +67.8 ps without) on the eighth pass's final database.
     - The receiving PHY must absorb the skew until the top is signed off. Training at the far
       end measures the link with this skew in its lane counts.
   * - Top setup
     - -893 ps at SS on the register read path (fifth pass, sign-off); from the sixth pass the
       read is pipelined. On the eighth pass the routed top read -185.0 ps at SS before its ECO
       (the ECO's session at SS), and its final database reads -1,322.8 ps in flat timing at
       SS, in the merge array, on nets that the ECO's electrical repair at FF rebuilt
       (runs/route_eighth.rst). The block does not run at 1.0625 GHz at SS as released.
     - Nothing at the chip until the top is signed off. A local register read takes two more
       core_clk cycles than at first, which the AHB port sees only as more wait states.
   * - core_clk spread
     - 186.3 ps of skew at SS over the block's registers (eighth pass, final database; 159.2 ps
       on the seventh pass, 212.7 ps on the fifth) and 76.8 ps over its port registers against
       47 ps (fifth pass)
     - Take the port timing from the block's Liberty views, not from the nominal budgets.
   * - Shift-mode hold in the register bridge
     - -101 ps at SS on 50 endpoints behind the bridge's clock gates (fifth pass, sign-off)
     - Nothing at the chip. The flow now reads the clock-gate arcs as sign-off does, and the
       next layout's ECO sees these paths.
   * - Scan output timing
     - On the fifth pass -392 ps of output hold at ``scan_out[0]``, ``[4]``, ``[8]`` and
       ``[12]``, and ``scan_out[1]``, ``[5]``, ``[9]`` and ``[13]`` untimed. The sixth pass's
       partition ends every chain on a core_clk flop; the top is not timed on it yet.
     - The scan shift simulation passes through all four partition chains (sixth pass) and all
       20 chains of the top (fifth pass).
   * - Top static drop
     - VSS 2.50% against the top's 2% at a clock delay buffer, VDD 1.97% (eighth pass's layout,
       sign-off); both rails within 2% on the seventh pass after the M7 straps were doubled
     - Bumps no sparser than the analysis assumes. The 3% rail budget still holds (at most
       2.50% at the top plus the partition's 0.31%), but the top's share of 2% does not.
