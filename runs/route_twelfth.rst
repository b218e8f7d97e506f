Twelfth pass: four design faults mended, both levels laid out again
===================================================================

Four faults in the RTL were found by simulation at the ports of both levels and mended at
their causes (commits f320ba6 to cbbc084). The mends touch the partition (``tx_framer.sv``,
``rx_framer.sv``) and the top (``epoch_sequencer.sv``, ``register_bridge.sv``), so both levels
are laid out again from synthesis, on an empty build folder. Runs of this record:

* **Partition, twelfth pass**: ``make pnr-peer`` at commit dd70a6f's RTL with the flow of commit
  d50d693 (four threads, eight for global placement, the detailed route and the ECO), then
  ``signoff run signoff/mtr_peer.toml -j 5 --record`` on a checkout of commit c8aaa4d, whose
  partition RTL and flow are those of the layout.
* **Top trial on the first mends** (stopped in its detailed route): ``make pnr-top`` with the
  RTL of dd70a6f and the flow of commit c873fda.
* **Top trial on the band rule alone** (stopped after its clock tree): the RTL of a0facaa.
* **Top trial on the band and the LISTEN reference** (stopped after the tree's repair): the RTL
  of cbbc084.
* **Top, twelfth pass**: ``make pnr-top`` at commit 919b847, on the partition's views of this
  pass, running when this record was written.
* **Bench runs** of the directed tests on each RTL version, in Verilator builds with the
  sign-off's flags, and ``signoff run signoff/mtr_top.toml --only lock,design,bench,coverage,mutants``
  at commit 0837c67.

The faults and their mends
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Fault, as seen
     - Cause
     - Mend and test
   * - A later header whose candidate reached the start rule in a sweep's last cycle was lost:
       ``EPOCH_STATUS`` 0x000C0001 (IDLE) after the sweep, next sweep on the timer
     - The state choice and the listen-time restart read the registered ``resync``, without
       that cycle's candidate
     - Both read ``resync`` with the candidate. ``test=lastcycle`` (headers at +2,020 to
       +2,030 cycles after the die's own) fails before
   * - A sweep started on a header 2,061 to 2,064 cycles after the previous one (at the
       partition pins) sent no frame
     - The TX framer armed a frame only while not sending, so an ``epoch_start`` before the
       last frame's CRC flit was dropped
     - Armed on every ``epoch_start``. ``test=overlap`` (headers at +2,026 to +2,030, frames on
       every link) fails before
   * - Dies exactly 32,768 epochs apart never came into line
     - The modulo order has no winner at half the range
     - See below. ``test=halfrange`` (four phases) fails on each earlier version
   * - An AHB read finished before a core reset could end OKAY with 0x00000000
     - The core reset cleared the held read data one core cycle after the fab synchronizer
       had sampled the acknowledge, while the fab half still copied it
     - The read data is held without reset. ``test=inflight`` (reset at 41 instants, 7.0 to
       15.0 ns after the address phase) fails before

The half-range rule took three attempts, each found wanting by a bench phase at a lead or lag
between the die and its peers:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Rule (commit)
     - Where it failed
     - Bench message on that RTL
   * - Tie at 32,768 to the number with its top bit set (f320ba6, 3263ec2)
     - Peers' header meeting the die's sweep (peers 1,000 cycles behind): the die went to
       LISTEN and the next header, 32,769 ahead, was not later
     - ``sweep 0x0002 starts 4818 cycles after sweep 1 and not on the next header, epoch
       0x8002``
   * - Plus, in LISTEN after a resync, a header later than the one that set it (8a03934)
     - Peers leading by about 100 to 420 cycles: their header reaches the die in IDLE 32,769
       ahead, and the die's header reaches them as the tie
     - ``with the peers 200 cycles ahead the die sweeps epoch 0x0004 while they run 0x8004``
   * - The numbers decide at 32,767 to 32,769, LISTEN reference taken out (a0facaa)
     - Peers leading by about 440 to 2,300 cycles: their header meets the die's sweep 32,769
       ahead, the next is 32,770 ahead
     - ``with the peers 1200 cycles ahead the die sweeps epoch 0x0004 while they run 0x8005``
   * - The band and the LISTEN reference together (cbbc084)
     - None found: in line at every lead tried from 40 to 2,300 cycles (scratch bench) and in
       the four phases of ``test=halfrange``
     - ``BENCH PASS`` (FRAMES_LOST 2 1 2 2 with the peers 1,200 cycles ahead)

The RX framer keeps the tie at 32,768 alone (3263ec2), as the Specification states. It can drop
as late the frame of the first epoch that the die follows; ``test=halfrange`` allows that frame.
Every run of both bench lists passes on cbbc084's RTL; the top's combined run of the four tests
takes 12.5 s, and the top's twelve runs add up to about 36 s against the 40 s that sign-off asks
for.

Partition, twelfth pass
-----------------------

The partition's flow ran from synthesis in about 30 minutes (global placement 86 s, detailed
route and ECO at eight threads). The router left 8 violations after the first detailed route
and none after the ECO's last route. The repair stages renamed no clone at this level.

The final layout (drawn by scripts/layout_picture.py from ``6_final.odb`` of this pass):

.. image:: mtr_peer_routed_twelfth.png

Sign-off (32 minutes):

.. code-block:: text

   PASS  design, size, structure, lvs, equiv, grid, placement, parasitics, electrical, corners,
         routing, crossings, bench, power, macros, constrained, clocks, exceptions, sdc, ir,
         rtl, coverage, drc, gatesim, mutants, goals
   FAIL  slack        44 of 45 items passed
         fail output_setup/func/SS: -0.000375 ns (at least 0), u_tx_serializer/u_tx_root/
              clock_out_driver/Y to tx_data[30]; 2 of 217 endpoints miss, by 0.000724 ns in all
   SIGNOFF FAIL mtr_peer (not signed off): 27 passed; failed: slack

Figures: hold +1.0 ps at SS, power 17.98 mW, static drop 0.42%, clock-pin slew 31.7 ps at TT,
port skew 17.0 ps at SS, 20,809 cells at synthesis, 0 router violations, coverage 99.6% of
lines and 99.5% of branches, mutants 90% (27 of 30) and 85% of control (17 of 20).

The one miss is the TX lanes' window at the partition pins, which sign-off times without credit
for the clock path that a lane and ``tx_fwd`` share (the clock is the data through the lane
muxes). For the two late pins, ``tx_data[30]`` and ``tx_valid``, the late path reads 38.1 ps
from ``tx_select_buffer/Y`` through the first gate of the lane mux, and the early path of
``tx_fwd`` 21.9 ps through its own, on a placement that the TX framer's change moved; the eighth
pass met the same item at 0.000 ns. Every hold path
at SS keeps 25.8 ps or more, so a few picoseconds more on ``tx_fwd`` inside the partition would
centre the window; that needs the partition laid out again, and with it the top. The item is a
row of the pending list, and the partition is not signed off on the current RTL.

The pending list now keys each sign-off row to the items that miss. Read with the row
``mtr_peer:slack:output_setup/func/SS``, ``signoff run signoff/mtr_peer.toml --only slack`` on
the same database gives ``OPEN slack 44 of 45 items passed`` with that item alone open; every
other slack item of the partition would fail sign-off if it regressed.

Top trials that were stopped
----------------------------

Each trial stopped when the RTL changed under it; each started from synthesis.

.. list-table::
   :header-rows: 1

   * - Stage (SS, estimates)
     - First mends (dd70a6f)
     - Band alone (a0facaa)
     - Band and LISTEN reference (cbbc084)
   * - Placement, after repair
     - -368.4 ps, TNS -34.9 ns (``u_epoch/epoch_start_reg`` to ``u_merge/write_pointer[0][1]``,
       twice across the die)
     - -287.8 ps, TNS -9.1 ns (``u_boundary3/epoch_header_number[3]`` to
       ``u_epoch/pair_number[20]``, through the pair compare)
     - -298.5 ps, TNS -24.3 ns (``u_epoch/pair_number[20]`` to ``u_epoch/candidate_newer``)
   * - After the clock tree's repair at SS
     - -71.7 ps, TNS -0.17 ns
     - not reached
     - -256.9 ps, TNS -1.45 ns, the same path
   * - Global route
     - 0 overflow, 1,033,470 um, 24.8% of the resources
     - not reached
     - not reached
   * - After the global route's repair
     - -68.5 ps, TNS -1.51 ns
     - not reached
     - not reached

With the band, each later-than compare is a subtractor, a band test and a magnitude compare, and
the candidate path of cbbc084 ran two of them in series: about 720 ps of logic from
``pair_number`` to ``candidate_newer``, behind 310 ps of wire to a register placed away from it.
Repair cannot take that, so the sequencer now compares each pair with the local epoch and the
resync reference in parallel with the pick of the later pair, and picks the result with the pair
(commit 919b847). yosys proves the old and new module's registers equal (``equiv_make``,
``equiv_simple``, ``equiv_induct``: 237 of 237), and reports ``candidate_newer`` unproven when
the pick is inverted.

