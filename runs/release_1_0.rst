Release 1.0
===========

Release 1.0 is declared at the commit whose README declares it. Its layouts are those of the
eighth pass (runs/route_eighth.rst). **The partition is signed off; the top is not.**

What was run
------------

All from clean checkouts of commit c7b711a (the flow, constraints and sign-off configuration of
the release; later commits change only documents, records, the pending list and the generated
lane report), with the build folder kept from the seventh pass so that unchanged stages were
not run again:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Command
     - Result
   * - ``make pnr-peer pnr-top``
     - both levels to GDS and views: the partition from its ECO on, the top from its floorplan
       (about 4 hours)
   * - ``signoff run signoff/mtr_peer.toml -j 4 --record``
     - SIGNOFF PASS mtr_peer: 28 passed (1 h 56 min)
   * - ``signoff run signoff/mtr_top.toml -j 10 --record``
     - SIGNOFF FAIL mtr_top; the groups and figures are in runs/route_eighth.rst
   * - ``make -k clock-insertion lane-report flat-timing LEVEL=mtr_peer``
     - all pass at SS and FF
   * - ``make -k clock-insertion lane-report flat-timing LEVEL=mtr_top``
     - lane report passes at SS and FF at all four placements (with common-path credit);
       clock insertion fails (485.6 to 671.9 ps, skew 186.3 ps at SS); flat timing fails
       (setup -1,322.8 ps at SS, hold -0.2 ps at FF on one endpoint)
   * - ``make scan-shift LEVEL=mtr_peer``, ``make scan-shift LEVEL=mtr_top
       SCAN_SIMULATOR=verilator``
     - pass: 4 chains of the partition, 20 of the top, every element in place
   * - ``make -j2 handoff``
     - every view of both levels built and read back: HANDOFF CHECK PASS (66 items)
   * - ``make handoff-faults`` (on the seventh pass's views, same scripts)
     - every damaged view caught: HANDOFF FAULTS PASS

``signoff run ... --release`` was not run: it is for a release where every check passes at both
levels, and the top fails.

The lane report document (doc/lane_report.rst) was written by the top's ``make lane-report`` in
the same checkout after the partition's own run had rewritten it, so it names the run
``c7b711a-dirty``: the only files changed in that checkout were that document and
runs/signoff.csv.

Why the top is not signed off
-----------------------------

The closure of the top has taken eight passes. Each class of miss has had three or more
attempts, each recorded in runs/: setup (floorplan and placement of the bank logic, the
pipelined register read, repair after every stage, the ECO's guards), the clock tree (trunk
to the partitions, branch balance, clock-pin slew split, latency targets) and electrical
repair (after every setup repair, in the ECO). On this pass the ECO's electrical repair, timed
at FF, rebuilt merge-array nets that, routed again, broke setup and slew at SS; the top before
its ECO read -185.0 ps at SS. Every open item stands in ``signoff/pending`` with its figure.
