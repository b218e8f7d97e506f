======================================
Krennerite-MTR Interface Specification
======================================

Top level ports
===============

``mtr_top`` has ports on all four edges. Every port is a scalar or a packed vector. Every top
output is driven by a flop, so there is no combinational path from an input to an output. The
exceptions are ``scan_out`` and the peer TX pins, which come straight from the partitions. In the
tables, ``P`` is a debit port (0 or 1) and ``N`` a peer link (0 to 3).

.. list-table:: North edge
   :header-rows: 1
   :widths: 24 7 7 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - Core clock, 941 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``debitP_valid``
     - in
     - 1
     - core_clk
     - A debit is offered
   * - ``debitP_ready``
     - out
     - 1
     - core_clk
     - The port can take a debit at the next rising edge
   * - ``debitP_meter``
     - in
     - 12
     - core_clk
     - Meter number
   * - ``debitP_length``
     - in
     - 16
     - core_clk
     - Packet length in bytes
   * - ``debitP_tag``
     - in
     - 8
     - core_clk
     - Returned with the verdict
   * - ``verdictP_valid``
     - out
     - 1
     - core_clk
     - High for one cycle per accepted debit
   * - ``verdictP_tag``
     - out
     - 8
     - core_clk
     - Tag of that debit
   * - ``verdictP_exceed``
     - out
     - 1
     - core_clk
     - High for exceed, low for conform

.. list-table:: West edge
   :header-rows: 1
   :widths: 24 7 7 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``fab_clk``
     - in
     - 1
     - 
     - Fabric clock, 2,000 ps, asynchronous to core_clk
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - Fabric reset, active low
   * - ``ahb_hsel``
     - in
     - 1
     - fab_clk
     - Slave select
   * - ``ahb_haddr``
     - in
     - 16
     - fab_clk
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - fab_clk
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - fab_clk
     - High for a write
   * - ``ahb_hsize``
     - in
     - 3
     - fab_clk
     - Transfer size, only 2 (32 bits) is served
   * - ``ahb_hburst``
     - in
     - 3
     - fab_clk
     - Not used, every beat is a single transfer
   * - ``ahb_hprot``
     - in
     - 4
     - fab_clk
     - Not used
   * - ``ahb_hwdata``
     - in
     - 32
     - fab_clk
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - fab_clk
     - Previous transfer has ended
   * - ``ahb_hreadyout``
     - out
     - 1
     - fab_clk
     - Low to extend the data phase
   * - ``ahb_hrdata``
     - out
     - 32
     - fab_clk
     - Read data
   * - ``ahb_hresp``
     - out
     - 1
     - fab_clk
     - High for ERROR

.. list-table:: South edge, one group per peer link
   :header-rows: 1
   :widths: 24 7 7 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``peerN_rx_fwd``
     - in
     - 1
     - 
     - Forwarded clock from the PHY of link N
   * - ``peerN_rx_data``
     - in
     - 32
     - rx_fwd, both edges
     - Receive lanes
   * - ``peerN_rx_valid``
     - in
     - 1
     - rx_fwd, both edges
     - Receive valid lane
   * - ``peerN_tx_fwd``
     - out
     - 1
     - 
     - Forwarded clock to the PHY (tx_div of partition N)
   * - ``peerN_tx_data``
     - out
     - 32
     - tx_fwd, both edges
     - Transmit lanes
   * - ``peerN_tx_valid``
     - out
     - 1
     - tx_fwd, both edges
     - Transmit valid lane

.. list-table:: East edge
   :header-rows: 1
   :widths: 24 7 7 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``scan_clk``
     - in
     - 1
     - 
     - Scan shift clock, 10 ns
   * - ``scan_mode``
     - in
     - 1
     - static
     - High selects mode ``shift``
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - Shift enable
   * - ``scan_in``
     - in
     - 20
     - scan_clk
     - Chain inputs
   * - ``scan_out``
     - out
     - 20
     - scan_clk
     - Chain outputs

Chains ``4N`` to ``4N+3`` run through partition ``N``. Chains 16 to 18 are the top's core_clk
chains and chain 19 its fab_clk chain. In the RTL the chain outputs are tied to 0, because the
chains are stitched after placement.