The first trial's stages show the flow changes of this pass at work:

* **Clone names.** The repair at SS after the tree escaped the divider in two names (the cloned
  clock gate and its net), so the later sessions read their parasitics.
* **Leaf splits on the global routes.** The rebalance session split six buffer-driven leaves
  whose registers read over 60 ps of clock slew at SS on the global routes (67.4 to 97.7 ps;
  ``clknet_3_4_0_u_merge/_06003_``, 46.9 um wide, read 92.9 ps). After the balance it still
  counted 27 register or clock-gate clock pins over 60 ps at SS, worst 187.8 ps. Which nets
  they sit on was not traced before the trial stopped.
* **Transmit delay.** Each ``peerN_tx_fwd`` port buffer got two INVx3 SLVT inverters ahead of it,
  placed beside it in its row, one on either side, with every cell and net of the path kept
  from repair.

Transmit window at SS and FF
----------------------------

Read on the first trial's tree (``4_1_tree.odb``, placement estimates, propagated clocks, one
corner a session), without and with the inverter pair on each forwarded clock, written to a
database and read again in a new session:

.. list-table::
   :header-rows: 1

   * - Pin (every placement alike)
     - SS without (setup / hold)
     - SS with the pair
     - FF without
     - FF with the pair
   * - ``peerN_tx_data[0]``
     - -7.6 / 22.2 ps
     - 3.6 / 7.9 ps
     - 6.7 / 44.3 ps
     - 13.4 / 35.9 ps
   * - ``peerN_tx_data[16]``
     - 1.4 / 15.3 ps
     - 12.5 / 1.0 ps
     - 17.7 / 35.8 ps
     - 24.3 / 27.4 ps
   * - ``peerN_tx_valid``
     - -10.8 / 25.0 ps
     - 0.3 / 10.7 ps
     - 4.3 / 46.1 ps
     - 10.9 / 37.8 ps

