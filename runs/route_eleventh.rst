Eleventh pass: the ECO run again at the shift constraints, a repair stage after it
==================================================================================

Runs of this record, all on the tenth pass's top (its tree, scan stitch and first detailed
route, runs/route_tenth.rst) and the eighth pass's partition:

* **ECO again, last route of every net**: ``make pnr-top`` with the flow of commit 73095aa in a
  copy of the tenth pass's build folder. The ECO ran again because the shift constraints that
  it reads changed in commit 7f8c12c (TX pins held at 0 in shift mode).
* **ECO, last route of the changed nets only** (trial, stopped): the same in a second copy,
  with the ECO's last round routing only the nets that lack wires.
* **Repair stage, first version** (stopped): the first copy continued at commit 6b3b1e5, which
  adds the repair stage ``flow/pnr/eco_fix.tcl`` between the ECO and the setup swaps and
  corrects the setup swaps' hold guards (below).
* **Repair stage without the leaf split** (stopped): the same copy, the stage's clock session
  taken out.
* **Eleventh pass**: a copy of the ECO's database, with the corrected setup swaps straight after
  the ECO as on the tenth pass (commit 6b3b1e5 with the repair stage taken out of
  ``flow/pnr/pnr.mk``; the flow of commit 7bb7bf6, whose setup swap script differs from it in
  comments only), then ``signoff run signoff/mtr_top.toml -j 6 --record``.

The ECO run again
-----------------

The ECO gave a database byte for byte the same as the tenth pass's (``5_eco.odb`` and
``5_eco_3.odb`` have the same MD5 sums), with the same figures: 2,865 of 2,893 threshold swaps
kept, 1,582 hold buffers, setup at SS -254.6 ps after the last route. The shift constraints'
case values on the TX pins change nothing that the ECO's shift rounds repair. The top's ECO
thus repeats exactly at a fixed thread count, from the same start database; the stages before
it were not run twice.

The run was stopped by hand between the ECO's final session and its mend session (the make
process was ended with the trial's); the mend session was run by hand with the stage's own
command line and gave the same log ("0 double-driven nets") as on the tenth pass, and ``make``
then went on from the ECO's database.

Trial: the last route of the changed nets only
----------------------------------------------

On the tenth pass, the ECO's last round routed every signal net again and setup at SS fell from
-57.5 to -254.6 ps. The trial kept every wire but those of the 1,122 nets that the round
changed and of the first buffer round's nets (left with their global routes), and routed
every net named in a marker again afterwards, twice at most.

The router did not converge. Its violation counts by iteration: 12,329, 1,743, then a DRT-1231
stop on an untouched cell's pin (``u_banks/u_bank1/u_write_buffer0/entry_data[2][62]_reg/SI``),
whose neighbours' 60 nets were cleared, then 14,133, 3,341, 2,949, 1,882, 1,720 ... and 1,591
from the 30th iteration to the 64th. Its report at that point: 608 end-of-line keep-out, 587
shorts, 145 spacing, 120 end-of-line spacing, 114 cut spacing and 17 cut shorts, between new
wires and wires of untouched nets (``u_ahb/_126_`` against ``eco4_hold_net_82_22041``). The
first marker pass cleared 1,097 wires; the trial was stopped there, 80 minutes into the round,
since the full route had by then finished (97 minutes, 2 violations left). This is the
partition's third-pass result again (83 shorts, runs/route_third.rst), at the top's scale: the
router does not move wires it was not asked to route. The ECO keeps its last route of every net.

The repair stage after the ECO
------------------------------

The new stage (``flow/pnr/eco_fix.tcl``, top only, four sessions) takes what the ECO leaves:

1. **Names.** The resizer named a cloned clock gate ``clone_1_u_merge/_11123_`` and its output
   net ``clonenet_1_u_merge/_05978_``, with the divider unescaped. Every read of the flow's
   extraction dropped those nets' parasitics (STA-1648 and STA-1650 in each session's log), so
   no repair saw the 300 um wire from a scan-enable buffer at x = 84 um to the cloned gate's SE
   pin at x = 384 um: 567 ps of slew at SS by sign-off on the tenth pass. The divider is
   escaped; the written netlist names the same cells.