The pin order of the link groups and the timing of the link pins are given in the Krennerite-MTR
Specification, sections PHY boundary view and Peer link pin timing. The budgets of the other
ports count from the mean clock arrival at the registers of the port's clock, at each corner:

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 16 27 27

   * - Ports
     - Clock
     - Outside delay before an input
     - Outside delay after an output
   * - ``debitP_valid``, ``_meter``, ``_length``, ``_tag``
     - core_clk
     - 0 to 420 ps
     - 
   * - ``debitP_ready``, ``verdictP_*``
     - core_clk
     - 
     - 0 to 470 ps
   * - ``ahb_*``
     - fab_clk
     - 0 to 900 ps
     - 0 to 1,000 ps

Debit and verdict
=================

A debit is accepted at a rising edge of core_clk at which ``debitP_valid`` and ``debitP_ready``
are both high. The port register takes the meter, length and tag at that edge, so the fields need
to be valid only there. ``debitP_ready`` comes from a flop and is high while the port's skid
buffer has room. The port does not require ``valid`` to stay high until the debit is accepted.

For a debit accepted at edge ``e``, ``verdictP_valid``, ``verdictP_tag`` and ``verdictP_exceed``
are sampled high at edge ``e+7`` when the bank is free. Contention (a bank conflict with the other
port, a full write buffer, or a forced merge op or meter command) can delay it further. Each port
returns its verdicts in the order its debits were accepted, and ``verdictP_valid`` is high for
exactly one cycle per debit.

The cost and the conform rule are given in the Krennerite-MTR Specification, section Meter entry.
Each port sustains one debit per cycle for spread traffic as defined in the
Krennerite-MTR Specification, section Bank schedule. A port that sends every debit to one macro is
served at no more than one debit every two cycles, and each merge op on that macro costs it about
one more slot. ``ready`` drops in between.

Register access
===============

The AHB-Lite slave runs on fab_clk. It serves word transfers only (``ahb_hsize`` = 2 and
``ahb_haddr[1:0]`` = 0). A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and a NONSEQ or
SEQ ``ahb_htrans`` are sampled in its address phase. ``ahb_hreadyout``, ``ahb_hrdata`` and
``ahb_hresp`` come from flops.

* Every access except to ``ID`` passes through the register bridge to core_clk. The data phase is
  held with ``ahb_hreadyout`` low until the core side has finished. The number of wait states is
  not fixed.
* A write to ``METER_COMMAND`` completes only after the command has completed.
* A transfer of any other size, a misaligned address or an unmapped address gets a two-cycle ERROR
  response. ``ahb_hresp`` is high in both cycles and ``ahb_hreadyout`` is low in the first.
* Bursts are served as single transfers, beat by beat.
* A write to a read-only register or bit is ignored with an OKAY response. Unused bits read 0.

Register map
============

Byte addresses are 16 bits. Every register is reset by the core reset, except ``ID``.

.. list-table:: Top registers
   :header-rows: 1
   :widths: 10 18 10 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D545231
     - [31:0] constant, answered on the fab side
   * - 0x0004
     - ``DIE_ID``
     - RW
     - 0
     - [2:0] this die's number, sent in the header die field
   * - 0x0008
     - ``EPOCH_LENGTH``
     - RW
     - 2400
     - [15:0] epoch length in core_clk cycles. Values below 2,400 act as 2,400 and read back as
       written.
   * - 0x000C
     - ``EPOCH_STATUS``
     - RO
     - 0x00020000
     - [15:0] epoch of the current sweep, or of the last one between sweeps. [16] sweep active.
       [17] listening. [18] a sweep has started since core reset. [19] bank init done.
   * - 0x0010
     - ``FRAME_MASK``
     - RO
     - 0
     - [3:0] ``merge_good`` of peer N at bit N in the current or last sweep
   * - 0x0020
     - ``METER_INDEX``
     - RW
     - 0
     - [11:0] meter for ``METER_COMMAND``
   * - 0x0024
     - ``METER_TOKENS``
     - RW
     - 0
     - [21:0] tokens. Reads return them sign-extended to 32 bits, writes take bits [21:0].
   * - 0x0028
     - ``METER_CONFIG``
     - RW
     - 0
     - [11:0] refill. [28:16] cap.
   * - 0x002C
     - ``METER_DELTA``
     - RO
     - 0
     - [15:0] delta
   * - 0x0030
     - ``METER_COMMAND``
     - WO
     - 
     - 1 reads meter ``METER_INDEX`` into ``METER_TOKENS``, ``METER_CONFIG`` and
       ``METER_DELTA``. 2 writes ``METER_TOKENS`` and ``METER_CONFIG`` into meter
       ``METER_INDEX`` and keeps its delta. Other values are ignored. Reads return 0.
   * - 0x0034
     - ``PARITY_STATUS``
     - RO, W1C
     - 0
     - [0] a parity error has been seen, write 1 to clear. [27:16] meter of the last error.