The pair moves setup by 11.1 ps and hold by 14.3 ps at SS, so it stands within a picosecond of
the balance between the worst setup lane (``tx_valid``) and the worst hold lane
(``tx_data[16]``). The margin left, about 1 ps at SS, is smaller than the difference between
these estimates and sign-off's extraction; the pass's sign-off decides.

Top, twelfth pass
-----------------

``make pnr-top`` at commit 919b847 (started from synthesis) was in its first detailed route
when this record was written. Its stages so far, by estimate at SS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement, after repair
     - -380.8 ps, TNS -14.4 ns
   * - After the clock tree's repair
     - -284.6 ps, TNS -7.6 ns (``u_merge/read_select[2]`` to ``u_merge/snapshot_data[21]``, a
       select register whose wires cross the merge array through ten wire buffers)
   * - Clock tree stage
     - core_clk registers at 611.8 ps on average with no delay section, against 508.0 ps in the
       first trial's tree; the worst path's clock passes a chain of 18 delay buffers that the
       tree builder inserted ahead of the register tree (``delaybuf_182_core_clk`` to
       ``delaybuf_199_core_clk``)
   * - Global route
     - -302.0 ps, TNS -22.0 ns, before the rebalance and repair
   * - Rebalance on the global routes
     - nine leaves split and one split again; core_clk mean 605.1 ps against a target of
       552.3 ps, 1,011 leaves later than the target by over 20 ps, 152 clock pins over 60 ps at
       SS (worst 357.4 ps)
   * - After the global route's repair
     - -120.1 ps, TNS -8.0 ns, hold -76.9 ps

This placement and tree are clearly worse than the first trial's on the same flow, and the slow
trunk and the clock pins over 60 ps were not traced. The run's remaining stages and its
sign-off follow in a later record.

Bench, coverage and mutants
---------------------------

``signoff run signoff/mtr_top.toml --only lock,design,bench,coverage,mutants -j 5`` on a checkout
of commit 919b847:

.. code-block:: text

   PASS  bench        21 of 21 items passed, 1923 s
   PASS  coverage     3 of 3 items passed        lines 98.376 % (1333 of 1355), branches 97.459 % (537 of 551)
   PASS  mutants      2 of 2 items passed, 3752 s
         all: 90 % (at least 85), 27 of 30 caught; control: 100 % (at least 70), 20 of 20 caught
         survivor 5 (all): rtl/peer/tx_framer.sv:139: u_peer3.u_tx_framer.item[1] stuck at 0 in 'item == HIGH'
         survivor 8 (all): rtl/top/merge_array.sv:131: u_merge.merge_op_step[4] inverted
         survivor 12 (all): rtl/common/synchronizer.sv:18: bit 0 of a constant inverted in 'stage[i-1]'

The three survivors are those of the earlier runs (README, known weaknesses). The bench's build
took about 30 minutes of the 1,923 s on a loaded machine: Verilator inlines every task into the
initial block that calls it, and the one block that called every test became a generated
function of 191,946 lines (147,937 before the four tests). With each test in an initial block of
its own (commit c8aaa4d), the
largest function is 28,910 lines and the build takes 89 s at four threads; every run of both
lists passes as before.

What was not run
----------------

* The top's sign-off and our post-layout scripts on the twelfth pass: its layout was not done.
* Gate-level simulation of the new tests outside the sign-off runs named above.
