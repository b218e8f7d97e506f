Top level, first pass through the clock tree
============================================

Run: the top's stages of ``flow/pnr`` at commit 426bf07 with the local bank grant (56,578 cells at
synthesis), on the views of the partition's first pass, four threads a stage. The pass reached
the clock tree and its repair; global routing overflowed, and the detailed route was not started.

Clock tree
----------

The partition clock pins hang on a trunk of BUFx16f built by hand from the root mux down to the
band above the partitions, then through a hub and one buffer between each pair. The four pins
arrive within 1.3 ps of each other. The top's own registers take one BUFx4 of delay section::

    partition clock u_peer0/core_clk 221.6 ps
    partition clock u_peer3/core_clk 220.3 ps
    core_clk delay section: 1 x BUFx4_ASAP7_75t_L, mean register latency 535.0 ps

With the partition's own insertion of about 387 ps (placement estimate) behind its pin, its
registers sit about 70 ps later than the top's, by the same estimate. The tree builder spread the
top's own registers from 348 ps to 593 ps before the delay section, a skew of 245 ps, mostly
between clock-gate branches; the target is 100 ps over both levels. The 16 SRAM clocks came out
between 483 ps and 625 ps against a target of 490 ps: the tree levels above the far banks lie
100 um or more from their macros, and six rounds of moving up the tree did not reach the target
for banks 4 to 7.

The first attempt measured the delay section with one property query per register, which
reran the delay calculation for each query on this design and did not finish in 20 minutes.
The section now reads the mean arrival with ``mean_clock_arrival`` of the sign-off SDC helper,
which takes about 30 s. A second fault moved the root mux's own output pin onto the section's
net, so that the section fed nothing; only input pins move now.

Repair
------

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Buffers
   * - FF, hold only (before)
     - -31.3
     - -112.8
     - 6,868 hold buffers at 2,813 endpoints
   * - SS, setup then hold (after)
     - -186.8
     - +5.0
     - 137 setup, 31 hold

A rerun through make on the final views of the routed partition (commit 075494a, clock wires
on M5 in repair) gave 8,391 hold buffers at FF and -189.7 ps of setup at SS after repair (TNS
-0.30 ns); our layout figures on that database read 58.5% utilization against 54%, channels of
10.15 um and an SLVT share of 19.1%, and count 3,841 cells by the hold buffers' names; the
difference from the 8,391 that repair reported is not explained yet. Setup at SS is -186.8 ps after the tree in the first run
(TNS -0.26 ns), against -214 ps at placement. The hold
count is far above the partition's: the 245 ps skew between clock-gate branches meets short
register-to-register paths in the bank cluster, and the scan hops cannot all run from late to
early clocks across that spread.

Global route
------------

A probe of the global route on the repaired database (three congestion iterations, congestion
allowed) overflowed on 3,171 gcell edges at 25% total usage:

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
     - Overflow
   * - M2
     - 35.5%
     - 604
   * - M4
     - 36.6%
     - 1,180
   * - M6
     - 34.3%
     - 1,353
   * - M7
     - 3.6%
     - 1

The full global route with 100 congestion iterations was stopped after 13 iterations in 20
minutes. The overflow sits in the band between the bank strip and the partitions, mostly above
partition 1 and under banks 2 and 3 (x 80 to 160 um, y 120 to 200 um), where the merge array,
the epoch sequencer and the delta and snapshot buses of all four partitions meet the bank
logic. M7 is nearly unused, because the M6 and M7 straps cross the partitions and the top's
signal routes are held to M2 to M7 with a 25% adjustment on every layer.

Next steps
----------

* A taller band above the partitions, from the measured cell area instead of the plan's
  estimate, and fewer hold buffers once the top's clock-gate branches are balanced.
* A lower adjustment on M7 and soft blockages that keep logic out of the mouths of the
  channels between the bank tiles.
* The RTL fixes of the epoch timer and the merge array's reset fan-out, which are the worst
  setup paths.

.. image:: mtr_top_cts.png
   :width: 320

Not run: detailed route, extraction, GDS, the full sign-off of the top, and the own flat
scripts on the top.