Partition ``N`` has its registers at 0x1000 + 0x400 * N + offset. The bridge passes the offset
to the partition as a word address (``config_addr`` = offset[9:2]).

.. list-table:: Partition registers
   :header-rows: 1
   :widths: 14 18 10 10 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``LINK_CONTROL``
     - RW
     - 0
     - [0] ``link_enable``. [1] ``frame_enable``. [2] write 1 to clear the lane error counters,
       reads 0.
   * - 0x004
     - ``LINK_STATUS``
     - RO
     - 0
     - [0] ``rx_ready``. [1] RX frame in progress. [2] TX frame in progress.
   * - 0x008
     - ``FRAMES_GOOD``
     - RO
     - 0
     - [31:0] good frames
   * - 0x00C
     - ``FRAMES_CRC_BAD``
     - RO
     - 0
     - [31:0] complete frames with a bad CRC
   * - 0x010
     - ``FRAMES_LOST``
     - RO
     - 0
     - [31:0] dropped frames
   * - 0x014
     - ``LAST_HEADER``
     - RO
     - 0
     - [15:0] epoch and [23:16] die of the last header reported on ``epoch_header_valid``
   * - 0x080 + 4 * lane
     - ``LANE_ERRORS``
     - RO
     - 0
     - [15:0] PRBS errors of lane 0 to 31, or of the valid lane (lane 32)

Every other address gets ERROR. The frame counters count modulo 2^32 and, with ``LAST_HEADER``,
are cleared only by the core reset. The lane error counters saturate at 0xFFFF. They are cleared by
the core reset, by the clear bit and while ``rx_ready`` is low.

Partition ports
===============

``mtr_peer`` has its core side on its north edge and its link pins on its south edge. It has a
parameter ``FIFO_DEPTH`` = 14, which the top does not override.

.. list-table:: mtr_peer ports
   :header-rows: 1
   :widths: 24 7 7 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - Core clock from the top
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - Core reset, already synchronized in the top, registered twice more inside
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - 
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan_clk
     - Four chains, ``scan_out`` tied to 0 in the RTL
   * - ``merge_read``
     - in
     - 1
     - core_clk
     - Read a row of the delta buffer
   * - ``merge_row``
     - in
     - 9
     - core_clk
     - Row 0 to 511
   * - ``merge_valid``
     - out
     - 1
     - core_clk
     - Answer to a ``merge_read``
   * - ``merge_good``
     - out
     - 1
     - core_clk
     - The frame held for this sweep is applied
   * - ``merge_data``
     - out
     - 128
     - core_clk
     - Row ``r`` holds meters ``8r`` to ``8r+7``, meter ``8r+i`` at [16i+15:16i]
   * - ``snapshot_valid``
     - in
     - 1
     - core_clk
     - A snapshot row is offered
   * - ``snapshot_data``
     - in
     - 128
     - core_clk
     - Local deltas, same layout as ``merge_data``
   * - ``epoch_start``
     - in
     - 1
     - core_clk
     - One-cycle pulse when the local sweep starts
   * - ``epoch_number``
     - in
     - 16
     - core_clk
     - Epoch of that sweep, held until the next pulse
   * - ``epoch_die``
     - in
     - 8
     - core_clk
     - This die's number (``DIE_ID``), static
   * - ``epoch_header_valid``
     - out
     - 1
     - core_clk
     - One-cycle pulse for each good header while ``frame_enable`` is set
   * - ``epoch_header_number``
     - out
     - 16
     - core_clk
     - Epoch of that header
   * - ``config_valid``
     - in
     - 1
     - core_clk
     - One-cycle register request
   * - ``config_write``
     - in
     - 1
     - core_clk
     - High for a write
   * - ``config_addr``
     - in
     - 8
     - core_clk
     - Word address
   * - ``config_wdata``
     - in
     - 32
     - core_clk
     - Write data
   * - ``config_ack``
     - out
     - 1
     - core_clk
     - One-cycle pulse per request
   * - ``config_rdata``
     - out
     - 32
     - core_clk
     - Read data, valid while ``config_ack`` is high
   * - ``rx_fwd``
     - in
     - 1
     - 
     - Forwarded clock from the PHY
   * - ``rx_data``, ``rx_valid``
     - in
     - 32, 1
     - rx_fwd, both edges
     - Receive lanes
   * - ``tx_fwd``
     - out
     - 1
     - 
     - Forwarded clock (tx_div)
   * - ``tx_data``, ``tx_valid``
     - out
     - 32, 1
     - tx_fwd, both edges
     - Transmit lanes

