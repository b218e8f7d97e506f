Thirteenth pass: start rule near half the range, the partition's TX window, the top's gated branches
=====================================================================================================

Dies 32,769 or 32,770 epochs apart still never came into line with the start rule of the twelfth
pass, depending on which of them started its epochs first. The rule's band now reaches 32,770,
with a longer listen time for the one case in which both dies follow each other (commit 25a577b).
The change is in the top's ``epoch_sequencer.sv`` alone, so the partition keeps its twelfth
pass's layout through the ECO, with a new stage after it that closes its TX window, and the top is
laid out again from synthesis. Runs of this record:

* **Bench runs** of ``test=nearhalf`` on the RTL before and after the change, in Verilator
  builds with the sign-off's flags, and all twelve runs of the top's list on the current RTL.
* **Partition, thirteenth pass**: the twelfth pass's ``5_eco.odb`` (RTL of dd70a6f, flow of
  d50d693) through the new TX window stage and a new finish (``make pnr-peer`` at commit
  b0e4a9e), then ``signoff run signoff/mtr_peer.toml -j 5 --record`` on a checkout of commit
  bb0fb5d.
* **Top trials stopped at placement**: ``make pnr-top`` at 25a577b and at 36840cb, each stopped
  in global placement when a flow change came in.
* **Top, thirteenth pass**: ``make pnr-peer pnr-top`` at commit b0e4a9e, restarted at bb0fb5d
  after its global route to take in the top's TX window stage (below).

The start rule near half the range
----------------------------------

A die compares a header with its own current epoch, which is one behind the sender's when the
sender started its epoch first. Two dies ``D`` apart, the lower one starting first, see ``D``
and ``65,537 - D``; with the higher one first, ``D + 1`` and ``65,536 - D``. With an order that is
plain from 1 to 32,766 and lets the numbers decide from 32,767 to 32,769, the lower die follows
when its distance is at most 32,769 and the higher when its distance is at most 32,766, so
``D`` = 32,769 with the higher die first and ``D`` = 32,770 with the lower die first had no
winner. The band now ends at 32,770, which leaves no gap with either die first.

When the two dies start within one link latency of each other, both compare the same epoch pair
and see ``D`` and ``65,536 - D``. At ``D`` = 32,770 both then take the other's header as later
(the higher one sees 32,766, plainly later), both resync and both listen, and at equal clock rates
they would time out and meet again the same way every epoch. No order that reads only the
distance and the numbers avoids both this and the deadlock, since one start order needs the band
to reach ``65,536 - P`` and the other forbids it. The die whose ``resync`` was set by a header
numbered below its sweep's epoch therefore listens 696 cycles longer (``L + 1,044``), twice the
348-cycle link margin, so the other die's next header reaches it while it still listens and it
follows that header by the LISTEN reference.

``test=nearhalf`` runs the die against four peers in line with each other, which follow the
bench model's start rule:

.. list-table::
   :header-rows: 1
   :widths: 6 20 30 14 15 15

   * - Case
     - Die / peers
     - Apart, lower side, first to start
     - Follows
     - RTL of 25a577b
     - RTL before
   * - 1
     - 9,661 / 42,430
     - 32,769, die, peers 1,030 cycles first
     - die
     - in line, sweep 1
     - out of line
   * - 2
     - 11,630 / 44,400
     - 32,770, die, die 930 first
     - die
     - sweep 2
     - out of line
   * - 3
     - 43,033 / 10,264
     - 32,769, peers, die first
     - peers
     - sweep 2
     - pass (a)
   * - 4
     - 41,758 / 8,988
     - 32,770, peers, peers first
     - peers
     - sweep 2
     - pass (a)
   * - 5 to 8
     - 32,766, 32,767, 32,768 and 32,770 apart
     - either side lower, either first
     - lower side, or the higher at 32,770 when it started first
     - sweep 1 or 2
     - pass
   * - 9, 10
     - 14,000 / 46,770 and 47,000 / 14,230
     - 32,770, starting within 20 cycles
     - both listen, then one follows
     - sweep 2
     - fail: the die never listens (9), in line only at sweep 4 (10)
   * - 11, 12
     - 32,765 / 65,533 and 32,767 / 65,535
     - 32,768, the followers cross 65,535 to 0
     - die, peers
     - sweep 1, sweep 3
     - not run