2. **Extraction** of the renamed database.
3. **Clock leaves at TT.** The global router keeps the clock layers (M4 to M7) for clock nets
   that drive no register only; leaf nets take the signal layers. Over the tenth pass's 5,582
   clock nets, 21.0 of 48.5 mm of clock wire lie on M2 and M3, and the leaf
   ``clknet_3_5_0_u_merge/_05978_`` (a BUFx12f at the west end of nine registers 61 um apart)
   has 102 um of its 113 um there: 118.7 ps of slew at TT. Each leaf with a register clock pin
   over 55 ps at TT is split along its longer side: the driver moves to one half's centroid, a
   copy of it, fed from the same net, goes to the other's. Eight leaves, as below.
4. **Repair at SS.** The transmit window (next section), slew and capacitance on the routed
   extraction (the ECO's electrical repair, with the case values of the scan controls lifted
   and each resized cell given back its threshold voltage), then a route of the changed nets
   only, with two marker passes; a marker between a macro and a wire blocks a 0.3 um strip of
   that layer along the macro's edge while its net routes again.

Stage log, clock session:

.. code-block:: text

   fix: register clock pins over 55 ps at TT on 8 leaves, worst 119.3 ps
   leaf                                            driver at (um)   loads  span (um)    worst (ps)
   clknet_3_2__leaf_u_banks/u_bank0/u_write_buffer1/_0660_   32.5 186.0   7   23.8 x 8.1    59.6
   clknet_3_1_0_u_banks/u_bank0/_2644_             12.2 184.7      16   28.1 x 10.3   64.4
   clknet_3_0__leaf_u_banks/u_bank2/_2672_        123.1 164.7       9   36.9 x 7.3    65.3
   clknet_3_7_0_u_banks/u_bank2/_2673_            127.1 167.1      12   23.3 x 1.9    65.0
   clknet_3_1__leaf_u_banks/u_bank3/_2672_        173.8 169.3       8   21.6 x 52.4   68.7
   clknet_3_3_0_u_banks/u_bank4/_2672_            235.3 163.1      15   31.0 x 7.8   100.1
   clknet_3_5_0_u_merge/_05978_                   181.7 152.6       8   60.8 x 3.0   119.3
   clknet_3_6_0_u_merge/_05978_                   185.5 153.1       9   58.5 x 3.8    61.5

The first version's route did not converge. Its session (at commit 6b3b1e5) stopped first at
DRT-1231 on ``u_boundary2/merge_data[98]_reg/SE``, an untouched register beside the
scan-enable net that the electrical repair had buffered (86 nets around it cleared), then read
2,525, 673 and from the fifth iteration on 467 violations; both marker passes cleared the same
212 wires and ended at the same 467. The report: 253 shorts, 150 end-of-line keep-out, 29
spacing, 20 end-of-line spacing, 14 cut spacing, 1 cut short, on M2 to M6, and the sources are
the new leaf nets and the moved drivers' input nets against untouched signal wires
(``fix_clock_split_net_1`` against ``u_banks/u_bank0/buffer_write_data[78]``,
``core_clk_balance_net_2765`` against ``net15090``). A clock net is routed with the tree's
double spacing, and the router moves no untouched wire to make room. The stage was stopped at
its second marker pass. Its two macro markers at ``u_banks/u_bank5/u_sram0`` moved from y = 199
and 205 um to y = 170.8 um with the strip blocked, on the same net ``u_banks/u_bank4/net20890``.

Run again without the leaf split (the same stage with its clock session taken out), the route
stopped at the same DRT-1231 pin, cleared the same 86 nets, and then read 2,118, 474, 402, 326
and from the 27th iteration to the 64th 318 violations (148 shorts, 117 end-of-line keep-out,
23 spacing, 16 end-of-line spacing, 10 cut spacing, 4 cut shorts), among them the nets of a
resized cell in ``u_banks/u_bank1`` (``_0157_`` against ``_0158_``, ``_0220_``,
``meter_cmd_entry[57]`` and the clock net ``core_clk_slew_net_17``). It was stopped in its first
marker pass. Routing only what changed does not converge at the top with this router, whatever
the change, and the stage is taken out of the flow again (commit 7bb7bf6). Its edits are sound
on their own and go ahead of the ECO's last round, whose route of every signal net converged on
the ninth and tenth passes and on this one (2 violations left).

Transmit window at SS
---------------------

