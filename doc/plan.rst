============================
Krennerite-MTR Specification
============================

Design
======

Krennerite-MTR is the meter state mirror and sync engine of a five-die switch. Every die
polices the same 4,096 token buckets (meters). Debits from the two switch pipelines are applied
to the local copy at once. Once per epoch each die sends the consumption it applied since the last
epoch to its four peers and subtracts what the peers send, so the five copies follow the global
bucket one epoch behind.

The design is built in the ASAP7 PDK for a core clock of 1.0625 GHz (941 ps). It has two levels:

* The top level ``mtr_top`` holds the debit ports, eight meter banks in 16 ``fakeram_256x64``
  macros, the merge array, the epoch sequencer and the AHB-Lite register port.
* The peer channel partition ``mtr_peer`` is hardened once and placed four times (``u_peer0`` to
  ``u_peer3``, no parameter override). Each copy serves one peer link and holds two
  ``fakeram_256x128`` macros.

We plan for about 136,000 placed cells in all, about 52,000 logic cells in the top's own logic
and about 21,000 in each partition. The first plan put 16,000 in the top. The size derivation under
Utilization and outline gives the reason for the difference.

.. list-table:: Units
   :header-rows: 1
   :widths: 12 22 66

   * - Level
     - Unit (instance)
     - Job
   * - top
     - ``debit_ingress`` (``u_ingress0``, ``u_ingress1``)
     - Port register and skid buffer, token cost
   * - top
     - ``bank_router`` (``u_router``, one per bank in each port and in each bank)
     - Grant of one bank to the two port heads
   * - top
     - ``bucket_bank`` (``u_bank0`` to ``u_bank7``)
     - Two 256x64 macros, access scheduler, write buffers, merge queue, one-cycle update stage
       with bypass, parity
   * - top
     - ``merge_array`` (``u_merge``)
     - Reads the four delta rows of each step, sums them per meter, collects the snapshot row
   * - top
     - ``epoch_sequencer`` (``u_epoch``)
     - Epoch timer, start rule, sweep pointer
   * - top
     - ``ahb_slave``, ``register_bridge``, ``register_file``
     - AHB-Lite slave on fab_clk, request and acknowledge bridge to core_clk, registers
   * - top
     - ``clock_reset`` (``u_clock_reset``)
     - Scan root muxes, reset synchronizers, reset distribution
   * - partition
     - ``rx_capture``, ``rx_fifo``, ``rx_framer``
     - DDR capture on rx_fwd, clock-crossing FIFO, frame check and row assembly
   * - partition
     - ``delta_buffer``
     - Two 256x128 macros holding one epoch of this peer's deltas
   * - partition
     - ``prbs_checker`` (x33)
     - Per-lane PRBS-31 check with a 16-bit saturating error counter
   * - partition
     - ``tx_framer``, ``tx_fifo``, ``tx_serializer``
     - Frame and PRBS generation, core_clk to tx_div FIFO, divider and DDR output stage
   * - partition
     - ``peer_registers``
     - Link control, frame counters and lane error counts on the register bus

SRAMs, clock muxes and synchronizers are placed behind the wrappers ``sram_256x64``,
``sram_256x128``, ``clock_mux``, ``synchronizer`` and ``reset_synchronizer``. Synthesis inserts
integrated clock gates from register enables, so the RTL has no clock gate instance. Flops that
need a reset use a synchronous active-low reset (``reset_n``), because no ASAP7 scan flop has an
asynchronous reset. The reset synchronizers are the only cells with asynchronous reset.

The ports, registers and link formats are specified in the Krennerite-MTR Interface
Specification.

Meter entry
===========

Each meter has one 64-bit entry with even parity over all 64 bits.

.. list-table:: Meter entry
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - [21:0]
     - tokens
     - Signed two's complement token count
   * - [37:22]
     - delta
     - Unsigned tokens debited here since the last merge
   * - [49:38]
     - refill
     - Tokens added per epoch
   * - [62:50]
     - cap
     - Burst cap in units of 8 tokens (at most 65,528 tokens)
   * - [63]
     - parity
     - Makes the XOR of all 64 bits zero

Meter ``m`` lives in bank ``m[2:0]``, macro ``m[3]`` of that bank and row ``m[11:4]``. A merge
step covers eight consecutive meters, so it touches every bank once and alternates between the two
macros of a bank from step to step.

A debit of ``length`` bytes costs ``c = (length + 31) >> 5`` tokens (0 to 2,048), so a token is
32 bytes. The entry is then updated as follows:

* The debit conforms when ``tokens - c >= 0`` and ``delta + c <= 65535``. A conforming debit
  subtracts ``c`` from tokens and adds it to delta.
* Otherwise the debit exceeds and the entry is unchanged. Note that a debit of cost 0 also exceeds
  when tokens is negative.

