Top level, first full sign-off
==============================

Run: ``signoff run signoff/mtr_top.toml -j 8 --record`` on the top of route_top_second.rst,
with the partition views and GDS of route_peer_second.rst, started at 08:29 on a shared machine.

The run was still going when this record was first written; the checks below are those it had
reported. The record is completed when the run ends.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Verdict
     - What it found
   * - lock, design, bench
     - pass
     - the bench on the RTL, nine runs
   * - structure, equiv
     - pass
     - the unread AHB inputs are listed; the final netlist with the ECO's 2,113 swaps proved
       equal to the synthesized one with scan held off. The run asks to remove their pending rows
   * - rebuilt
     - pass
     - no committed view is listed; the run asks to remove the pending row
   * - size
     - open
     - 51,378 logic cells against the bar of 48,000 (the plan's 32,000 times 1.5)
   * - lvs
     - open
     - 285 shorts, from the 4,533 violations that the stopped detailed route left