Sign-off reads the TX pins' window at SS through the partition's timing view, which cannot give
credit for the clock path that data and forwarded clock share inside the partition: it does
credit the path to the partition's ``core_clk`` pin (45.8 ps of reconvergence pessimism on
``peer0_tx_data[0]``), but the view's arcs to ``tx_data[0]`` (309.3 ps, late) and to ``tx_fwd``
(244.3 ps, early) are derated apart. Every lane of every placement read -5.5 to -5.6 ps of
output setup with 14.6 ps of output hold left, at SS; TT and FF pass both ways.

The partition's lanes and the top's port buffers (one BUFx4f SLVT on every lane and on the
forwarded clock, straight below its pin) stay as they are. The stage puts a delay between each
partition's ``tx_fwd`` pin and that port's buffer, beside the buffer. A single inverter would
swap the clock's edges; the candidates are pairs of inverters and buffers, and the timer keeps
a generated clock's latency from before such an edit, so the stage predicts the slacks from the
delay's arcs at SS under the SDC's derates (0.95 on setup, 1.05 on hold):

.. code-block:: text

   fix: peer0 transmit window at SS: setup -5.6 ps, hold 14.7 ps
   fix: peer0 with INVx2_ASAP7_75t_SL + INVx2_ASAP7_75t_SL: 11.3 ps rise, 11.9 ps fall; setup 5.2 ps, hold 2.2 ps
   fix: peer0 with INVx3_ASAP7_75t_SL + INVx3_ASAP7_75t_SL: 11.0 ps rise, 11.5 ps fall; setup 4.9 ps, hold 2.6 ps
   fix: peer0 with INVx1_ASAP7_75t_SL + INVx1_ASAP7_75t_SL: 14.2 ps rise, 14.5 ps fall; setup 8.0 ps, hold -0.6 ps
   fix: peer0 with INVx2_ASAP7_75t_L + INVx2_ASAP7_75t_L: 13.5 ps rise, 14.3 ps fall; setup 7.3 ps, hold -0.4 ps
   fix: peer0 with BUFx3_ASAP7_75t_SL: 14.1 ps rise, 15.5 ps fall; setup 7.8 ps, hold -1.7 ps
   fix: peer0 with BUFx2_ASAP7_75t_SL: 15.5 ps rise, 17.0 ps fall; setup 9.2 ps, hold -3.2 ps
   fix: peer0 forwarded clock behind INVx3_ASAP7_75t_SL + INVx3_ASAP7_75t_SL (predicted at SS: minimum slack 2.6 ps)

The other three placements read the same to 0.1 ps. Our lane report, which gives the credit
at each ``tx_select_buffer/Y``, read the lanes at -33.9 ps (SS) and +24.3 ps (FF) of offset
before; the delay moves them by about the delay's size towards the early side, inside its
+-62 ps.

Setup swaps: hold guards in ps
------------------------------

The setup swap stage read a pin's hold slack with ``get_property ... slack_min`` and scaled it
by 1e12 as if it were in seconds. The timer gives that property in the SDC's unit, ps (a path
end's ``slack`` is in seconds, and the stage's path figures were right). Both hold guards, 25
ps at SS and 10 ps at FF and in shift mode, therefore stood at 0 ps on the ninth and tenth
passes: a swap was kept while its cell's output held any positive hold slack. Sign-off's worst
hold on the tenth pass was +2.9 ps (shift, FF). The stage now compares in ps.

The guards at work, on the ECO's database of this pass (the tenth pass's, as above), against the
tenth pass's run of the same stage with the guards at 0 ps:

.. list-table::
   :header-rows: 1

   * - Session
     - Tenth pass (guards at 0 ps)
     - Eleventh pass (25 and 10 ps)
   * - At SS, functional: cells swapped
     - 574 on failing paths and 11 drivers of slow pins
     - the same 585: every one held at least 25 ps of hold at SS
   * - At FF, functional: swaps undone
     - 89
     - 92
   * - At FF, shift: swaps undone
     - 2
     - 9
   * - At SS, shift: swaps undone
     - 0
     - 0
   * - Swaps kept
     - 494
     - 484

Eleventh pass: sign-off and our checks
--------------------------------------

``make pnr-top`` at commit 7bb7bf6 on the ECO's database gave the same ``5_setup.odb``,
``6_final.odb``, DEF and netlist, byte for byte, as the run above (its SPEF differs in the date
line only). Sign-off (``signoff run signoff/mtr_top.toml -j 6 --record``, partition run record
of the eighth pass on the same GDS):