Every core-side input is registered at the partition's input and every core-side output comes
from a flop. The top registers its side as well. The latencies below are counted at the partition
pins and include those flops.

* ``merge_valid``, ``merge_good`` and ``merge_data`` answer each ``merge_read`` exactly 6 cycles
  later. A read sampled at edge ``t`` is answered at edge ``t+6``.
* The first ``merge_read`` of a sweep (row 0) comes in the cycle of ``epoch_start``, and the
  others follow one every 4 cycles.
* Snapshot rows arrive in order, rows 0 to 511, one every 4 cycles. The top sends row 0 24
  cycles after ``epoch_start``. The TX header leaves the link pins 7 to 8 cycles after the first
  snapshot row, so 31 or 32 cycles after ``epoch_start`` with the top's offset, by the phase of tx_div.
* ``config_ack`` pulses exactly once for each request, 1 to 4 cycles after ``config_valid``, with
  ``config_rdata`` valid in that cycle for a read. The top issues one request at a time.

Peer link format
================

Lanes
-----

A flit is 64 bits plus a valid bit for each half of the forwarded clock cycle. Each lane carries
two bits per cycle:

.. list-table:: Lane format
   :header-rows: 1
   :widths: 30 35 35

   * - Lane
     - After the rising edge
     - After the falling edge
   * - ``data[i]``, i = 0 to 31
     - Flit bit ``i``
     - Flit bit ``32+i``
   * - ``valid``
     - ``valid_rise``
     - ``valid_fall``

TX is edge-aligned, and the data switch with each tx_fwd edge. On RX the PHY centres the data on
the rx_fwd edges. The rising half is captured on the rising edge of rx_fwd and the falling half
on the falling edge, and the two are written into the RX FIFO as one
word {falling half, rising half}.

What the lanes carry depends on the link controls:

* With ``link_enable`` low, every lane carries 0.
* With ``link_enable`` high and ``frame_enable`` low, every lane (valid included) carries PRBS-31.
* With both high, the lanes carry frames and, between frames, idle flits with all data 0 and both
  valid bits 0. At least one idle flit separates two frames.

Frame
-----

A frame is a header flit, 1,024 data flits and a CRC flit, back to back, with both valid bits high
in every flit.

.. list-table:: Frame flits
   :header-rows: 1
   :widths: 18 82

   * - Flit
     - Contents
   * - Header
     - [15:0] epoch, [23:16] die (``epoch_die``), [31:24] 0xA5, [63:32] the inverse of [31:0]
   * - Data ``j`` (0 to 1023)
     - Delta of meter ``4j+i`` at [16i+15:16i], i = 0 to 3
   * - CRC
     - [31:0] CRC-32, [63:32] its inverse. A CRC flit whose upper half is not the inverse of its
       lower half counts as a bad CRC.

Row ``r`` of the delta buffer is thus data flit ``2r`` (row bits [63:0]) followed by data flit
``2r+1`` (row bits [127:64]).

The CRC covers the header and the 1,024 data flits. It uses the polynomial 0x04C11DB7 with the
register preset to 0xFFFFFFFF, no reflection, each flit fed as 64 bits from bit 63 down to bit 0,
and the result XORed with 0xFFFFFFFF. This is CRC-32/BZIP2 over the flits written as big-endian
bytes. Two frames for checking a model:

.. list-table:: CRC examples
   :header-rows: 1
   :widths: 40 30 30

   * - Frame
     - Header
     - CRC
   * - Epoch 0, die 0, every delta 0
     - 0x5AFFFFFFA5000000
     - 0x3E6A95C6
   * - Epoch 1, die 2, delta of meter ``m`` equal to ``m``
     - 0x5AFDFFFEA5020001
     - 0x2ACDF8C0

PRBS-31
-------

