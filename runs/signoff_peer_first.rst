Partition, first full sign-off
==============================

Run: ``signoff run signoff/mtr_peer.toml -j 4`` on the routed partition of route_peer_first.rst
(commit 075494a), 110 minutes at four jobs. The verdict was SIGNOFF FAIL: most FAIL lines are
pending rows that nothing fails under any more, which the run asks to remove; they are removed.
The power on the workload is 18.2 mW.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What it found
   * - lock, design, size
     - pass
     - 19,424 cells against a ceiling of 42,000
   * - equiv
     - pass
     - final netlist proved equal to the synthesized one, scan held off
   * - placement, macros, grid, antenna, parasitics, corners, electrical
     - pass
     - ASAP7 has no antenna rules
   * - sdc, constrained, exceptions
     - pass
     - the TX multicycle paths rest on the proof in the specification (Transmit pin exceptions)
   * - bench, coverage, mutants, goals
     - pass
     - all runs of the bench, on the RTL
   * - rtl, power, ir, macros, levels
     - pass
     - the final netlist matches the RTL; 18.2 mW; static drop within 1%
   * - gatesim
     - open
     - every run fails on both netlists from random starts, at an RTL assertion of the bank
       grant checked before reset and at the bench's TX check two cycles into the run
   * - routing, drc
     - open
     - 6,977 M2 minimum-area and about 1,600 corner-spacing markers, 8,052 V1 enclosure errors
   * - clocks
     - open
     - port skew: the divider flop 307 ps from the core_clk mean and the 66 RX capture flops
       105 ps from the rx_fwd mean, both by design; ``[[timing.offset]]`` entries with their
       reasons were added after this run
   * - structure
     - open
     - 29 unread inputs, ``config_wdata[10..31]`` and others of the register bus
   * - crossings
     - open
     - 953 crossings have no ``[[crossing]]`` entry yet
   * - lvs
     - open
     - 4 M2 shapes of the database are missing from the GDS
   * - slack
     - open
     - 33 of 45 items pass; the misses are below

The timing misses::

    output_setup/func/SS  -8.8 ps   tx_div root mux to tx_data[2]; 9 of 217 endpoints
    output_hold/func/SS   -8.6 ps   tx_div root mux to tx_data[18]; 28 of 216 endpoints
    hold/func/FF          -0.08 ps  u_rx_capture/rise_valid_reg to u_rx_fifo/memory[9][64]_reg
    removal/shift/SS     -293 ps    link_request_n_reg to u_rx_reset/reset_n_reg (3 endpoints)
    hold/shift/SS        -416 ps    scan_in[0] to u_rx_fifo/memory[8][52]_reg/SI (40 endpoints)
    output_hold/shift/SS -137 ps    core_clk to tx_data[18] (34 endpoints)

Functional setup and hold at both corners pass except the TX window, which misses by 9 ps each
way, and one RX capture path at FF. The TX window agrees with our own lane report (-69.9 ps on
lane 18 against ±62 ps). The shared clock path from the pin to the lane muxes is about 480 ps in
this layout against the plan's 350 ps from the top's pin, so the derates take more of the window
than budgeted. The shift-mode misses (hold from the scan inputs into the first flops of the RX
chain, removal of the rx_fwd reset synchronizer against the link request, and hold at the TX
pins) are not analysed yet.

The routing and DRC errors did not appear in the router's last pass. The final database was
written after extraction, which drops the router's patches, and decaps were placed after
routing; these are the most likely causes, and both are changed in the flow for the next pass.
The gate-level failures point at the bench and an assertion, not at the netlists: both judge the
design before reset has acted.

Next steps: a shorter divider-to-mux path and one buffer level nearer the pins, the analysis of
the shift-mode misses, the ``[[crossing]]``
entries from the draft that the run wrote, an ``[[allow]]`` entry for the unused register-bus
bits with its reason, and the cause of the missing M2 shapes.