A merge op with peer sum ``p`` (the sum of the applied peers' deltas for this meter, 0 to 262,140)
computes ``t = min(8*cap - delta, tokens - p + refill)`` at full width. The result is saturated
below at -2^21 (and above at 2^21 - 1, which the cap never reaches) and written as tokens. The old
delta goes to the snapshot row and delta is cleared.

The term ``8*cap - delta`` keeps the copies equal. The peers still hold this die's delta in their
tokens, because they will only subtract it at the next merge, so capping at ``8*cap - delta`` here
matches a cap of ``8*cap`` on the peers. Since tokens never exceed 65,528 after a merge, one
die's consumption in an epoch fits the 16-bit delta. The delta check on a debit only acts after a
meter command has raised tokens above that.

A meter command write sets tokens, refill and cap and keeps delta. A read returns every field.
Parity is checked on every read of an entry. A mismatch sets the sticky parity error status with
the meter number, and the operation goes on with the data as read. Every write regenerates parity.

After core reset the banks write an all-zero entry (parity 0) into every meter. All 16 macros do
this in parallel in 256 cycles. Until then the debit ports hold ``ready`` low and meter commands
wait.

Bank schedule
=============

Pipeline
--------

Every operation on a bank (debit, merge op, meter command) passes the same stages, so a single
bypass network orders them. For a debit accepted at rising edge ``e``, the stages are loaded at
the following edges:

.. list-table:: Debit stages
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Register loaded
   * - e
     - Port register
   * - e+1
     - Copies of both port heads in every bank (the port pops the head here)
   * - e+2
     - Issue and macro address register
   * - e+3
     - Macro access
   * - e+4
     - Read data register
   * - e+5
     - Update result register
   * - e+6
     - Verdict register at the port

The verdict is therefore seen at edge e+7, seven cycles after the debit was accepted, which is the
most that the requirements allow without contention.

The update stage does all of its work in one cycle. It picks the newest copy of the entry from the
bypass of operations ahead of it, the write buffer or the read data, computes the new entry and the
verdict, and loads the result register. This is the one path in the bank that we expect to be
critical (22-bit subtract, sign, compare and bypass mux).

Grant
-----

The bank tiles are spread along the strip and the ports sit in the north band, so a grant that
the bank and the port both act on in the same cycle would cross the strip twice. We therefore
decide every debit one cycle before it issues, and keep a copy of the same grant logic
(``bank_router``) for every bank in each port and in the bank itself. All copies see the same
registered inputs:

* the heads of both ports (valid, bank and macro), straight from the port registers,
* the bank's block bit, set while its merge op or a meter command is forced,
* the bank's two room bits per macro (Write buffer),
* the grant state of the bank, which is whose turn it is on a conflict and whether the bank
  granted a debit in the previous decision, and on which macro.

A port pops its head in the cycle of the decision. At the end of that cycle the bank registers
both heads and its own block and room bits, and in the next cycle it repeats the decision and
issues the debit. The grant in the bank and the pop in the port therefore always agree, and no
path crosses the strip more than once. On a conflict the ports win in turn, and every bank keeps
its own turn.

Write buffer
------------

The macros are single-port, so a read-modify-write takes two slots of one macro a few cycles apart.
Reads have priority. Writes wait in a small write buffer per macro and drain in free slots. Writes
to one row merge in the buffer, and the read path searches it. A debit reserves its write-buffer
entry at issue, and the debit waits in its port when no entry is free.

Because a debit is granted one cycle before it issues, another op may reserve an entry in between.
Each write buffer therefore reports two room bits, both registered:

* room for one reservation at the next edge,
* room for one reservation at each of the next two edges.

A debit needs the second bit when its bank granted a debit on the same macro in the previous
decision, and the first bit otherwise. A merge op or meter command issued in a cycle without a
debit needs the second bit as well, because a debit granted in that cycle may follow it into the
same buffer. A forced merge op blocks that debit and needs only the first. No entry is ever
promised twice, so no update is lost. One macro fed from one port sustains close to one debit
every two cycles. A merge op on that macro costs the stream about one slot.

Merge queue
-----------

Debits win the update slot of a bank. Each bank keeps a two-entry merge queue and issues a merge op
in the first cycle without a debit. When the queue is full, or its head has waited four cycles,
the merge op is forced and the ports wait. The ports decide one cycle ahead, so the bank raises
the force after three cycles of waiting, and no debit is granted for the slot of the fourth. The
sweep therefore always keeps to 2,048 cycles. The
age rule is needed for the last op of a sweep, which no later op pushes out: with both ports
keeping one bank busy it would otherwise wait as long as the traffic lasts. The worst case from
the queue to the snapshot register is 11 cycles. A bank reports the old delta of a merge op
on the snapshot bus when the op leaves the update stage, in step order. Every bank has reported a
step within 12 cycles of its merge op.

A meter command takes an update slot when no debit or merge op is issued on its bank. After
waiting 16 cycles it is forced. As for the merge queue, the ports see that force one cycle
earlier.

Spread traffic
--------------

Two debits per cycle are sustained when traffic is spread across banks. We define spread traffic
as follows:

* In every cycle the two ports address different banks.
* In every window of eight consecutive cycles each of the 16 macros (meter bits [3:0]) is
  addressed at most once.

With both ports busy, each bank then takes two debits and two merge ops per eight cycles. That
uses half of its update slots and half of each macro's slots, so spread traffic never drops
``ready``, also during a sweep.

Epoch protocol
==============

Sweep
-----

Epoch ``k`` starts with sweep ``k``. The epoch sequencer pulses ``epoch_start`` to all four
partitions with ``epoch_number = k``. Step ``s`` (0 to 511) starts at cycle ``4s`` of the sweep,
so a sweep takes 2,048 cycles. In each step the merge array does the following:

* It sends ``merge_read`` for row ``s`` to all four partitions. The four 128-bit rows come back
  six cycles later at the partition pins.
* It sums the four deltas of each of the eight meters into an 18-bit peer sum. A peer whose
  ``merge_good`` is low counts as zero.
* It issues the merge op for meters ``8s`` to ``8s+7`` to the banks and collects their old deltas.
* It sends snapshot row ``s`` to all four partitions at a fixed offset after the step, later than
  the banks' 12 cycles, exactly one row per four cycles.

Each partition's TX framer turns the snapshot rows of sweep ``k`` into frame ``k``. A frame is one
header flit, 1,024 data flits and one CRC flit, sent back to back at one flit per tx_div cycle, so
it lasts 2,052 core cycles. The shortest epoch is 2,400 cycles (the least effective
``EPOCH_LENGTH``), which leaves 348 cycles for link latency and start skew between dies.

The workload run of the testbench measures the rates given here and under Spread traffic: debits
per cycle, cycles per sweep, cycles per epoch at the shortest setting, and flits per forwarded
clock cycle on each link and direction.

Link and frame enables
----------------------

Each link has two controls. ``link_enable`` releases the link's rx_fwd reset and its PRBS logic.
``frame_enable`` is kept off during training. With the link enabled and frames disabled, TX sends
PRBS-31 on all 33 lanes and RX checks it. With frames enabled, TX sends frames and idle flits, and
the PRBS checkers stop with their counts held. With the link disabled TX sends zeros. The framer
and the start rule ignore a link whose frames are disabled, so training traffic can never start a
sweep.

TX sends frame ``k`` on ``epoch_start`` when both enables are set. A frame once started is
finished even if ``frame_enable`` is cleared. Clearing ``link_enable`` ends it at once.

Start rule
----------

Epoch numbers are 16 bits wide and wrap, so they are compared modulo 2^16. Epoch ``a`` is later
than epoch ``b`` when ``(a - b) mod 2^16`` lies between 1 and 32,766. Where it is 32,767 to 32,770,
``a`` is later when it is the larger number. Last+1 wraps from 65,535 to 0.

A die compares a header with its own current epoch, which is one behind the sender's when the
sender started its epoch first. Two dies ``D`` epochs apart therefore see ``D`` and
``65,537 - D``, or ``D + 1`` and ``65,536 - D``. With the band reaching 32,770, one of them takes
the other's headers as later at every distance and whichever starts first. Near half the range
this is the die with the lower number, except at 32,770 apart when the higher die started first:
it then sees the lower one 32,766 ahead and follows it. In the epoch in which one side passes
from 65,535 to 0 the larger number can change sides, so that neither follows, and the dies come
into line one epoch later. Where the next header is beyond the band
once the die has met one in its sweep, the die follows it by the LISTEN row below.

At 32,770 apart, with the two dies starting their epochs within one link latency of each other,
both take the other's headers as later, since the higher die sees the lower one 32,766 ahead.
Both resync and listen. The die whose ``resync`` was set by a header numbered below its sweep's
epoch listens 696 cycles longer, twice the 348-cycle margin, so the other die's next header
reaches it while it still listens, and it follows that header.

The RX framer uses the modulo order with the tie at 32,768 alone, given to the number with its
top bit set. It therefore drops as late a frame 32,769 to 32,771 epochs ahead of the die's sweep,
although the die can follow that frame's header (32,771 by the LISTEN row). That happens only
while two dies half the range apart come into line, and costs each link at most the frame of the
first epoch that the die follows.

The epoch sequencer has three states. ``L`` is ``max(EPOCH_LENGTH, 2400)``. "Header" below means
a good header from a frame-enabled peer, as reported on that partition's ``epoch_header_valid``.

.. list-table:: Start rule
   :header-rows: 1
   :widths: 12 44 44

   * - State
     - Starts a sweep
     - Notes
   * - LISTEN
     - On the first header with an epoch later than the last local epoch (after reset, any epoch),
       adopting its number. After a resync, a header with an epoch later than that of the last
       header that set ``resync`` counts as well. Or, when the listen time runs out, epoch
       last+1 (0 after reset) on the own timer. The listen time is ``L + 348`` cycles, and
       ``L + 1,044`` after a resync whose last header was numbered below the sweep's epoch.
     - Entered after core reset and after a sweep with ``resync`` set. The epoch timer is off.
       After a resync the listen time runs from the end of the sweep, 2,068 cycles after its
       start, so without a header the next sweep starts ``2,069 + L + 348`` cycles after the
       last (``2,069 + L + 1,044`` with the longer listen time).
   * - IDLE
     - When the epoch timer reaches ``L``, with epoch last+1. Or earlier on a header with an epoch
       later than the last, adopting its number.
     - The epoch timer runs from the last start.
   * - SWEEP
     - Never
     - A header with an epoch later than the current sweep's sets ``resync``. At sweep end the
       sequencer goes to LISTEN (timer off) if ``resync`` is set, and to IDLE otherwise.

A sweep started by a header begins a fixed 2 to 6 cycles after that header's
``epoch_header_valid`` at the top. A header of the same or an earlier epoch is ignored by the start
rule. Nothing starts before bank init is done, and the start rule ignores headers until then. The
listen time after core reset counts from the release of the reset. It always ends after bank init,
because ``L + 348`` is at least 2,748 cycles. A new ``EPOCH_LENGTH`` applies at once to the running
timer and listen time, and a count already past the new limit starts the sweep at once.

With this rule the dies start each epoch within one link latency of the earliest die. After a
common power-on every die listens, the first timer to run out starts epoch 0 and the others follow
its header. A die whose sweeps are out of phase with the others sees a later header during its own
sweep, goes back to LISTEN and then follows the next header.

Frame acceptance
----------------

The RX framer hunts for a header, which is a word with both valid bits set, the marker ``0xA5`` and
a correct inverted copy. It takes a header only after a word with a valid bit low, so a header
right after the last flit of a frame is not found, and the sender puts at least one idle flit
between two frames. If ``frame_enable`` is set it reports the header on
``epoch_header_valid`` and takes the frame (epoch ``j``). The frame is dropped and counted in
``FRAMES_LOST`` on any of these:

* a word inside the frame with a valid bit low,
* a word with the FIFO's overflow mark,
* ``epoch_start`` with an epoch later than ``j`` before the frame is complete,
* ``epoch_number`` later than ``j`` when the header arrives, once a sweep has started since core
  reset (a late frame).

The frame is also dropped when the framer is waiting for the local sweep to read a row and the
read side sees the RX FIFO full (the synchronized write pointer shows ``FIFO_DEPTH`` words), after
which the framer discards words and hunts for the next header while the FIFO drains at one word
per cycle. A frame whose sweep never comes, such as one far ahead of the local epoch after a core
reset or a resync, would otherwise hold the FIFO full for good, and the framer would never read
the overflow mark or any later header, so the die could not resynchronize with that peer. A frame
is kept when its ``epoch_header_valid`` comes at most ``2 x FIFO_DEPTH`` cycles before the
``epoch_start`` of its sweep at the partition pins, and dropped when it comes ``2 x FIFO_DEPTH + 2``
cycles or more before.

A complete frame with a bad CRC is counted in ``FRAMES_CRC_BAD`` and not applied. A CRC flit whose
upper half is not the inverse of its lower half counts as a bad CRC. A good one is counted in
``FRAMES_GOOD`` and recorded as done with its epoch ``j``.

Nothing is retransmitted. A peer whose frame is not applied counts as zero for that sweep, and the
mirrors then differ by that peer's consumption in the lost epoch.

Single epoch buffer
-------------------

Each partition holds one epoch of its peer's deltas. The buffer is safe with a single copy because
the RX framer writes row ``r`` of frame ``j`` only after the local sweep ``j`` has read row ``r``.
The partition knows this by counting the ``merge_read`` requests since ``epoch_start`` and
comparing ``j`` with ``epoch_number``. Until then the framer stalls and the flits wait in the RX
FIFO. The wait is bounded in the section RX FIFO depth.

At each ``epoch_start(k)`` the partition latches ``apply``, which is set when a good frame with
epoch ``k-1`` has completed since the previous ``epoch_start``. ``merge_good`` answers every
``merge_read`` of sweep ``k`` with that value. A frame of epoch ``k-1`` still in progress at
``epoch_start(k)`` is dropped.

Protocol models
---------------

Both rules are model-checked in Rumur (``make model``, outside CI). Each runs on one core in
under two minutes and finds no error (895,815 and 1,404,421 states). The model notes in the
``model`` folder give what each model leaves out, its time scale and the traces.

* ``epoch_protocol`` covers the messages between three dies with two-row delta buffers. It treats
  a message that a state does not expect as an error, and checks that each frame is applied once
  and in order, that the mirrors agree, that no flit waits longer than the FIFO bound and that
  there is no deadlock.
* ``bank_pipeline`` is a cycle-by-cycle model of one bank with two ports, a merge op, two macros
  and the write buffer, with only the stalls and bypasses given here. It checks that no update is
  lost or applied out of order and that spread traffic never stalls.

What the models found, and what the design took from them:

* A merge op forced only on a full queue starves when it is the last op of a sweep and both ports
  keep its bank busy. The head is now also forced after four cycles (Merge queue). The bench's
  ``test=review`` loads one bank from both ports through a sweep and failed before the fix.
* The read path's search must also compare the result register, and a write must never merge into
  an entry that drains on the same edge. The bank had both; directed unit tests cover them.
* With a resync that waits in LISTEN without a time-out, a framer stalled on a frame whose sweep
  never comes blocks the link and the die never starts again. The design keeps the listen
  time-out after a resync, and drops a stalled frame when the RX FIFO fills (Frame acceptance).
  The model with these rules finds no deadlock; a peer's frames can then be missing for a few
  sweeps after a die's reset.
* The 348-cycle margin must hold the header delay to a following die, its start delay and the
  frame delay on to a third die. A follower that is one link latency late in every epoch cuts
  off the third die's frames.

Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 26 10 18 30

   * - Clock
     - Source
     - Period
     - Uncertainty (setup, hold)
     - Notes
   * - ``core_clk``
     - Pin, north edge
     - 941 ps
     - 28 ps, 8 ps
     - Balanced over both levels (see Clock insertion stack)
   * - ``fab_clk``
     - Pin, west edge
     - 2,000 ps
     - 60 ps, 8 ps
     - Asynchronous to core_clk
   * - ``tx_div``
     - core_clk divided by 2 in each partition
     - 1,882 ps
     - 56 ps, 8 ps
     - Defined on the cell after the divider flop
   * - ``tx_fwd`` (top: ``peerN_tx_fwd``)
     - tx_div on the partition's tx_fwd pin
     - 1,882 ps
     - 8 ps, 8 ps
     - Data and clock leave on the same edge, so their jitter is common
   * - ``rx_fwd`` (top: ``peerN_rx_fwd``)
     - Pin from the peer's PHY
     - 1,882 ps
     - 56 ps, 8 ps
     - Asynchronous to every other clock
   * - ``scan_clk``
     - Pin, east edge
     - 10 ns
     - 300 ps, 8 ps
     - Mode ``shift`` only

The divider of each partition is free-running from its first core_clk edge after the partition
leaves core reset. Reset holds it at 0, so tx_fwd stops while core reset is asserted.

There are two modes, ``func`` and ``shift``. In ``shift``, ``scan_mode`` selects scan_clk at the
root muxes of core_clk and fab_clk in the top. Inside each partition the tx_div and rx_fwd root
muxes select core_clk, which then carries scan_clk. Scan chains stay within one clock domain, or
cross it through a lockup latch. ``scan_in[4N+3:4N]`` and ``scan_out[4N+3:4N]`` belong to
partition ``N``: chain ``4N`` holds the rx_fwd flops, ``4N+1`` the tx_div flops and ``4N+2`` and
``4N+3`` the core_clk flops. Chains 16 to 18 are the top's core_clk chains and chain 19 its
fab_clk chain. The chains are stitched once the clock tree is built. Each runs from the latest
clock arrival to the earliest, so that no hop sees its capture clock later than its launch clock
and the shift path needs no hold buffers. Falling-edge flops come before rising-edge flops,
because in the other order the first falling-edge flop copies the bit that the last rising-edge
flop took half a period before, and the chain holds one bit fewer than its flops. No chain ends on
the first stage of a synchronizer.

The clock domain crossings are these:

* the RX FIFO (rx_fwd to core_clk), with Gray pointers through 2-stage synchronizers,
* the register bridge (fab_clk to core_clk and back), a 4-phase request and acknowledge through
  2-stage synchronizers,
* the core reset as seen on the fab side, through a 2-stage synchronizer,
* ``rx_ready`` (rx_fwd reset release to core_clk), through a 2-stage synchronizer.

The link controls are quasi-static. core_clk to tx_div is synchronous and timed.

In ``shift`` the transmit root mux passes scan_clk, so the output muxes would switch the TX pins
on every scan clock edge. Each lane and the forwarded clock therefore pass one AND gate of the
same size on every pin, which ``scan_mode`` closes: in ``shift`` every TX pin of every link is held
low, and no TX pin is timed in that mode. In ``func`` the gates add about the same delay to every
lane and to tx_fwd; their threshold voltages are set in the layout (TX window budget).

Transmit pin exceptions
-----------------------

The TX pins carry the only multicycle and false paths inside one clock family, and this is the
reason they are true. Lane ``i`` leaves through a mux whose select is tx_div itself. While tx_div
is high the mux passes ``rise_half[i]``, which was loaded on the falling edge before, and while it
is low it passes ``fall_half[i]``, loaded on the rising edge before. Each half register is
therefore loaded on the edge that deselects it and holds its value for the whole half period in
which it is selected, so the pin can change only when the select changes. tx_fwd leaves through
the same mux cell with constant inputs and changes on the same tx_div edge. Data and forwarded
clock are launched by one edge, and the window of ±70 ps compares their arrivals at the pins on
that edge:

* ``set_multicycle_path -setup 0`` and ``-hold -1`` from tx_div through the root mux output to
  the TX pins put both checks on the launching edge, in place of the next and previous edges that
  the timer would use by default;
* the paths from a tx_div rising edge to a tx_fwd falling edge, and the reverse, are false,
  because a pin change launched on one edge is never compared with the forwarded edge half a unit
  interval away;
* the paths from the half registers through the mux data inputs keep their default timing, which
  checks that each half is stable before its select arrives.

At the top the partition's timing view gives the lanes and tx_fwd as arcs from core_clk, so the
same relation is written as a multicycle of 0 and -1 counted from core_clk. The testbench checks
every transmitted flit against the model on both edges of tx_fwd in the ``frames`` and
``workload`` runs, which fails if a half register is loaded on the wrong edge.

Resets
======

Effect of each reset
--------------------

``core_rst_n`` is asynchronous at the pin. It is synchronized by a 3-flop reset synchronizer on the
core root clock and passed through one register stage of the top's reset tree, which keeps
separate flops for the bank cluster and for the control units. Each unit of the bank cluster (the
ports, every bank and the cluster's own registers), the epoch sequencer and the merge array
registers it once more, so all of them leave reset in the same cycle, one cycle after the register
file, the bridge and the peer boundaries. Each partition's ``core_rst_n`` pin is driven by a top
flop and registered twice more inside before use. Alone, it has these effects:

* All core_clk logic of both levels is reset, and the registers return to their reset values.
  Debits in flight are lost without a verdict.
* ``link_enable`` and ``frame_enable`` are cleared, so every partition's RX side goes into reset as
  well (see below), and TX sends zeros once the reset is released.
* tx_div is held at 0, so tx_fwd stops.
* After release the banks zero every entry. ``ready`` stays low until that is done, and the epoch
  sequencer starts in LISTEN.
* The fab side sees the core reset through a 2-flop synchronizer. While it does, every AHB
  transfer to an address other than ``ID`` ends with an ERROR response. A transfer in flight
  when the core reset is asserted also ends with ERROR, unless the core side had finished it
  before the reset reached the bridge. It then ends with OKAY and, for a read, the value read
  before the reset.

``fab_rst_n`` is synchronized by a 3-flop reset synchronizer on the fab root clock. Alone, it
resets the AHB slave and the fab half of the register bridge. While it is asserted the slave drives
``ahb_hreadyout`` high and ``ahb_hresp`` low and accepts nothing. A write in flight when it is
asserted may or may not take effect. Debits, epochs and the register contents on the core
side are not disturbed.

The RX reset of a partition is requested by a core_clk flop, ``rx_reset_request_n``, which is high
when the core reset is released and ``link_enable`` is set. It is the asynchronous input of a
reset synchronizer on the rx_fwd root. The released output is synchronized back to core_clk as
``rx_ready``. While ``rx_ready`` is low the RX FIFO read side, its pointer synchronizers, the RX
framer and the PRBS checkers are held in reset. Clearing ``link_enable`` therefore resets both
sides of the FIFO, and a stopped rx_fwd keeps the read side in reset, so a retrain never lets stale
entries through.

The bridge's core half finishes an operation that it has taken even when the request falls first,
and then raises no acknowledge for it. The fab half raises a new request only when it sees the
acknowledge low. A fab reset therefore never pairs a new transfer with the answer of an old one.

Minimum lengths
---------------

``core_rst_n`` must be held low for at least 32 core_clk cycles, and ``fab_rst_n`` for at least 8
fab_clk cycles. Each length must cover the longest chain of clocks, pipelines and handshakes that
the reset has to clear before its release reaches the first flop.

For the core reset there are two such chains. Cycles count core_clk periods (941 ps) from
``core_rst_n`` falling, and a synchronizer is counted with one extra cycle for phase.

.. list-table:: Core reset, RX chain
   :header-rows: 1
   :widths: 70 15 15

   * - Step
     - Cycles
     - Total
   * - Top synchronizer asserts at once, reset tree flop takes it
     - 1
     - 1
   * - Two flops inside the partition
     - 2
     - 3
   * - ``link_enable`` cleared, ``rx_reset_request_n`` low
     - 1
     - 4
   * - rx_fwd reset synchronizer at its full depth (3 rx_fwd cycles)
     - 6
     - 10
   * - 2-flop synchronizer back to core_clk, ``rx_ready`` low
     - 3
     - 13

The rx_fwd reset synchronizer asserts its output at once, but the flops behind it reset
synchronously. We budget its full depth so that the rx_fwd logic has certainly taken the reset.

.. list-table:: Core reset, bridge chain
   :header-rows: 1
   :widths: 70 15 15

   * - Step
     - Time
     - Total
   * - Top synchronizer and reset tree flop
     - 0.9 ns
     - 0.9 ns
   * - Fab side's 2-flop view of the core reset (3 fab_clk cycles)
     - 6.0 ns
     - 6.9 ns
   * - Fab half ends the transfer with ERROR and drops the request
     - 2.0 ns
     - 8.9 ns
   * - Core half's 2-flop request synchronizer sees it low (3 core_clk cycles)
     - 2.8 ns
     - 11.7 ns

The bridge chain ends at 11.7 ns, or 13 core_clk cycles. Both chains therefore need 13 cycles, and
32 cycles gives more than twice that. The core half of the bridge is then idle and sees no stale
request when it leaves reset.

For the fab reset, counted in fab_clk periods (2,000 ps) from ``fab_rst_n`` falling:

.. list-table:: Fab reset
   :header-rows: 1
   :widths: 70 15 15

   * - Step
     - Cycles
     - Total
   * - Fab synchronizer asserts at once, slave and bridge half take it
     - 1
     - 1
   * - Core half's request synchronizer sees the request low (3 core_clk cycles)
     - 1.5
     - 2.5
   * - Core half drops the acknowledge
     - 0.5
     - 3
   * - Fab half's 2-flop acknowledge synchronizer sees it low
     - 3
     - 6

The chain needs 6 fab_clk cycles, which 8 covers. The request also stays low for the whole fab
reset, far longer than the core half needs to see it fall. The 2-flop synchronizers have no
reset, and both chains above end with every one of them flushed to its reset-time value.

Sizes and margins
=================

RX FIFO depth
-------------

The RX FIFO is sized to the longest wait of a flit, not to the start skew between dies. A die that
is behind a sender starts its sweep a fixed time after that sender's header reaches it, and the
frame's rows then arrive at the rate the sweep reads them (one row per four cycles). A flit
therefore waits for the following, at one flit per rx_fwd cycle (2 core cycles):

.. list-table:: RX FIFO wait
   :header-rows: 1
   :widths: 70 30

   * - Term
     - Core cycles
   * - Header at the partition pin to ``epoch_header_valid`` at its pin (capture, FIFO, framer)
     - 7 to 8
   * - ``epoch_header_valid`` at the partition pin to ``epoch_start`` at the partition pins
       (both boundary registers and the start rule)
     - 5
   * - Row read, ``merge_read`` to its answer
     - 6
   * - RX FIFO synchronizer, 2 core_clk cycles plus 1 rx_fwd cycle
     - 4
   * - Total
     - 23

The two header terms are measured on the RTL. In 23 cycles 12 flits arrive, so the FIFO must
hold 12 entries.

* With 14 entries, 2 entries (4 cycles) are left for the flit that the framer holds while it
  assembles a row and for rx_fwd phase.
* With 8 entries a following die would lose the leading die's frame in every epoch, because 8
  entries cover only 16 of the 23 cycles.
* Each further pair of entries costs two words of 67 bits in the RX FIFO and two of 66 bits in
  the TX FIFO, about 390 cells in each partition, and gains nothing in the protocol.

We use 14 (``FIFO_DEPTH``), the depth at which the first synthesis gives the partition its planned
21,000 cells (21,000 at 14, 21,777 at 16). A depth that is not a power of two uses a Gray code
with an offset. A header that arrives while the die is still in its previous sweep means the dies
are out of phase. Its frame waits past the bound, overflows and is dropped, and the start rule
then resynchronizes the die.

Clock insertion stack
---------------------

Every core_clk register of both levels is balanced to about 545 ps, within the window of 480 to
580 ps, with a skew of at most 100 ps. A script of our own checks both on flat timing over the two
levels. The delay is placed at the branch points, not at the root:

.. list-table:: core_clk insertion (estimate)
   :header-rows: 1
   :widths: 70 30

   * - Segment
     - Delay
   * - Pin, scan mux and trunk along the band above the partitions, to each partition pin
     - about 245 ps
   * - Delay section and tree inside a partition, behind its pin
     - about 300 ps
   * - Top's own registers, through one delay section ahead of the top's tree
     - about 545 ps from the pin

The first estimate gave the trunk 150 ps and the partition 380 ps. With wire values fitted to
the sign-off extraction the trunk reads about 245 ps, so the partition's share came down to
300 ps.

Placement estimates read the top's routed clock 45 ps early on average and up to 126 ps for
some leaves, because the upper levels of the tree and the trunk detour around the band between
the partitions and the bank strip. Global routes read the routed leaves within about 6 ps, so
after the global route the top's clock is balanced again on them. The partition pins are brought
within one buffer of each other, and the top's leaves are set to the partitions' mean register
arrival. Late branches are moved to nearer tree nets, and leaf delay chains are added or taken
off. Every register keeps its clock gates through these edits.

The four tx_div divider flops are the only core_clk registers outside the window. Each takes
core_clk straight from its partition pin, ahead of the partition's delay section, and sits beside
the TX pins. They launch only tx_div and face no switch pipeline, so the window does not apply to
them. The insertion report lists them separately with this reason.

TX window budget
----------------

The TX data, valid and forwarded clock all pass through output muxes selected by tx_div. The
whole clock path from the top's core_clk pin to the TX pins is therefore data to the timer and
earns no common-path credit. With 5% derates each way, every 100 ps of that path costs 10 ps of
the window.

.. list-table:: TX pin window
   :header-rows: 1
   :widths: 70 30

   * - Term
     - Budget
   * - Derates, 10% of the shared path of about 350 ps
     - 35 ps
   * - Mismatch between the 34 branches of the tx_div spine (33 lanes and tx_fwd)
     - 15 ps
   * - Uncertainty of the forwarded clock
     - 8 ps
   * - Total, against a window of 70 ps
     - 58 ps

This leaves about 12 ps. The rule to hold is 10% of the shared path, plus mismatch, plus 8 ps,
within the window. The short shared path is the reason for the divider placement above. With the
divider on the balanced tree the path would be about 715 ps, and the derates alone would take
72 ps. One buffer level drives the 34 mux selects.

In the layout, each lane's mux and its port buffer stand in the two rows right above the lane's
pin, the forwarded clock's mux among them, and one BUFx16f in SLVT over the middle of the group
drives all 34 selects. The divider's clock pin and the TX root mux's core_clk input hang on the
partition pin's own net with no buffer between, the divider is an SDFHx4 in SLVT and the inverter
after it an INVx3 in SLVT. These cells keep their size and place through repair. The first layout,
with the muxes where placement left them up to 35 um from their pins and a BUFx4 ahead of the
divider, missed the window by 9 ps each way at SS; the numbers of the current one are in the run
records.

The mismatch term is mostly the select net's wire: the lanes at its ends see the select up to
12 ps after those in the middle, while each lane alone keeps 7 ps or more between its setup and
hold at the partition pins. A last layout stage of the partition therefore sets threshold
voltages on the routed database. tx_fwd's pin gate goes to LVT, about 4 ps later, and each lane's
pin gate and port buffer take SLVT, LVT or RVT, whichever gives the lane the largest margin on
its weaker side at SS. The cells keep their size and footprint, so no wire changes. The top's
last stage does the same for each lane's port buffer, behind the pair of inverters that each
forwarded clock passes at the top.

The core_clk registers that feed the TX FIFO are clocked about 200 ps later than tx_div, which the
synchronous crossing absorbs.

SRAM clock offset
-----------------

The SRAM clock pins are taken off the macro tree and put on the register tree, about 45 ps earlier
than the registers that drive them. The macros sit at about 505 ps and their driving registers at
about 550 ps, both inside the window. The macros need 50 ps of hold on every input (before
derates), and the path delay an input needs is that hold plus 8 ps of uncertainty plus the amount
by which the macro clock is later than the register clock:

.. list-table:: Macro input hold
   :header-rows: 1
   :widths: 50 25 25

   * - Clocks (register, macro)
     - Offset
     - Path needed
   * - 530 ps, 575 ps
     - +45 ps
     - 103 ps
   * - 530 ps, 530 ps
     - 0 ps
     - 58 ps
   * - 550 ps, 505 ps
     - -45 ps
     - 13 ps

With the macro 45 ps earlier the inputs need almost no hold buffers. The cost is 45 ps of setup
on the input paths, which have the room because the address and data registers sit beside the
macro. The read path gains the same 45 ps. The macro figures (50 ps setup and hold, 218 ps access)
come from a typical-only model that is used at every corner, so they are estimates.

In the layout each macro's clock pin gets a BUFx4 beside it, fed from the register tree's net
whose arrival, plus that buffer and the wire to the pin, comes nearest the target. The candidates
are the levels above the leaf nearest the macro and every other buffered net of the tree whose
driver lies within 60 um. On the top's first pass, with the levels above the nearest leaf alone,
the far banks' macros came out up to 140 ps late; on the second, all 16 came within 11 ps of the
target at placement (runs/route_top_second.rst).

After routing, an SRAM whose clock comes out more than 25 ps early and whose paths keep less than
10 ps of setup takes its clock buffer in RVT in the top's last stage, which moves the clock about
37 ps later with no new wire.

Peer link pin timing
--------------------

All link pins are timed against the forwarded clock at the pin, on both edges.

.. list-table:: Link pin timing
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Limit
   * - RX data and valid
     - Valid from 200 ps before to 200 ps after each rx_fwd edge at the pins
   * - RX lane budget
     - Data pin-to-capture delay minus rx_fwd insertion to that lane's flops within ±110 ps, at SS
       and FF
   * - RX lane spread
     - All 33 lanes within 90 ps of each other
   * - rx_fwd insertion
     - At most 350 ps
   * - TX data and valid
     - Every pin switches within ±70 ps of its tx_fwd edge at the pin, at SS and FF

A per-lane report of our own, at SS and FF for all four placements, checks these limits.

The RX capture flops sit on a short branch of rx_fwd beside the pins, and each data lane gets the
delay that matches that branch. With the lane budget at ±110 ps, 90 ps of the 200 ps data window is
left on each side for the capture flop and uncertainty.

Utilization and outline
-----------------------

The first outlines below were estimates from 0.12 um² per standard cell, before synthesis. For a level with ``n`` cells of its own and macros of area ``A``, the core area is
``(0.12 n + A) / 0.54``. Utilization is the area of the level's own cells and macros over its core
area less the footprints of hardened partitions.

.. list-table:: Outline (estimate)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Cells
     - Macros
     - Core area at 54%
     - Outline
   * - Partition
     - 21,000 (2,520 um²)
     - 2 x 16.72 x 84.0 um (2,809 um²)
     - 9,870 um²
     - 74 x 134 um
   * - Top, own
     - 16,000 (1,920 um²)
     - 16 x 16.72 x 42.0 um (11,236 um²)
     - 24,360 um²
     - 
   * - Die
     - 
     - 
     - 64,000 um² with four partitions
     - 340 x 188 um (1.8:1)

At RTL freeze the first synthesis replaced these figures. The partition came out at 20,711 cells
with a FIFO depth of 14, as planned. The top's own logic came out at 56,140 cells, 51,679 of them
logic cells by the sign-off count, against the 16,000 of the estimate. The eight bank pipelines take
about 3,100 cells each, and the sixteen per-macro write buffers (three 72-bit entries each) about
780 each. The first estimate left the write buffers out. No function was added or cut, so the
planned size of the top is now 52,000 logic cells, and the sign-off ceiling is twice that, 104,000.

The outlines were sized from the measured areas at 54% utilization and are fixed from freeze on.
The floorplan scripts take them as given.

.. list-table:: Outline at RTL freeze
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Core
     - Die
     - Die area (ceiling)
   * - Partition
     - 80.568 x 144.990 um
     - 82.728 x 147.150 um
     - 12,173 um² (12,200 um²)
   * - Top
     - 392.256 x 218.160 um
     - 394.416 x 220.320 um
     - 86,898 um² (87,000 um²)

Floorplan
=========

Top
---

* The four partitions sit in a row on the south edge with 10 um channels (4 x 74 + 3 x 10 = 326
  um), against a limit of 12 um. Each faces its PHY with its link pins on its south edge.
* The strip above the partitions is about 54 um tall. It holds eight bank tiles across the die.
  Each tile is two 256x64 macros with their pin edges facing a logic column of about 9 um between
  them.
* The debit ingress and verdict registers sit in a band along the north edge, with the debit and
  verdict pins and core_clk.
* The merge array and epoch sequencer sit in a band between the bank tiles and the partitions, in
  the middle of the die. The four 128-bit delta buses arrive there from the south and fan out north
  to the eight banks. The snapshot row returns south along the same band and is registered once
  near each partition.
* The AHB slave, bridge and registers sit at the west end of the strip, beside the AHB pins and
  fab_clk. The scan pins are on the east edge.

The bank macros are 42 um tall, so about 12 um of the strip is left for the north band and the
merge band. The first floorplan must confirm that this is enough for the delta buses.

Partition
---------

The two 256x128 macros stand against the west and east edges with their pins facing the logic
between them. RX capture, the TX serializer and both FIFOs sit along the south edge, the framers
and PRBS logic in the middle, and the core-side pins and boundary registers along the north edge.
The divider, the tx_div spine and the 34 output muxes sit beside the TX pins.

PHY boundary view
-----------------

The link pins are on the partition's south edge in two groups, RX in the west half and TX in the
east half. Within each group the lanes run west to east in the order 0 to 31 and then valid. The
forwarded clock pin sits in the middle of its group, between lanes 15 and 16, to keep the lane
branches short.

.. list-table:: Partition south edge, west to east
   :header-rows: 1
   :widths: 50 50

   * - RX group
     - TX group
   * - ``rx_data[0]`` to ``rx_data[15]``
     - ``tx_data[0]`` to ``tx_data[15]``
   * - ``rx_fwd``
     - ``tx_fwd``
   * - ``rx_data[16]`` to ``rx_data[31]``
     - ``tx_data[16]`` to ``tx_data[31]``
   * - ``rx_valid``
     - ``tx_valid``

The top's ``peerN_`` pins are placed on the die's south edge directly below the matching pins of
partition ``N``, in the same order.

Routing, power and cells
------------------------

* The partitions route on M1 to M5 and the top on M1 to M7. M8 and M9 carry the top's power mesh.
* The static IR-drop limit of 3% per rail is shared out as 2% for the top and 1% for each
  partition, because the drops of the two levels add.
* For IR analysis each 256x64 macro draws 1.5 mW and each 256x128 macro 2.5 mW.
* Synthesis maps to RVT and LVT cells. SLVT is used only where timing needs it, on at most 35% of
  the cells of each level.

Utilization, channel width and the SLVT share are checked by our own scripts on the placed database.
