Fifth pass: the top's ECO again, the scan clock mended, and a full top sign-off
==============================================================================

Runs: the top's ECO rounds and final stage at commit 44cea1c (``flow/pnr`` thread counts: four,
eight for the detailed router), the mend at commit b390698, sign-off and own checks at b390698
from a clean checkout of that commit; the layout up to detailed route is the fourth pass's
(runs/route_fourth.rst). The partition is the fourth pass's.

Changes and their causes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Miss
     - Cause found
     - Change
   * - Top structure: two drivers on one net, one undriven hold buffer input, scan_clk
       unread; scan shift fails on all 20 chains (fourth pass)
     - Not a name clash, as the fourth pass's record read it. The shift round's hold buffers
       for the four TX forwarded-clock ports were planned at ``input289/Y``, the output of
       the scan_clk input buffer, which the ECO's search for the cell ahead of a port
       returned for these paths (a planning run of round 4 printed each choice).
       ``insert_buffer`` given an output
       pin as load moves the driver onto the buffer's new net, so net288, the scan clock
       after its input buffer, lost its driver behind a chain of four hold buffers. The
       rerun of round 4 with unique names did the same.
     - The ECO places a hold buffer only at a load pin. A last ECO session mends any net
       that a hold buffer left with two drivers: the driver goes back to the net at the head
       of the chain, the chain is removed and that net is routed again.
   * - Top placement: 16 cells up to 94.2 um from a tap
     - Not cells in the blocked strip: the strip's taps above ``u_peer3`` were removed with
       the rest, and the channel between ``u_peer2`` and ``u_peer3`` in rows 149.31 and
       149.58 um kept no tap within reach.
     - The final stage adds a tap in the nearest free site of a cell's own row wherever a
       cell lies more than 25 um from a tap along either well. One tap on this pass; the
       partition needs none.
   * - Reset simulation: ``make reset-xstate`` did not compile
     - Icarus 13.0 rejects a conditional expression of enum values without a cast
       (``epoch_sequencer.sv``, the sweep's end).
     - An if statement in its place; the logic is unchanged and equivalence passes.

ECO and final stage
-------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Rounds 1 and 2 (threshold swaps, FF)
     - 2,305 and 16 cells to RVT, as on the fourth pass
   * - Round 3 (functional hold buffers, FF)
     - 651 hold buffers
   * - Round 4 (shift-mode hold buffers, FF, every signal net routed again)
     - 28 hold buffers, four of them the chain on the scan clock; 0 violations after eight
       passes (35,056, 4,014, 2,626, 115, 9, 1, 1, 0), 4,510 s
   * - Mend
     - ``input289/Y`` back on net288, four hold buffers removed, net288 routed again with
       every other wire kept: 0 violations after four passes (16, 2, 1, 0), 1,352 s
   * - Final
     - one tap added; 70,202 um2 of cells; 3,246 kit hold buffers, 673 of them from the ECO

Top sign-off
------------

``signoff run signoff/mtr_top.toml -j 6 --record``, the whole configuration, from a clean
checkout of b390698 with the build folder linked (the first full run of the top). The run read
the pending list of that commit, which still held the rows of structure and placement, so those
two checks fail only on the item that asks for their rows to go; every other item of both
passes, and this record's commit removes the rows.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, sdc, exceptions, corners, parasitics
     - pass
   * - bench, coverage, gatesim
     - pass: bench 19 of 19, coverage 98.2% of lines and 97.2% of branches, gate-level
       simulation 20 of 20
   * - equiv, LVS, crossings, grid, macros, routing
     - pass
   * - structure, placement
     - every item passes; fail on the stale pending rows (above)
   * - size
     - open: 51,679 logic cells against 48,000
   * - power, ir
     - open, tool: ``power.macro_mw: fakeram_256x128 must be a macro of the layout``, the same
       stop as before with signoff 1.6d; ``make top-drop`` stands in
   * - slack (30 of 42 items)
     - open: func setup -893.5 ps at SS (162 endpoints), -614.6 ps TT, -455.1 ps FF; output
       setup -11.6 ps at SS on 18 TX pins; func hold -4.8 ps at FF (one endpoint); shift hold
       -101.0 ps at SS (50 endpoints, all ``u_bridge``), -100.2 ps at FF (107); shift output
       hold -391.7 ps at SS at ``scan_out[0]``, ``[4]``, ``[8]``, ``[12]`` and -17 to -48 ps at
       the TX pins
   * - clocks (10 of 13)
     - open: clock-pin slew 145.2 ps at TT against 60 ps on 141 of 10,569 pins
       (``u_banks/u_bank2/update_operand[5]_reg/CLK``); port skew 76.8 ps at SS against
       47 ps, 112 of 263 port registers
   * - electrical (7 of 13)
     - open: slew on 321 pins at SS, 61 at TT, 55 at FF, worst ``output493/A`` 0.71 ns against
       0.32 ns
   * - constrained (17 of 19)
     - open: scan_out[1], [5], [9], [13] unconstrained (the partition's chain 1)
   * - rtl, mutants
     - pass: every listed register pairs with its RTL register; mutants 90% (27 of 30) and
       100% of control, the same three survivors
   * - drc
     - pass: 258 rules, no violation beyond the stock markers; the GDS holds every wire and
       cell of the database
   * - levels
     - open: the partition's own run is OPEN and its record predates the epoch sequencer's
       change

Verdict: SIGNOFF FAIL, 19 checks pass; failed: structure and placement (the stale rows only);
open: size, power, ir, slack, clocks, electrical, constrained, levels. 1 h 49 min.

With the rows removed, ``signoff run signoff/mtr_top.toml --only lock,structure,placement``
(``--out build/signoff/mtr_top5_rows``) passes structure (7 of 7) and placement (4 of 4).

Worst paths, from the run's reports (``timing/func/SS/setup.rpt``, ``timing/shift/FF/hold.rpt``)::

  Startpoint: u_bridge/register_address[8]_reg   Endpoint: u_regs/register_rdata[14]_reg
     0.7798 ^ u_bridge/register_address[8]_reg/CLK (SDFHx1_ASAP7_75t_L)
     1.2441 v u_regs/wire16046/Y (BUFx3_ASAP7_75t_L)        50.1 fF
     1.8526 v u_regs/_1724_/Y (OA211x2_ASAP7_75t_SL)
     1.9944 v u_regs/wire15926/Y (BUFx2_ASAP7_75t_L)        58.3 fF
     2.4266 ^ u_regs/register_rdata[14]_reg/D               data arrival
     1.5331   data required time                            -0.8935 slack (VIOLATED)

  Startpoint: u_bridge/hold_address[5]_reg       Endpoint: u_bridge/register_address[5]_reg
     0.5107 ^ u_bridge/hold_address[5]_reg/CLK     fabric root, 17 delay buffers
     0.5476 v u_bridge/register_address[5]_reg/D   data arrival
     0.6479 ^ u_bridge/register_address[5]_reg/CLK core tree, behind u_bridge/_880_ (ICGx1)
                                                   -0.1002 slack (VIOLATED)

Shift mode behind the clock gates
---------------------------------

The fourth pass's shift-mode figures were read with the scan clock cut, so this run is the
first with the scan clock reaching the registers. Its 50 hold misses at SS are all in the
register bridge, from the fabric side (``u_bridge/hold_address``, fabric root and its delay
section, 0.51 ns at FF) to the core side behind a clock gate (``u_bridge/register_address``,
0.65 ns at FF). The ECO's shift round had not seen them. Timing the final layout with the sign-off
SPEF at FF in shift mode:

.. list-table::
   :header-rows: 1

   * - Sequential Liberty
     - Path to ``u_bridge/register_address[5]_reg/D``
     - Worst hold
     - Hold TNS
   * - the kit's, as the flow read it
     - no path found
     - -279.3 ps
     - -2.45 ns
   * - sign-off's copy, without the clock gates' arc condition
     - -100.2 ps
     - -259.9 ps
     - -4.95 ns

The kit gives the clock gates' CLK to GCLK arc only ``when (ENA) + (!ENA * SE)``; under shift
mode's case analysis the timer then loses the clock behind the gates. The flow now reads copies
without the condition, as sign-off does (commit a0c6b54), which the next ECO will use.

The four first scan outputs miss output hold by up to 392 ps because the partition's timing view
clocks the chain-0 registers on rx_fwd, which the top's shift constraints drive from the scan
clock with no tree, while in shift mode those registers take core_clk. One view per corner cannot
carry both modes.

Estimates against the sign-off extraction
-----------------------------------------

The worst setup path reads 1.65 ns of data at SS in sign-off against 0.85 ns with the flow's
placement estimate on the same netlist. ``scripts/rc_fit.py`` fits per-layer resistance and
capacitance of the fourth pass's routed nets to the sign-off SPEF of both levels and writes
``flow/pnr/layer_rc.tcl``, which the flow now reads in place of the platform's values.

.. list-table::
   :header-rows: 1

   * - Top, extracted over estimated (placement estimate)
     - Platform values
     - Fitted values
   * - data nets, capacitance: median / total
     - 1.08 / 1.33
     - 0.81 / 1.00
   * - data nets, resistance: median / total
     - 1.69 / 1.20
     - 1.46 / 1.00
   * - clock tree nets, capacitance total
     - 1.54
     - 1.00
   * - worst setup at SS (same netlist; sign-off -894.2 ps)
     - -103.7 ps
     - -204.3 ps

Capacitance per micron differs between the levels (the top's M4 and M6 carry about 0.22 fF/um,
the partition's M4 0.146), so the file holds one set per level. The rest of the gap is detour:
the worst path's nets run two to four times their Steiner length (``u_regs/wire15926``: 87 um
Steiner, 337 um routed) through the band between the partitions and the bank strip, which no
per-micron value models.

TX window at the top
--------------------

A flat timing of the fifth pass reproduces the lane report's figures and splits them:

.. list-table::
   :header-rows: 1

   * - u_peer1 lane 2 against tx_fwd, SS
     - Top
     - Partition alone
   * - shared path, core_clk port to the select buffer, derated both ways
     - +65.0 ps
     - +27.3 ps
   * - paths apart: select wire, mux, port buffers and wires
     - +59.4 ps
     - +15.1 ps
   * - window
     - +124.4 ps
     - +42.5 ps

The window's paths start at the divider's clock pin, where the clock is data, so the timer takes
no common-path credit on the shared path, and the top's trunk (about 330 ps) raises its derate
to 65 ps at SS, above the window on its own. The top's 34 TX port buffers of each copy stand in
the channel east of the partition, since no row runs under the partitions: the western lanes get
up to 130 um of wire and a loaded BUFx2, tx_fwd about 10 um and an RVT buffer. The fix needs
both a credit for the shared path in the lane report (a change of the plan's budget method) and
port buffers at their pins (rows under the partitions) or no port buffer on the TX pins.

Partition: two trials on the shift-mode TX miss
------------------------------------------------

Both trials ran the partition to the clock tree and repair stages (placement estimates); neither
is taken.

.. list-table::
   :header-rows: 1

   * - Trial
     - Shift TX hold, SS
     - TX window, SS (tree / repair)
   * - present layout
     - -157.5 ps (34 pins)
     - -61.1 / -62.5 ps
   * - selects held by a clock_mux on scan_mode, rebuilt by the flow as one OR2x6
     - met (+4,967 ps)
     - -70.4 / -72.0 ps
   * - selects from the divider ahead of the root mux
     - -138.6 ps (34 pins)
     - -56.8 / -58.7 ps

The first holds the pins in shift mode but widens the window, as no single cell drives the 68
selects as fast as the BUFx16f. The second shortens the shared path, but the divider is clocked
from the pin ahead of the delay section, so its output still switches well before the registers'
mean, and the TX constraints would have to move their generated clock.

Own checks
----------

``make clock-insertion lane-report flat-timing scan-shift LEVEL=mtr_top`` and
``scripts/top_drop.tcl`` on the fifth pass, from the clean checkout:

* clock insertion, lane report, flat timing and drop: the fourth pass's figures to the
  tenth of a picosecond (insertion 525.5 to 738.2 ps, skew 212.7 ps; TX window +124.4 ps; flat
  setup -893.5 ps; drop 2.13% and 2.37%);
* scan shift: PASS through all 20 chains (6,958 cycles of the scan clock), where the fourth pass
  failed all 20.

The layout figures were not measured again; the placed database is the fourth pass's.
