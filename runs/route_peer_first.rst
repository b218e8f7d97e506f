Partition, first pass to GDS
============================

Run: ``make pnr-peer`` from a clean checkout of commit 075494a, FIFO_DEPTH 14, four threads a
stage and eight for the detailed router. An earlier pass at commit 45a14f7 gave the same timing;
its delay-section nets shared their names with their buffers, which the parasitics reader and
the netlist readers reject, and commit 426bf07 renamed them. The stages after detailed placement were new in this run: clock tree, scan
stitch, repair at FF and then SS, global route with the same two repairs, detailed route, fill,
extraction, GDS and the timing views for the top.

Clock tree
----------

The tree builder was given everything except three branches built by hand: the divider flop on
its own buffer straight from the pin, the 66 receive capture flops on one BUFx12f beside the
pins, and the 33 lane mux selects plus the forwarded-clock mux on one BUFx16f. Those branches are
disconnected while the tree is built, so that it neither buffers them nor balances the rest
against them. Five BUFx4 of delay section then took the mean core_clk register latency from
243 ps to 387 ps (placement estimate). Each SRAM clock hangs on a buffer beside its pin, fed from
the tree level nearest to 45 ps ahead of the registers::

    core_clk delay section: 5 x BUFx4_ASAP7_75t_L, mean register latency 387.4 ps
    macro clock u_delta_buffer/u_sram0/u_macro  from delaynet_29_core_clk  347.4 ps (target 342.4)

The first attempt let the tree builder see the whole clock network. It buffered the mux selects
(nine leaf buffers instead of one level) and balanced the divider against the registers, which
the plan forbids. A second attempt put the delay section ahead of only one of the builder's two
root branches, which left part of the registers 120 ps early. Both are fixed in this run.

Scan chains and hold buffers
----------------------------

The first stitch, by location before the tree, needed 3,841 hold buffers at FF: neighbouring
flops sat on different clock-gate branches up to 60 ps apart, and the chain's own QN to SI hops
have almost no delay. The stitch now runs after the tree and orders each chain from the latest
clock arrival to the earliest, in 5 ps bins, so that no hop captures on a later clock than it
launches. With the hold margin cut from 10 ps to 4 ps the count fell to 1,414 at the clock tree
stage and 57 at global route; with clock wires estimated on M5 in repair too (this run) it was
1,068 and 64. Of the violations before repair, 229 are functional paths from the
early capture branch into the RX FIFO, which the plan accepts, and 128 are core-side inputs with
a hold budget of 0 ps.

.. list-table::
   :header-rows: 1

   * - Stitch
     - Endpoints below the margin at FF
     - Hold buffers
   * - By location, before the tree, margin 10 ps
     - 3,155
     - 3,841
   * - By clock arrival, after the tree, margin 10 ps
     - 2,533
     - 2,937
   * - By clock arrival, after the tree, margin 4 ps
     - 1,348
     - 1,414 (+57 at global route)
   * - Same, clock wires on M5 in repair (this run)
     - -
     - 1,068 (+64 at global route)

Routing
-------

Global routing used 23% of the resources on M2 to M5 with no overflow and took 5 s. The first
try of the incremental route after repair stopped with GRT-0116: ``optimize_mirroring`` had
flipped 10,187 cells after routing. Mirroring now runs only before routing. The detailed router
converged from 5,838 violations after the first iteration to 0 in 1,043 s; the route has
137,227 um of wire and 232,003 vias.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Utilization
   * - Clock tree and repair (estimate)
     - +63.4
     - +12.6
     - 58%
   * - Global route and repair
     - +44.4
     - +13.6
     - 58%
   * - Final, extracted, SS, one corner
     - +14.1
     - -29.3
     - 58%

The final hold misses are an RX capture flop into the RX FIFO (-29.3 ps) and a tx_div to core_clk
read of the TX FIFO (-16.7 ps). Repair estimates the wires from placement and the global route,
and the extraction reads the clocks differently enough to leave these paths short. A hold repair
on the routed database, with every other cell locked, found 300 endpoints short at FF (worst
-23.5 ps) and then crashed in the incremental route, so there is no ECO stage yet. The extracted core_clk insertion is about 80 ps
below the placement estimate, so the partition's registers sit at about 310 ps from its pin
instead of 380 ps; the delay section needs about three more buffers at the next pass.

The delay section's nets carried the names of their buffers, and the parasitics reader dropped
those 11 nets from the SPEF, which made every insertion read about 30 ps low in our own report.
This run has the fixed names.

.. image:: mtr_peer_routed.png
   :width: 240

The full sign-off of this database is recorded in signoff_peer_first.rst.
