Third pass: the top's full detailed route and hold buffers by ECO
=================================================================

Runs: the top's detailed route from the global route of runs/route_top_second.rst (same netlist
of commit e77e09d, same placement, tree and repairs), eight threads, with the router's full 64
iterations; then the four ECO rounds and the final stage of ``flow/pnr`` on both levels, the
partition through ``make pnr-peer`` and the top with the same sessions in a folder of its own.
The top's ECO read the partition's views of runs/route_peer_second.rst; its final stage and
sign-off read the partition's new views, whose pins and outline are the same.

Detailed route of the top
-------------------------

The second pass had stopped the router after its fourth pass with 4,533 violations. Given all
its iterations, it cleared them within the same session:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations
     - 29,608
     - 6,027
     - 4,533
     - 203
     - 16
     - 11
     - 11
     - 0
   * - Minutes
     - 21.6
     - 23.6
     - 14.3
     - 6.4
     - 1.2
     - 0.6
     - 0.7
     - 4.1

4,891 s in all at eight threads (pin access 7.7 minutes of it), 775,722 um of wire (M2 124,
M3 163, M4 174, M5 96, M6 185, M7 34 mm), 826,960 vias, no antenna violation.

ECO changes and their causes
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Miss
     - Cause found
     - Change
   * - Top: hold at FF -54.6 ps after the threshold swaps, 705 endpoints below the 10 ps aim,
       most of them the boundary registers fed from the partitions
     - The partitions' registers are clocked about 100 ps before the top's at FF (their clock
       to output arc at ``config_rdata[20]`` is 243.5 ps from a pin reached at 169 ps, the top's
       register at 513 ps), while the trees are balanced at SS. Swaps cannot reach cells inside
       a partition.
     - ECO rounds 3 (functional) and 4 (shift) insert kit hold buffers at the failing endpoint
       pins, sized by the miss, at the fast corner with the routed wires' extraction. An
       output port's buffer goes ahead of its port buffer. Endpoints are left where the setup
       slack would fall below a third of the period, or where the miss exceeds the round's
       limit (120 and 160 ps), a sign of skew between roots that buffers would only move into
       the functional crossing's bound.
   * - Top: 681 slew misses at SS after the fallback global route
     - Long wires after the last electrical repair.
     - Each buffer round repairs slew and capacitance first, with a 50% slew margin, since it
       times the fast corner only.
   * - Routing only the changed nets again (first trial): 83 shorts on the partition that the
       router did not clear in 60 iterations, between the nets that electrical repair had
       buffered (``rx_word_taken``, ``rx_word[66]``) and their neighbours; DRT-1231 twice on
       ``u_registers/last_header[8]_reg/SE``, a pin of an untouched cell
     - Not traced. The shorts lay along long new routes beside wires of untouched nets, which
       the router did not move in 60 iterations.
     - Round 3 leaves its changed nets with their global route; round 4 destroys every signal
       and clock wire and routes the whole level again along its global route, as the first
       detailed route did. A DRT-1231 stop still clears the wires of every cell within a
       micron of the pin and routes again (seen to work once in the trial).

Partition
---------

.. list-table::
   :header-rows: 1

   * - Round
     - Result
   * - 1, 2 (swaps)
     - as in runs/route_peer_second.rst
   * - 3, functional at FF
     - 4 slew misses repaired with 6 buffers; 62 hold buffers at the 62 endpoints below 10 ps
       (worst +6.6 ps before)
   * - 4, shift at FF
     - 8 hold buffers at 9 endpoints (the RX reset synchronizer's removal and the RX FIFO
       read-pointer synchronizer); ``u_tx_serializer/u_tx_root/_3_/A`` left, where the scan
       clock is the data and the resizer refuses a buffer (RSZ-3017); full route 0 violations
       in 1,577 s at five threads
   * - Final
     - utilization 59%; own scripts: flat SS setup met on every clock, hold met but for
       tx_fwd -1.8 ps on 7 lanes (the TX window, -63.8 ps against +-62 ps); flat FF hold met,
       tightest +7.2 ps; clock insertion 333.3 to 380.3 ps, skew 47.0 ps; the SRAM clocks
       at 296.1 ps miss the own window of 330 to 430 ps (the previous pass's read 301 ps,
       so this was already so)

Top
---

.. list-table::
   :header-rows: 1

   * - Round
     - Result
   * - 1, functional swaps at FF
     - 2,018 cells to RVT; worst hold -54.57 ps (TNS -8.92 ns before, -6.72 ns after), 705
       endpoints with no cell left to swap
   * - 2, shift swaps at FF
     - 84 cells; worst -308.1 ps before, -300.3 ps after
   * - 3, functional at FF
     - 433 slew and 1 capacitance miss repaired with 283 buffers and 4 resized cells; 971 hold
       buffers in four passes (692, 274, 5); 13 endpoints left for their setup slack
       (267 to 317 ps at FF, ``u_regs/config_addr``, ``u_banks/u_ingress0/head_target`` and
       similar)
   * - 4, shift at FF
     - 132 slew misses found, none left to buffer; 246 hold buffers in four passes (217, 22,
       4, 3); left: ``u_bridge/u_core_sync/stage[0][0]_reg/D`` (307.7 ps needed, across the
       bridge's two roots) and the path to ``input289/A`` (162.5 ps); full route 0 violations
       after seven passes (31,525, 5,264, 3,768, 106, 9, 2, 2, 0), 60.4 minutes at eight threads
   * - Final
     - fill, extraction and GDS in 141 s; 4,293 kit hold buffers (HB1xp67 to HB4xp67) in the
       top's netlist, 1,217 of them from the ECO (1,634 and 70 in the partition's)

Both levels are routed with no router violation. The ECO reads the fast corner only, and the
partition's views of the previous pass, so the sign-off runs (runs/signoff_top_second.rst and
the partition's record in runs/signoff.csv) judge what it reached.

Partition sign-off
------------------

``signoff run signoff/mtr_peer.toml --record`` (signoff 1.6d, four jobs) on the partition of this
pass: 25 checks pass, among them routing, DRC (0 rule errors), LVS, equivalence, RTL match,
gate-level runs, power (18.1 mW) and drop (0.30%). Open: slack and clocks. The electrical check
failed only on its stale pending row, since the one slew miss of the second pass is repaired, and
the row is gone.

.. list-table::
   :header-rows: 1

   * - Item
     - Second pass
     - This pass
   * - hold, func, SS (TX window)
     - -1.7 ps, 7 lanes
     - -1.8 ps, 7 lanes
   * - output hold, shift, SS (TX pins)
     - -180 ps
     - -177 ps, 34 of 218
   * - removal and hold, shift (RX synchronizers)
     - -14.7 and -9.3 ps
     - met
   * - slew, SS
     - 321.7 ps against 320 on one pin
     - met
   * - clock-pin slew, TT
     - 61.1 ps on the divider
     - 64.9 ps on 26 pins of the RX capture tree, after the full route of the last ECO round
   * - worst setup, func SS
     - -
     - +13.6 ps