Each lane carries its own sequence with ``b[n] = b[n-28] XOR b[n-31]``, and the rising-half bit
precedes the falling-half bit. The TX generators start from any nonzero state, different on each
lane. The checker of a lane counts every received bit with ``b[n] != b[n-28] XOR b[n-31]``,
computed on the received bits. Checking starts at the 33rd bit after ``rx_ready`` rose or after
the counters were cleared. A single flipped bit is therefore counted up to three times. The
checkers hold their counts while ``frame_enable`` is set.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Both ports address one bank in one cycle
     - One debit is served and the other waits in its port's skid buffer. The ports win in turn,
       so a debit that has lost a conflict wins the next one it meets. ``ready`` drops only when
       the skid buffer is full.
   * - Both ports address one meter
     - The debits are applied in the order in which the bank updates them. For debits in the
       same cycle that order is free. Each verdict is computed on the entry left by the debit
       before it in that order.
   * - Debit and merge op on one meter
     - Debits win the update slot until the merge queue is full or its head has waited four
       cycles. A debit applied before the merge
       op counts in that snapshot's delta, and one applied after it counts in the next.
   * - Meter command against debits or a merge op on one meter
     - Applied in the bank's update order. A read returns the entry at that point. A write keeps
       the delta, so debits applied before it still count in the next snapshot.
   * - Meter command before bank init is done
     - Waits for init, and the AHB write waits with it.
   * - Clearing write to ``PARITY_STATUS`` in the cycle of a new parity error
     - The error bit stays set and holds the new meter.
   * - AHB transfer while the core is in reset
     - ERROR, except to ``ID``. A transfer in flight when the core reset is asserted also ends
       with ERROR, unless the core side had finished it before the reset reached the bridge. It
       then ends with OKAY and, for a read, the value read before the reset.
   * - AHB transfer while the fab side is in reset
     - Not accepted. ``ahb_hreadyout`` is high and ``ahb_hresp`` low. A write in flight when the
       fab reset is asserted may or may not take effect.
   * - Header of a later epoch during a sweep
     - The sequencer finishes the sweep and goes to LISTEN. It then follows the next header
       with a later epoch, or starts on its own when the listen time runs out.
   * - Header of the same or an earlier epoch
     - Ignored by the start rule. The framer still takes the frame unless it is late.
   * - Several headers within the follow delay, or a header in the cycle the timer runs out
     - The sweep takes one of the epochs on offer (a header's, or last+1 from the timer), and
       which one is free. A header that arrives in the follow delay with a later epoch than the
       sweep that starts sets ``resync``.
   * - ``epoch_start`` while a frame of the previous epoch is in progress
     - The frame is dropped and counted in ``FRAMES_LOST``.
   * - ``frame_enable`` cleared during a TX frame
     - The frame is finished.
   * - ``frame_enable`` cleared during an RX frame
     - The frame is received to its end, counted and applied as usual. ``frame_enable`` gates
       only the taking of a header.
   * - ``link_enable`` cleared during a frame
     - TX abandons the frame and the lanes go to zeros, so the peer drops it. The RX side goes
       into reset, and whether its frame in progress is counted in ``FRAMES_LOST`` is free.
   * - Lane counters cleared during training
     - The counts restart from 0, and the first 32 bits after the clear are not checked.

Resets at the ports
===================

The effect of each reset and its minimum length are given in the Krennerite-MTR Specification,
section Resets. At the ports this is seen as follows:

* ``debitP_ready`` is low while the core reset is asserted and until bank init is done, at least
  256 cycles after the release. ``verdictP_valid`` is low during the reset, and debits accepted
  before it get no verdict. The reset reaches the port flops through the pin's synchronizer, the
  reset tree flop and the port's own register, so both signals may still be high at the first four
  rising core_clk edges after ``core_rst_n`` falls.
* After ``fab_rst_n`` rises, the slave takes no transfer sampled at any of the first three rising
  fab_clk edges, and takes every transfer sampled at the sixth edge or later. A transfer sampled
  in between is either ignored with OKAY or served in full.
* After ``core_rst_n`` rises, transfers sampled at the next two rising fab_clk edges still get
  ERROR, and every transfer sampled 8 or more fab_clk cycles later is served. A transfer in
  between gets either ERROR or a normal response.
* tx_fwd stops while the core reset is asserted and toggles from the partition's first core_clk
  edge after its release. The TX lanes carry zeros until the link is enabled.
