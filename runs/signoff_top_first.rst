Top level, first full sign-off
==============================

Run: ``signoff run signoff/mtr_top.toml -j 8 --record`` on the top of route_top_second.rst,
with the partition views and GDS of route_peer_second.rst, started at 08:29 on a shared machine.

The run ended at 10:23, after about 115 minutes. Verdict SIGNOFF FAIL: 8 checks pass, several
fail only because their pending rows no longer cover a miss (those rows are removed), and the
rest stay open as below. It wrote the top's figures to runs/signoff.csv. The checks below are those it had reported.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Verdict
     - What it found
   * - lock, design, bench, coverage
     - pass
     - the bench on the RTL, nine runs
   * - structure, equiv, placement, grid, parasitics, corners, macros, antenna, rebuilt
     - pass
     - the unread AHB inputs are listed; the final netlist with the ECO's 2,113 swaps proved
       equal to the synthesized one with scan held off; the run asks to remove the pending rows
       of these checks, and they are removed
   * - gatesim
     - pass
     - every run on the synthesized and the final netlist from random starts, with the
       bench's reset guard
   * - size
     - open
     - 51,378 logic cells against the bar of 48,000 (the plan's 32,000 times 1.5)
   * - lvs
     - open
     - 285 shorts, from the 4,533 violations that the stopped detailed route left
   * - crossings
     - open
     - the core reset state reaches the fabric side of the bridge from
       ``u_clock_reset.control_reset_n_reg`` in this netlist, not from ``bank_reset_n_reg`` as the
       reset entry named; the entry is corrected after the run (see the end of this record)
   * - electrical
     - open
     - 681 pins over the 320 ps slew limit at SS (34 at TT, 20 at FF), the worst 859 ps on a scan
       input, ``u_regs/meter_delta[13]_reg/SI``; 2 pins over their capacitance limit
       (``hold14386/Y`` 36.9 fF against 23.0 fF, ``input297/Y``). The fallback global route after
       GRT-0183 and the stopped detailed route came after the last electrical repair
   * - power, ir
     - open
     - not run: the locked top-level limit gives ``macro_mw.fakeram_256x128``, and the command
       stops because that macro sits inside the partitions, not in the top's layout
   * - exceptions, sdc, goals, mutants
     - pass
     - mutants 2 of 2 items; goals 4 of 4
   * - drc
     - open
     - 10 of 13 rule items fail, among them 267 of M4.AUX.3 (M4 may not bend) and 250 of M4.S.1,
       around the violations that the stopped detailed route left
   * - levels
     - open
     - the partition's own run says FAIL
   * - rtl
     - open
     - 640 of 10,439 registers' next states differ from the RTL in the random runs, the first in
       ``u_banks.parity_meter`` and ``parity_pending_meter``, and 422 registers of the RTL have no
       partner. equiv passes, so the difference lies between the RTL and synthesis; not analysed
   * - routing
     - open
     - 3 of 33 items pass; the rest are the violations the stopped detailed route left
   * - constrained
     - fail
     - the paths from core_clk to the partitions' ``scan_in[0]`` (chain 0, clocked by rx_fwd)
       are cut by the false paths of the functional constraints, where sign-off wants a
       ``set_max_delay -ignore_clock_latency`` bound; ``scan_out[1]``, ``[5]``, ``[9]`` and ``[13]``,
       the ends of the partitions' tx_div chains, are unconstrained in both modes
   * - clocks
     - open
     - clock-pin slew up to 124 ps at TT against 60 ps (60 pins); port skew of the core_clk port
       registers up to 102 ps at SS against 47 ps (29 of 263)
   * - slack
     - open
     - 29 of 42 items pass; the misses are below

The timing misses::

    setup/func/SS          -116 ps   u_merge/local_reset_n_reg to u_merge/read_select[0]; 208 endpoints
    output_setup/func/SS   -16.8 ps  u_peer3/tx_data[0] to peer3_tx_data[0]; 23 of 200 endpoints
    hold/func/SS           -19.0 ps  u_peer1/merge_data[49] to u_boundary1/merge_data[49]_reg; 20 endpoints
    hold/func/TT           -37.4 ps  u_peer2/config_rdata[20] to u_boundary2; 185 endpoints
    hold/func/FF           -54.6 ps  u_peer2/config_rdata[20] to u_boundary2; 445 endpoints
    setup/func/TT          -2.1 ps   scan_in[3] to u_peer0/scan_in[3]
    output_setup/func/TT   -4.0 ps   u_peer2/tx_data[2] to peer2_tx_data[2]
    hold/shift/SS          -465 ps   u_bridge/request_reg to u_bridge/u_core_sync; 66 endpoints
    output_hold/shift/SS   -219 ps   u_ahb/hrdata[22]_reg to ahb_hrdata[22]; 173 of 208 endpoints

The functional hold misses sit at the boundary registers that take the partitions' outputs,
whose launching half lies inside the partitions; the top's registers are clocked later than
the partitions' (flat insertion 563 to 769 ps). In shift mode, the fabric-side and core-side
registers of the bridge, which cross through synchronizers in functional mode, become one clock
with a large skew between the two roots, and the AHB outputs leave the fabric-side registers
ahead of the mean arrival. Setup misses by 116 ps on the merge array's local reset.
