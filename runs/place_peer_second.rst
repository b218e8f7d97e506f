Partition placement after the CRC restructure
=============================================

Run: ``make pnr-peer`` at commit 25038aa, the same stages and settings as place_first.rst.
Slow corner, 5% OCV, the SDC's uncertainty, ideal clocks.

The first placement failed on the RX framer's CRC-32, which took a 64-bit flit and the 32-bit
state through about 11 XOR levels in one cycle::

    Startpoint: u_rx_framer/crc_state[26]_reg
    Endpoint: u_rx_framer/crc_state[5]_reg
                                -91.2   slack (VIOLATED)

The CRC of a flit is the XOR of a term of the state alone and a term of the data alone. The data
term is now computed from the FIFO word into the 32-bit register that used to hold the 64-bit
flit, so only the state term (a 32 by 32 XOR matrix) stays in the loop. Nothing moves at the
ports: the register was there before. The same change was made in the TX framer. The PRBS
checkers, the next worst group (-80 ps into the saturating counters), now register their error
bits before the counter, which counts an error one cycle later.

.. list-table::
   :header-rows: 1

   * - Figure
     - place_first
     - This run
   * - core_clk WNS
     - -91.2 ps
     - +187.8 ps
   * - Whole design TNS
     - -13.4 ns
     - -2.46 ns (tx_fwd ports only)
   * - Worst core_clk path
     - CRC state loop
     - ``u_rx_fifo/read_value[1]_reg`` to ``u_rx_framer/frame_epoch[12]_reg``
   * - Cells at synthesis
     - 21,000
     - 20,713
   * - Placed cells
     - 21,904
     - 21,454
   * - Utilization (check script)
     - 54.9%
     - 54.9%

The tx_fwd figures (-74.5 ps on tx_data[0]) are the TX window judged with ideal clocks and are
read only after the clock tree. The bench passes all eight runs on this RTL.
