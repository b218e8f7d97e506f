Eighth pass: an ECO judged at the slow corner, the top's clock target
=====================================================================

Runs: both levels by ``make pnr-peer pnr-top`` on a clean checkout of commit c7b711a (the
partition from its ECO on, since only the ECO's script changed for it; the top from its
floorplan, since its functional constraints changed; ``flow/pnr`` thread counts: four, eight for
global placement and the partition's detailed route and ECO, twelve for the top's detailed route
and ECO), the partition's and the top's sign-off, and the own post-layout scripts on both
levels.

Changes and their causes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Miss (seventh pass)
     - Cause found
     - Change
   * - Top: setup -564.5 ps at SS after the ECO, against -147.0 ps before it; 243 pins over
       the slew limit at SS, against 188
     - Every ECO session timed the fast corner alone. Its threshold swaps were guarded by setup
       at FF (at least a third of the period), and in the shift round by shift-mode setup,
       where the scan clock leaves every path slack. Read again at SS on the seventh pass's
       routed top (scratch runs of rounds 1 and 2 with the new script), the two swap rounds
       raised the functional TNS at SS from -1.9 to -2.8 ns. On the final database, 181 of the
       swaps read below 25 ps of setup or over 280 ps of slew at SS, and undoing them took the
       worst path from -565.8 to -438.0 ps; the rest came from hold buffers (below).
     - Each round has a session at SS in functional mode. After a swap round it undoes the
       swaps whose cell reads below 25 ps of setup or over 280 ps of slew at SS; ahead of a
       buffer round it writes the endpoints' setup at SS, and a hold buffer goes in only where
       that covers 25 ps and 2.5 times the hold it adds. Two final sessions extract the last
       round's database and undo the swaps that its buffers and routing have loaded since.
       Every session keeps one corner: with SS and FF loaded together the timer maps the kit's
       RVT XOR, XNOR and half-adder arcs of one corner onto the other's (STA-1111), since its
       two views split those arcs differently.
   * - Top: bank 2's SRAM address inputs -438 ps at SS after the ECO
     - The ECO placed each hold buffer at its load's cell origin. For an SRAM input that is the
       macro's lower corner, 40 um below the address pins at the top of its left edge: the last
       buffer of the chain drove 20 fF at 474 ps of slew.
     - Each hold buffer stands at its load pin.
   * - Top: the cloned clock gate's scan enable over the slew limit at every corner
     - The net is constant under both modes' case analysis, so electrical repair left it.
     - The buffer rounds' electrical repair lifts the scan case values, and keeps 60% under the
       limit at FF (50% left 188 pins over it at SS).
   * - Top: shift-mode output hold -25.5 ps at the forwarded-clock pins; the top's registers
       clocked after the partitions'
     - The routed trunk reached the partition pins at about 340 ps, not the 240 ps estimated,
       and the top's own registers came out 40 ps later than their estimate (mean 598.4 ps
       routed, 559.4 ps estimated); shift mode times the TX pins from the top's mean arrival.
     - The top's latency target is 35 ps lower (510 ps).
   * - Top: detailed route 116 minutes, ECO route 91 minutes
     - Eight threads, busy 7.4 times the elapsed time in the first iterations.
     - Twelve threads for the top's detailed route and ECO sessions.

Partition, eighth pass
----------------------

``make pnr-peer`` reran the partition from its ECO (about 15 minutes); every stage before it is
the seventh pass's, byte for byte, since their inputs did not change. The ECO swapped 304 cells
in its functional round and 442 in its shift round, as on the seventh pass, and the sessions at
SS undid none of them; the buffer rounds inserted none in the functional round and 137 hold
buffers in the shift round (136 on the seventh pass). The electrical repair of the functional
round, with the scan case values lifted, changed 32 nets.

Sign-off (``signoff run signoff/mtr_peer.toml -j 4 --record``, clean checkout of c7b711a, 1 h 56
min):