.. code-block:: text

   PASS  design, size, structure, equiv, lvs, placement, grid, parasitics, corners, coverage,
         power, bench (and the checks listed below as they came in)
   FAIL  crossings    6 of 7 items passed
         fail pending/*: nothing fails under the pending row mtr_top:crossings: remove the row
   OPEN  slack        40 of 42 items passed
         fail setup/func/SS: -0.031949 ns, u_boundary2/merge_good_reg/QN to
              u_merge/pair_sum_high[67]_reg/D; 4 of 23412 endpoints miss, by 0.06386 ns in all
         fail output_setup/func/SS: -0.01981 ns, u_peer1/scan_out[3] to scan_out[7];
              81 of 208 endpoints miss, by 0.274 ns in all
   OPEN  electrical   7 of 13 items passed
         slew/func/SS: 10 pins over; worst clone_1_u_merge/_11123_/SE 0.5675 ns,
         eco4_hold_86_22046/A 0.476 ns (3 pins at TT, 1 at FF; capacitance met)

Later in the same run: ``OPEN clocks 11 of 13 items passed`` (slew/func/TT and slew/shift/TT:
118.7 ps at most 60, ``u_merge/snapshot_data[74]_reg/CLK``, 59 of 10,608 pins; port skew met),
and PASS for ir, macros, constrained, exceptions, sdc, gatesim and rtl. The run's routing, DRC,
mutants and levels checks and its verdict had not reported when this record was written; the
run stands in the sign-off folder of its build and writes runs/signoff.csv when it ends.

Crossings finds every synchronizer clean: the restitched fab_clk chain ends on
``u_bridge/response_rdata[4]``. The pending row that the ninth pass needed was still in the list
this run read, and sign-off fails a row with nothing under it; the row is removed, and
``signoff run signoff/mtr_top.toml --only crossings`` at commit ba1cf51 on the same layout reads
``PASS crossings 6 of 6 items passed``. Every hold
item passes in both modes at every corner, the TX pins' shift output hold included (the shift
constraints of commit 7f8c12c, first seen in a full run). The output setup miss at
``scan_out[7]`` runs from ``u_peer1/scan_out[3]`` through nine BUFx3 wire repeaters (eight LVT)
to the port buffer; its output hold at FF has 275 ps to spare. The setup swap stage, which would
make those eight SLVT, did not list this path among its failing ones (its own worst three
endpoints are registers); why the flow's timer reads it above +5 ps is not traced yet.

Our checks on the same final databases (``make clock-insertion lane-report flat-timing
LEVEL=mtr_top`` at commit 7bb7bf6):

.. code-block:: text

   FAIL core_clk_insertion   523.1..654.9 ps (SS)      480..580 ps
   FAIL core_clk_skew        131.8 ps (SS), 124.7 ps (FF)   100 ps over 27386 registers
   FAIL sram_clock_insertion 431.7..613.0 ps (SS)      480..580 ps
   PASS lane report          TX -33.9 ps (SS), +24.3 ps (FF) with credit; -95.6 ps at SS without;
                             RX -72.5 ps at worst, spread 11.9 ps, rx_fwd 109.4 ps
   FAIL setup.core_clk       WNS -32.9 ps, 6 failing (flat, SS)
   PASS hold.core_clk        WNS +11.2 ps (flat, SS)
   FAIL hold.core_clk        WNS -1.7 ps, TNS -0.010 ns, 17 failing (flat, FF)

The flat hold miss at FF is new against the ninth pass (+3.2 ps); sign-off, which times the
partitions by their views, meets hold at FF. It comes with the tenth pass's tree (skew 124.7 ps
at FF against 99.6 ps on the ninth) and is listed under flat timing.

What the next pass takes from this one
--------------------------------------

* The repair stage's edits go into the ECO ahead of its last round, whose route of every
  signal net converges: the escaped clone names first (every later session then reads those
  nets' parasitics), the electrical repair at SS there already, the delay pair on each
  forwarded clock, and the leaf splits, whose new clock nets are then routed before the signal
  nets as on the first detailed route.
* A leaf net is routed on the signal layers, so its span sets its slew: the balance session
  should keep leaves within about 25 um of their driver, where the tenth pass has them up to 61
  um wide.
* The macro markers stay on ``u_banks/u_bank4/net20890`` beside ``u_banks/u_bank5/u_sram0``'s
  west edge, wherever a strip blocks it: a routing blockage along that edge before the first
  detailed route, or the macro one track further east, is the next thing to try.