(a) Cases 3 and 4 have the die as the higher side, which keeps its numbers under either rule, so
on the bench they exercise the peers' rule. With the old rule in both the RTL and the bench's
model, all four field cases stay out of line for eight sweeps (scratch build, not kept). Case 12
shows the one place where the rule takes an epoch more: across the wrap the larger number changes
sides, and for one epoch neither side takes the other's header as later; the Specification states
it, and the case allows three sweeps.

Each case must be in line by the die's second sweep with frames (third for case 12), then keep
``FRAME_MASK`` 0xF with ``FRAMES_LOST`` still for two sweeps. ``nearhalf_listen`` times the two
listen times to the cycle at ``EPOCH_LENGTH`` 2,401: 4,818 cycles from a sweep to the next after a
resync on a higher number, 5,514 after one on a lower number (3 against 65,532). It fails on scratch
RTL with ``LISTEN_YIELD`` 600 or ``LISTEN_MARGIN`` 347 or 848. The bench's frame bookkeeping used
``epoch - 1`` and looked up frame -1 at the wrap; it now wraps at 65,535.

Every one of the twelve top runs passes. The combined directed run takes about 11 to 13 s (7.2 s
before ``nearhalf``), and the twelve runs 28 to 45 s of CPU time in all, depending on the load,
against the 40 s named in the design's bench entry, which sign-off notes without failing.

Partition, thirteenth pass: the TX window
-----------------------------------------