.. code-block:: text

   figures: ... synth_cells=20746 die_area_um2=12173 cell_area_um2=3993.3 wire_length_um=1.3845e+05
            power_mw=17.981 period_ns=0.941 setup_slack_ns=0 hold_slack_ns=0.001735 ...
   SIGNOFF PASS mtr_peer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition is signed off on this pass too: setup 0.000 ns (the TX window's output setup),
hold +1.7 ps at SS (the TX window's output hold), +9.3 ps at FF; clock-pin slew 28.4 ps at TT,
port skew 20.0 ps; power 17.98 mW; static drop 0.31%.

Own checks on the final netlist and SPEF (``make -k clock-insertion lane-report flat-timing
LEVEL=mtr_peer``, same checkout):

.. list-table::
   :header-rows: 1

   * - Item
     - Seventh pass
     - Eighth pass
   * - core_clk insertion from the pin at SS, skew
     - 243.6 to 282.6 ps, 39.1 ps
     - 243.3 to 282.6 ps, 39.3 ps (24.8 ps at FF); SRAM clocks 235.6 to 240.7 ps
   * - TX window at SS / FF, with credit
     - -30.6 / +23.1 ps
     - -30.6 / +23.1 ps (-60.3 / +41.5 ps without)
   * - RX worst offset at SS
     - -84.7 ps
     - -84.5 ps (lane 16)
   * - Flat timing of the partition alone
     - pass at SS and FF
     - pass at SS and FF; tx_fwd setup +2.1 ps and hold +1.7 ps at SS
   * - Kit hold buffers, at macro inputs
     - 1,747, none
     - 1,748, two of them at an SRAM input pin

Top, eighth pass
----------------

``make pnr-top`` from the floorplan on the eighth pass's partition views (flow of c7b711a):
global placement 25 minutes, the placement repair's estimate -168.3 ps at SS.

Clock tree (placement estimates at SS):

.. code-block:: text

   clock pin slew after the tree: 258 pins over 60 ps at SS on 33 nets (worst 147.9 ps), 33 nets split
   branch balance after the tree: 1267 leaves, means 388.6 to 561.9 ps
   branch balance: 1407 buffers on 843 leaves, target 497.5 ps
   partition clock u_peer3/core_clk 238.3 ps ... u_peer0/core_clk 240.2 ps
   core_clk mean register latency after the tree: 473.8 ps, target 510.0 ps
   core_clk delay section: 4 x BUFx12f_ASAP7_75t_L, mean register latency 530.2 ps

The lower target halved the balance buffers (1,407 against 2,729), and the delay section again
overshot its target by four buffers at once (530.2 against 510 ps; seventh pass 559.4 against
545). After the clock tree's repair: setup -4.6 ps, hold +4.1 ps at SS. Both repair sessions
after the global route met GRT-0183 again and fell back to a full global route, which left 81
overflowing gcell edges (102 on the seventh pass) and read -56.0 ps of setup and -50.3 ps of
hold at SS. The detailed route took 46 minutes on twelve threads (116 on eight) and ended with
no violation.

The ECO, round by round (counts from its session logs):

.. list-table::
   :header-rows: 1

   * - Round
     - Repair at FF
     - Session at SS
   * - 1, functional swaps
     - 2,551 cells swapped (857 endpoints left below the 10 ps aim)
     - 18 swaps undone; functional setup at SS -185.0 ps before round 2
   * - 2, shift swaps
     - 113 cells swapped
     - 16 undone; -185.0 ps, TNS -1.21 ns
   * - 3, functional buffers
     - electrical repair: 573 slew violations, 552 buffers inserted, 37 cells resized;
       1,298 hold buffers, 2 endpoints left for setup at SS; changed nets global-routed only
     - (ahead of the round) setup of 7,010 endpoints written
   * - 4, shift buffers
     - electrical repair: 158 violations, 2 buffers; 519 hold buffers, 3 endpoints left;
       every signal net routed again (57 minutes, 1 violation left)
     - (ahead of the round, with round 3's nets on global routes only) -166.5 ps, TNS -0.52 ns
   * - final
     - 
     - after the last route: -1,322.8 ps, TNS -131.5 ns; 62 swaps undone, -1,322.8 ps, TNS
       -129.6 ns

The guards did what they were written for: the swaps that cost setup at SS went back, and the
hold buffers kept clear of endpoints short of setup. The loss came after round 3, and only the
detailed route of round 4 shows it. The worst paths run through cells that the electrical repair
of round 3 made, in a session timed at FF: repeaters such as ``u_merge/wire19908`` (BUFx3, not in
the routed database before the ECO) whose nets read 97 and 111 fF at SS once routed, and a
NAND2x1 in SLVT resized to NAND2x2 in RVT (``u_merge/_09013_``, 486 ps at SS). The repair at FF
keeps slews under 40% of the limit there and picks cells of any threshold voltage, and no session
at SS reads those changes before they are routed. The next pass's remedy is to run the ECO's
electrical repair in the slow session, or to leave it out where repair before routing has
already run.

Own checks on the final netlist and SPEF (``make -k clock-insertion lane-report flat-timing
LEVEL=mtr_top``, clean checkout of c7b711a):

.. list-table::
   :header-rows: 1

   * - Item
     - Seventh pass (final)
     - Eighth pass (final)
   * - core_clk insertion, flat at SS
     - 532.3 to 691.5 ps; partitions 532.3 to 601.7 ps, the top's own mean 598.4 ps
     - 485.6 to 671.9 ps; partitions 485.6 to 563.9 ps (``u_peer3`` mean 505.6, ``u_peer0``
       544.6 ps), the top's own 511.8 to 671.9 ps (mean 580.0 ps), the latest
       ``u_merge/snapshot_store[0]``
   * - core_clk skew, flat, SS / FF
     - 159.2 / 124.6 ps
     - 186.3 / 130.6 ps
   * - SRAM clocks, flat at SS
     - 484.5 to 582.0 ps
     - 452.7 to 522.0 ps (seven macros under 480 ps)
   * - TX window, all four placements, SS / FF, with credit
     - -33.9 / +24.3 ps
     - -33.9 / +24.3 ps (lane report passes at both; -100.1 ps and +67.8 ps at worst without credit)
   * - RX lane budget, spread, rx_fwd insertion at SS
     - -72.6 ps, 12.0 ps, 109.6 ps
     - -72.5 ps, 12.0 ps, 109.5 ps
   * - Flat setup at SS / FF
     - -565.8 ps (302 endpoints) / not judged
     - -1,322.8 ps (465 endpoints, ``u_merge/pair_sum_low[59]``) / -602.1 ps (97)
   * - Flat hold at SS / FF
     - +7.8 ps / -2.2 ps (4 endpoints)
     - +10.4 ps / -0.2 ps (1 endpoint)
   * - Kit hold buffers, at macro inputs
     - 4,845
     - 3,734, none at a macro input pin

The lower target did not meet its aim. The trunk to the partitions came out faster than on the
seventh pass and uneven (the partitions' means 505.6 to 544.6 ps, 39 ps apart), the top's own
mean fell by 18 ps only, and the late clock-gated branches stayed where they were, so the spread
widened at both ends. Hold improved at both corners.

The top's picture in runs/mtr_top_routed.png is drawn by scripts/layout_picture.py from this
pass's final database.

Sign-off of the top
-------------------

``signoff run signoff/mtr_top.toml -j 10 --record`` on a clean checkout of c7b711a (the pending
list of that commit), started on the final database:

.. code-block:: text

   PASS  lock, design, size, structure, crossings, equiv, placement, lvs, grid, bench,
         parasitics, corners, power, coverage
   OPEN  electrical   1 of 13 items passed
         fail slew/func/SS: 730 pins over; worst u_merge/_09584_/A 1.835 ns (at most 0.32)
         fail capacitance/func/SS: 26 pins over; worst u_merge/_09096_/Y 136.8 fF (at most 92.16),
              u_merge/wire19907/Y 130.1 fF
         fail slew/func/TT: 407 pins over; fail slew/func/FF: 315 pins over (and the same in shift)
   OPEN  slack        32 of 42 items passed
         fail setup/func/SS: -1.3206 ns, u_boundary1/merge_valid_reg/QN to
              u_merge/pair_sum_low[59]_reg/D; 455 of 23412 endpoints miss, by 128.7 ns in all
         fail output_setup/func/SS: -0.14488 ns, u_banks/u_bank1/issue_operand[5]_reg/QN to
              scan_out[18]; 81 of 208 endpoints miss (the TX data pins at -5.6 ps)
         fail setup/func/TT: -0.86277 ns; 184 endpoints miss
         fail setup/func/FF: -0.60019 ns; 89 endpoints miss
         fail output_hold/shift/SS: -0.05183 ns, u_peer3/tx_fwd to peer3_tx_fwd; 128 of 212 miss
         fail hold/shift/SS: -0.013507 ns, ahb_hwrite to u_ahb/hrdata[7]_reg/D; 24 endpoints miss
         (func hold passes at SS, TT and FF)

Against the seventh pass's final database: functional hold is now met at every corner (4
endpoints at -2.3 ps at FF before), and setup and electrical are much worse, from the ECO's
electrical repair (above). The shift-mode output hold at the forwarded-clock pins is worse
(-51.8 against -25.5 ps): ``u_peer3`` is now clocked 74 ps before the top's own registers' mean,
and shift mode times the TX pins from that mean. The shift-mode hold miss of 13.5 ps at the AHB
inputs is new; its path was not analysed in this pass.

Further groups of the same run:

.. code-block:: text

   PASS  exceptions, constrained, sdc
   OPEN  clocks       8 of 13 items passed
         fail port_skew/func/SS/core_clk: 0.063987 ns (at most 0.04705),
              u_boundary2/peer_snapshot_data[12]_reg/CLK at 0.6434, mean 0.5794; 1 of 263 port registers over
         fail slew/func/TT: 108.87 ps (at most 60), u_banks/u_bank3/command_entry[20]_reg/CLK; 31 of 10608 pins over
         (port skew also at TT, 56.3 ps, and FF, 52.2 ps)

Our layout figures on the placed databases (``make layout-figures``): the partition passes
(utilization 54.9%, SLVT 30.8% of cells); the top fails utilization at 56.2% against 54% +- 2
points (channels 10.15 um, SLVT 18.9% of cells). The four-state reset simulation passes
(``make reset-xstate``, 36 control outputs known).

.. code-block:: text

   PASS  rtl, mutants
   OPEN  routing      4 of 5 items passed
         fail rules/Metal_Spacing/M4: 1 ... inst:u_banks/u_bank5/u_sram0/u_macro and
              peer_merge_data[374] at 251.394 177.852 um

The run's end:

.. code-block:: text

   PASS  macros, gatesim, drc, levels, goals
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 2.4967 % (at most 2), 17.5 mV at delaybuf_73_core_clk (65.232, 169.56)
         (drop/VDD 1.9653 %, 13.8 mV at u_peer0)
   figures: ... synth_cells=56214 die_area_um2=86898 cell_area_um2=10520 wire_length_um=9.5133e+05
            power_mw=158.43 period_ns=0.941 setup_slack_ns=-1.3206 hold_slack_ns=-0.05183 ...
   SIGNOFF FAIL mtr_top (not signed off): 24 passed; failed: ir; open: routing, slack, clocks,
         electrical; not applicable: frozen, antenna, rebuilt, faults, record

The static drop on VSS is over the top's 2% at a delay buffer of the clock tree builder near
the west end of the bank strip; on the seventh pass both rails passed (1.97% and 1.93%). Its
cause was not analysed in this pass; it is listed as ``mtr_top:ir``. The top's power is
158.43 mW at TT, the partitions counted at their own run's power.

Trial: the ECO without its electrical repair
--------------------------------------------

To test the cause, rounds 3 and 4 and the final sessions were run again by hand in a separate
folder, from this pass's ``5_eco_2.odb`` and the swap lists of rounds 1 and 2, with the script
of c7b711a less its electrical repair (the ``repair_design`` call and the case values lifted
around it); everything else as in the flow, round 4's route on twelve threads. This is a trial,
not a make result, and it was not signed off.

.. code-block:: text

   round 3: 1,291 hold buffers, 2,085 nets changed (3,118 with the repair)
   round 4, session at SS ahead of it: -179.3 ps, TNS -1.09 ns
   round 4: 410 hold buffers, 2 endpoints left for setup at SS; every net routed again,
            the router ended with 0 violations
   final, at SS after the last route: -151.3 ps, TNS -2.70 ns; 7 swaps undone: -151.3 ps,
            TNS -1.11 ns

Without the ECO's electrical repair the top's setup at SS after the ECO is -151.3 ps, against
-1,320.6 ps with it (sign-off) and -185.0 ps before the ECO: the repair at FF is the cause of
this pass's loss, and the guards at SS keep the swaps and hold buffers from costing setup. The
trial's hold and slew were not read by sign-off. The flow's next change is to leave the ECO's
electrical repair out, or run it in the session at SS.
