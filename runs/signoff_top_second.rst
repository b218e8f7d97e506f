Top level, second sign-off run
==============================

Run: ``signoff run signoff/mtr_top.toml`` (signoff 1.6d) on the layout of runs/route_third.rst,
with ``--only`` naming every check whose inputs changed since runs/signoff_top_first.rst (all
but lock, design, bench, coverage, mutants and rtl, whose inputs are the same), six jobs, beside
the partition's own run of runs/route_third.rst.

Results
-------

Verdict: SIGNOFF FAIL, 10 checks passed. The failures of crossings, routing, DRC and LVS are
their pending rows only, since all four now pass and the rows are removed; goals failed for want
of the bench's figures in a run without the bench. Open: size, power, ir, slack, clocks,
electrical, constrained and levels. The run took about two hours beside the partition's run.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Check
     - First run
     - This run
   * - routing
     - 30 of 33 items fail (4,533 router violations)
     - pass; its pending row is gone
   * - lvs
     - 285 shorts
     - pass; its pending row is gone
   * - crossings
     - reset entry named the wrong register
     - pass; its pending row is gone
   * - constrained
     - scan crossings cut by false paths; scan_out[1], [5], [9], [13] unconstrained
     - the crossings pass with their set_max_delay bounds; the four scan outputs stay
       unconstrained (no arcs in the partition's view for chain 1)
   * - gatesim
     - pass
     - pass, 18 of 18, on the netlist with the ECO's buffers
   * - equiv, structure, placement, grid, macros, corners, parasitics, sdc, exceptions, goals
     - pass
     - pass
   * - slack
     - setup -116 ps SS; hold -54.6 ps FF
     - setup -1.31 ns SS (537 endpoints), hold -383 ps SS at the RX inputs; shift hold -480 ps,
       AHB output hold -229 ps
   * - electrical
     - 681 slew, 2 capacitance
     - 862 slew (worst 1.41 ns), 157 capacitance
   * - clocks
     - slew 124 ps TT (60 pins), port skew 102 ps
     - slew 101 ps TT (68 pins), port skew 105 ps
   * - power, ir
     - stop on the locked macro power (tool: rows)
     - the same stop; ``make top-drop`` stands in
   * - size
     - 51,378 logic cells
     - unchanged
   * - drc
     - about 770 rule errors around the stopped route
     - pass on the 184 windows that the deck ran (of 920); 107,714 markers in the 19 rules that
       stock blocks break too are not judged; its pending row is gone
   * - levels
     - the partition's run said FAIL
     - open: no run of the partition's own judged the GDS merged here
   * - goals
     - pass
     - error: the bench's figures are not measured in a run that leaves the bench out, so this
       item says nothing about the goals here (they passed in the first run)

What the ECO did to the top
---------------------------

Three effects of the third pass's ECO rounds account for most of the new misses, each found in
the reports of this run:

- The shift-mode round put a four-deep chain of hold buffers on each partition's rx_fwd pin, a
  clock pin that shift mode times as an endpoint. rx_fwd then reaches the partitions up to 500 ps
  later in functional mode: hold at the RX inputs misses by 383 ps at SS, and our lane report
  reads rx_fwd insertion of 429 to 613 ps against 350 ps. The flow now leaves clock pins alone.
- Both buffer rounds repaired slew with the kit's hold buffers already free, and the repair took
  them as long-wire repeaters: the worst setup path, ``u_bridge/register_address[8]`` to
  ``u_regs/register_rdata[15]``, runs through ``u_regs/wire15267`` (HB1xp67, 452 ps at SS with
  49.5 fF) and four weak repeaters of 140 to 200 ps each. The same cells' low limits account for
  the 157 capacitance misses. The flow now frees the hold buffers only after that repair.
- The boundary registers of the first run's hold misses (-54.6 ps at FF) no longer appear among
  the worst hold paths that the run reports at FF, which are the RX inputs and the TX pins; the
  971 functional hold buffers were put at them. The run reports only the worst paths of each
  group, so the remaining 110 FF hold misses and the u_merge local reset path (-116 ps at SS in
  the first run) were not read one by one.

RTL match: cause of the 640 differing registers
-----------------------------------------------

The first run's ``rtl`` check found 640 of 10,439 registers whose next state differs from the
RTL and 422 RTL registers without a partner, while the final netlist equals the synthesized one.
The cause lies in synthesis, read from a rerun of the flow's synthesis steps and from the
netlists:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Registers
     - Cause
     - Effect on the check
   * - ``u_merge.snapshot_store``, ``write_pointer``, ``u_banks.parity_pending_meter``, the
       write buffers' entries, the synchronizers' ``stage``
     - Yosys widens each of these arrays by its constant-index ports (``opt_mem_widen``: "by
       factor 4" for ``snapshot_store``) and names the flip-flops by the widened word:
       ``snapshot_store[0..1][0..255]_reg`` for the RTL's ``[0..7][0..63]``.
     - Names that coincide pair different bits (97 differ, among them ``parity_meter[0..2]``,
       which hold the bank number); the rest have no partner
   * - the merge queue's read pointer (all eight banks)
     - The read address register is moved into the read port and rebuilt without a name
       (``_282_``, equal in function to ``read_pointer_reg``).
     - ``count``, ``head_step`` and everything read through them have no partner
   * - ``timer_limit[1:0]`` and ``listen_limit[1:0]``; ``step_pipe[8]`` and ``sum_valid``;
       ``step_pipe[9]`` and ``merge_op_valid``
     - equal registers merged by ``opt_merge``
     - four registers without a partner

The other 543 registers differ only through registers without a partner. The same netlist passes
the gate-level runs and equivalence, so no functional difference was found. Top synthesis now maps
arrays to flip-flops before synthesis proper (``flow/synth/mtr_top_arrays.tcl``). A trial
synthesis with it paired every register that the first run listed, except the four merged ones
and ``meter_cmd_entry[63]`` (read by nothing), for 56,160 cells and 7,578.1 um2 of standard cells
(+0.55%). The layout of this run still comes from the earlier netlist, so the check was not run
again here.

Power and drop
--------------

signoff 1.6d still stops the top's power check on the locked macro power of fakeram_256x128
("must be a macro of the layout"), and the drop check with it. ``make top-drop`` stands in
(``scripts/top_drop.tcl``): power at TT with OpenROAD's default activity (inputs at 0.1 of the
clock rate) and static drop of VDD and VSS from the 250 bump feed points of each rail that sign-off
is given, each partition copy drawing the 18.1 mW of its own sign-off record at its supply pins.
On the third pass's final database (555 s at three threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - top's own power, TT
     - 65.4 mW (sequential 9.6, combinational 29.0, clock 4.9, SRAMs 21.9)
     - -
   * - current the solver sees
     - 138.0 mW (137.8 expected with four partitions of 18.1 mW)
     - within 1%
   * - worst drop, VDD
     - 7.47% (52.3 mV) at ``clkbuf_leaf_312_core_clock_regs``, (145.3, 149.3) um
     - 2%
   * - worst drop, VSS
     - 4.07% (28.5 mV) at the supply pins of ``u_peer2``
     - 2%
   * - partition pins plus the partition's own 0.30%
     - 3.24% VDD, 4.36% VSS
     - 3% rail budget

The worst VDD cells lie in the row just above the partitions, whose top edge is at y = 148.2 um,
while the top's M5 straps over the partitions begin at y = 149.8 um: that strip is fed only from
the full-height straps in the channels, across up to 90 um of M1 and M2 (799 cells there exceeded
2% on the second pass's layout). The grid needs straps over that strip and more feed into the partitions' supply pins.
The check is seen to fail with one partition's current removed (119.0 mW against 137.3 mW
expected); its fault with most feed points removed reads 190% but counts as not caught while the
clean run fails too. Not covered: dynamic drop, electromigration, the workload's own activity,
and the current inside the partitions, which is lumped at each copy's pins.