The twelfth pass's partition missed output setup at SS by 0.4 ps on ``tx_data[30]`` and
``tx_valid``. Its record said that every hold path at SS kept 25.8 ps, so that a few picoseconds
more on ``tx_fwd`` would centre the window; that figure was the registers' hold, and the TX pins'
output hold at SS was +1.0 ps at ``tx_data[16]``. Timed lane by lane on sign-off's own parasitics
of that pass (an OpenSTA session on its final database and SPEF, with the project's constraints),
the window is set by the spread between lanes, not by its width:

.. code-block:: text

   lane          setup   hold    (ps, SS)
   tx_data[30]  -0.375   7.786
   tx_valid     -0.349   7.857
   tx_data[29]   0.199   7.163
   tx_data[16]  11.670   1.003
   tx_data[15]  11.354   1.496

The lanes at the ends of the select net read up to 12 ps later than those in the middle, and each
lane alone keeps 7.4 ps or more between its setup and hold. One cell swap on ``tx_fwd`` moves every
lane by 1.8 ps or more (its port buffer in BUFx3: +1.8 / -1.1 ps; its pin gate in LVT: +3.8 /
-4.2 ps), so no single change on the forwarded clock fits a window 0.6 ps wide.

The new stage ``5_window`` (flow/pnr/tx_window.tcl) extracts the ECO's database, puts
``tx_fwd``'s pin gate in LVT and gives each lane's pin gate and port buffer the threshold voltage
(SLVT, LVT or RVT, same footprint) that leaves the lane the most of the lesser of its setup and
hold at SS. It moved 19 lanes and reads 1.98 ps of setup and 2.12 ps of hold at SS by the flow's
extraction. No wire changes, so the finish and the views follow without a new route.

Sign-off (about 30 minutes, with the top's detailed route beside it):

.. code-block:: text

   PASS  lock, design, size, structure, lvs, equiv, grid, placement, crossings, macros,
         parasitics, electrical, slack, corners, constrained, clocks, exceptions, sdc, routing,
         bench, power, coverage, rtl, ir, drc, gatesim, mutants, goals
   SIGNOFF PASS mtr_peer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item (SS unless named)
     - Twelfth pass
     - Thirteenth pass
   * - TX output setup
     - -0.4 ps (``tx_data[30]``)
     - +2.1 ps (``tx_data[25]``)
   * - TX output hold
     - +1.0 ps (``tx_data[16]``)
     - +2.1 ps (``tx_data[6]``)
   * - TX output setup / hold at TT
     - 12.5 / 18.1 ps
     - 14.6 / 19.7 ps
   * - TX output setup / hold at FF
     - 18.4 / 27.1 ps
     - 19.6 / 28.4 ps
   * - Register hold
     - +22.8 ps
     - +22.8 ps
   * - Power, static drop
     - 17.98 mW, 0.42%
     - 17.98 mW, 0.42% VDD, 0.36% VSS
   * - Coverage, mutants
     - 99.6 / 99.5%, 90% / 85%
     - 99.6 / 99.5%, 90% / 85%

The layout is the twelfth pass's cell for cell, so its picture (``mtr_peer_routed_twelfth.png``)
stands.

Top, thirteenth pass
--------------------

Gated branches
~~~~~~~~~~~~~~

On the twelfth pass every leaf of the top's tree came out later than the target (means 512 to
682 ps after the tree, core_clk mean 611.8 ps against 510 ps), behind 200 of the tree builder's
delay buffers against 139 on the first trial. The builder matches every branch to its latest clock
gate's, and one gate over the merge array's 128-bit snapshot register, whose bits the placer puts
in groups of 16 up to 380 um apart, gave a gated branch 281 um wide:

.. code-block:: text

   twelfth pass, clock gate branches by sink spread (tree builder's log)
   u_merge/_06023_            128 sinks   280.8 x 42.0 um
   u_banks/u_bank7/_2611_      32 sinks    54.0 x 69.6 um
   first trial: widest merge branch u_merge/_06003_, 80 sinks, 173.8 x 25.8 um

Clock gate pins sat at 565.0 ps on average (437.6 ps on the first trial). Trimming the builder's
chain ahead of the register tree alone (flow/pnr/clock_balance.tcl, commit 36840cb), tried on the
twelfth pass's placement, took 15 of its 18 buffers off and brought the mean to 519.7 ps, but the
leaf balance then raised it to 570.8 ps again, since the gated leaves stayed late. The floorplan
now copies a clock gate over more than 64 registers once for each further 16, in bit order
(flow/pnr/mtr_top_floorplan.tcl, 87 copies; the snapshot gate becomes eight of 16 bits), so the
placer puts each copy beside its group. The chain trim stays as a guard.

.. code-block:: text

                                    twelfth pass   thirteenth pass
   builder's delay buffers          200            124
   leaf means after the tree        512 - 682 ps   394 - 522 ps
   core_clk mean after the balance  611.8 ps       500.7 ps (target 510)
   setup after the tree's repair    -284.6 ps      -52.2 ps (TNS -0.76 ns)

Run
~~~

The thirteenth pass ran from synthesis at commit b0e4a9e, on the partition views of this pass
(four threads, eight for global placement, twelve for the detailed route and the ECO). After its
global route the make was stopped to take in the top's TX window stage (bb0fb5d); the stage that
make then started again held the global route and the clock rebalance in one recipe, so it began
the global route a second time. That session was stopped, the rebalance session was run by hand
with the recipe's environment on the first global route's database, and make went on from the
stage after it. The run ended with the GDS in about three hours.

.. list-table:: Top, thirteenth pass, by stage (SS with 5% OCV, the flow's timer)
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Notes
   * - After the tree's repair (placement estimates)
     - -52.2
     - -0.76
     - +4.9
     - ``u_epoch/candidate_number[14]`` behind eight wire repeaters from ``pair_number``
   * - After the global route's repair
     - -95.2
     - -5.97
     - -65.1
     - ``u_bank0/u_sram0`` write data; the rebalance moved seven late branches and left 121
       leaves over 20 ps late, 22 clock pins over 60 ps at SS (worst 152.9 ps)
   * - Detailed route
     - -
     - -
     - -
     - 33,904 violations after the first iteration, 0 after the last (39 minutes)
   * - ECO, before its last route
     - -71.5
     - -3.77
     - -
     - 72 of the 111 failing endpoints at ``u_bank0/u_sram0``'s write data, whose clock read
       358.3 ps against a target of 508.4 ps; 163 buffers and 30 resizes for slew at SS
   * - ECO, after its last route of every net
     - -164.9
     - -6.89
     - -13.1 (FF)
     - 0 router violations
   * - Setup swaps
     - -77.0
     - -0.30
     - -13.1 (FF)
     - 596 cells to SLVT, 8 given back for hold at FF, 27 endpoints failing
   * - TX window and SRAM clocks
     - -
     - -
     - -
     - ``u_bank0/u_sram0``'s clock buffer in RVT (-22.1 to +11.5 ps through it); 3 lanes moved,
       TX setup +1.46 ps and hold +2.76 ps at SS

The final layout (drawn by scripts/layout_picture.py from ``6_final.odb`` of this pass):

.. image:: mtr_top_routed.png

Sign-off
~~~~~~~~

``signoff run signoff/mtr_top.toml -j 10 --record`` on a checkout of commit 6ed42bc read SIGNOFF
FAIL with 25 checks passing: its failures were the misses below, and four pending rows of the
eleventh pass under which nothing failed any more (output setup, clock-pin slew, and the two
routing markers). With the pending list keyed to this pass (commit fa71ff9), the same command
with ``-j 12 --record`` reads:

.. code-block:: text

   PASS  lock, design, size, structure, equiv, bench, crossings, coverage, lvs, placement,
         parasitics, power, corners, grid, gatesim, ir, macros, rtl, constrained, exceptions,
         sdc, mutants, routing, drc, levels, goals
   OPEN  slack        39 of 42 items passed
         setup/func/SS: -0.089442 ns, u_banks/u_bank1/result_valid_reg/QN to
              u_banks/meter_cmd_entry[63]_reg/D; 7 of 23534 endpoints miss, by 0.2104 ns in all
         hold/func/FF, hold/shift/FF: -0.012888 ns, u_banks/u_bank2/u_write_buffer1/
              entry_valid[0]_reg/QN to entry_valid[1]_reg/D; 2 endpoints miss
   OPEN  clocks       12 of 13 items passed
         port_skew/func/SS/core_clk: 0.048688 ns (at most 0.04705), u_banks/
              parity_pending_meter[7][9]_reg/CLK at 0.6037, mean 0.555; 1 of 264 port registers
   OPEN  electrical   1 of 13 items passed
         slew/*/SS: 21 pins over; worst u_banks/u_bank4/_3519_/A 0.5594 ns (at most 0.32);
              10 at TT, 5 at FF, in both modes
         capacitance/*: 1 pin over; u_banks/u_bank4/update_write_reg/QN 47.12 fF at SS
              (at most 46.08), 47.82 fF at FF
   SIGNOFF OPEN mtr_top (not signed off): 26 passed; open: slack, clocks, electrical

.. list-table:: The top by sign-off
   :header-rows: 1

   * - Item
     - Eleventh pass (RTL before the mends)
     - Thirteenth pass
   * - Setup at SS / TT / FF (with the output pins)
     - -31.9 ps (4 endpoints) / met / met
     - -89.4 ps (7 endpoints) / +9.2 ps / +11.5 ps
   * - Hold at SS / FF
     - met / met
     - +18.2 ps / -12.9 ps (2 endpoints)
   * - TX output setup / hold at SS
     - -5.6 ps / +14.6 ps
     - +1.5 ps / +2.8 ps
   * - ``scan_out[7]`` output setup at SS
     - -19.8 ps
     - met
   * - Clock-pin slew at TT
     - 118.7 ps on 59 pins
     - 45.6 ps, none over
   * - Slew over 320 ps at SS
     - 10 pins
     - 21 pins
   * - Routing markers
     - 2 (M2, M4 at ``u_bank5/u_sram0``)
     - none
   * - Static drop VDD / VSS
     - 1.97% / 1.93% (ninth pass)
     - 1.96% / 1.93%
   * - Power (workload, TT)
     - 160.6 mW (ninth pass)
     - 158.4 mW
   * - Cells at synthesis / placed
     - 56,214 (ninth pass) / -
     - 57,078 / 71,516

The setup misses have one cause. The launching registers sit under ``clkbuf_5_6_0_core_clock_regs``,
a subtree that the global route's rebalance moved from the register tree onto a leaf of the macro
tree, predicting its leaves at 558.0 ps; their clock arrives at 650.8 ps, while the capturing
register's arrives at 496.6 ps. The hold misses and the slew at ``u_bank4`` come from the ECO's
last route of every net, which follows its hold buffers and its electrical repair: the flow's
fast session read the same -13.1 ps after it.

Own checks
~~~~~~~~~~

.. code-block:: text

   CLOCK INSERTION FAIL: mtr_top SS   core_clk 473.6..645.2 ps (480..580), skew 171.5 ps (100),
                                      SRAM clocks 372.3..501.7 ps
   CLOCK INSERTION FAIL: mtr_top FF   skew 131.8 ps
   CLOCK INSERTION PASS: mtr_peer SS and FF (246.8..287.4 ps from its pin, skew 40.6 ps)
   LANE REPORT PASS: mtr_top SS and FF   TX -46.9 ps (SS) and -24.1 ps (FF) with credit at each
                                         tx_select_buffer/Y; RX -66.5 ps, spread 11.1 ps
   LANE REPORT PASS: mtr_peer SS and FF  TX +29.4 ps (SS), +23.7 ps (FF)
   FLAT TIMING FAIL: mtr_top SS       core_clk setup -90.3 ps on 6 endpoints, hold +18.2 ps
   FLAT TIMING FAIL: mtr_top FF       core_clk hold -13.1 ps on 2 endpoints
   FLAT TIMING PASS: mtr_peer SS and FF

Own layout figures on the placed databases: utilization 55.0% at the partition and 56.7% at the
top (54% +- 2 points, the top fails), SLVT share 29.8% and 27.3%, channels 10.15 um. The final
netlists hold 1,842 kit hold buffers at the partition and 4,190 at the top. The hand-off views
were written from both final databases by ``make -j4 handoff``.

A surviving mutant
~~~~~~~~~~~~~~~~~~

The top's mutation run kept three survivors. One holds the RX ready synchronizer's second stage
in ``u_peer1``: from the all-ones start that the mutation runs use, ``rx_released`` stays high
and ``rx_ready`` follows ``reset_n && link_enable`` alone, and the bench checked ``rx_ready``
with ``rx_fwd`` stopped on link 2 only. ``test=frames`` now ends with that check on every link
(about 700 cycles). With the mutant confined to ``u_peer1`` (scratch RTL, ones start) the old
bench passes all twelve runs and the new one fails ``test=frames`` alone:

.. code-block:: text

   ERROR at 48592300 ps (core cycle 51639): link 1 reports rx_ready with the link enabled and
         rx_fwd stopped, LINK_STATUS 0x00000001

``signoff run signoff/mtr_top.toml --only lock,design,bench,coverage,mutants`` at commit 19eb8ef
then catches 28 of 30 (93.3%, control 20 of 20); the mutant is caught by ``test=frames,seed=4``.
The two left are the TX framer's item compare, which also matches the CRC flit and so changes
the CRC state only in the cycle after it, before the next frame's idle flit resets it, and the
merge array's ``merge_op_step[4]`` while no op is valid; both read as changing no output, which
is not proved. The top's sign-off above ran on the bench before this check.

What was not done, and next
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The rebalance's move of ``clkbuf_5_6_0_core_clock_regs`` must be predicted with the load it adds
  to the macro-tree leaf, or that move left out; the SRAM clock taps should be chosen on the
  global routes rather than on placement estimates.
* The slew and hold misses after the ECO's last route need a repair on the routed database with
  a route of the changed nets that converges, or their fixes ahead of that route.
* The top has not been built twice from an empty folder, and this pass's top was built with one
  session run by hand (above).
