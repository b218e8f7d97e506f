Runs
====

One row a run that decided something. Timing at the slow corner with 5% OCV; "ideal" means ideal
clocks and placement-estimated parasitics. A dash is a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - synth_first
     - mtr_peer
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 5,910 (FIFO_DEPTH 16)
     - 21,777 (16), 21,000 (14)
   * - synth_first
     - mtr_top
     - synthesis
     - +101 (no wires)
     - -
     - -
     - -
     - -
     - 18,500 with macros
     - 55,392
   * - place_first
     - mtr_peer
     - detailed placement
     - -91 (ideal)
     - -13.4
     - +11
     - 0 (trial route)
     - -
     - 3,654 cells, 2,809 SRAM
     - 22,535 placed
   * - place_first
     - mtr_top
     - detailed placement
     - -260 (ideal)
     - -50.4
     - +11
     - 0 (trial route)
     - -
     - 8,955 cells, 11,236 SRAM
     - -
   * - place_peer_second
     - mtr_peer
     - detailed placement
     - +188 (ideal)
     - -2.46 (tx_fwd only)
     - +11
     - -
     - -
     - 3,613 cells, 2,809 SRAM
     - 21,454 placed
   * - place_top_attempt (not taken)
     - mtr_top
     - detailed placement
     - -326 (ideal)
     - -70.5
     - -
     - -
     - -
     - 69,175 with macros
     - 56,416 at synthesis
   * - place_top_local_grant
     - mtr_top
     - detailed placement
     - -204 (ideal)
     - -39.6
     - -
     - -
     - -
     - -
     - 56,578 at synthesis
   * - place_top_epoch
     - mtr_top
     - detailed placement
     - -24.4 (ideal)
     - -0.08 (core_clk)
     - -
     - -
     - -
     - -
     - 55,703 at synthesis
   * - route_peer_first
     - mtr_peer
     - GDS
     - +14.1 (SS, extracted)
     - 0
     - -29.3 (SS, extracted)
     - 0
     - 0
     - 6,754 with SRAMs, 57.8%
     - 23,932 placed
   * - signoff_peer_first
     - mtr_peer
     - sign-off (partial)
     - -8.8 (TX pins)
     - -
     - -8.6 (TX pins), -416 (shift)
     - -
     - -
     - -
     - -
   * - route_top_first
     - mtr_top
     - clock tree, global route probe
     - -187 (estimate)
     - -0.26
     - +5.0
     - 3,171
     - -
     - 82% of the core
     - 56,578 at synthesis
   * - bench_first
     - mtr_top
     - RTL bench
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - mutants_first, function_second
     - mtr_top
     - RTL bench, mutants, coverage
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - route_peer_second
     - mtr_peer
     - GDS, ECO
     - see signoff_peer_second
     - -
     - see signoff_peer_second
     - 0
     - 0 (router)
     - 6,832 with SRAMs; 54.9% placed, 58.5% routed
     - 24,360 routed
   * - route_top_second
     - mtr_top
     - GDS, ECO, router stopped after iteration 2
     - -53.6 (SS, global-route estimate)
     - -0.13
     - see signoff_top_first
     - 0 at global route (39 after the fallback route)
     - see route_top_second
     - 55.2% placed
     - 55,703 at synthesis
   * - route_third
     - mtr_peer
     - GDS, ECO with hold buffers
     - +13.6 (SS, sign-off)
     - -
     - -177 (shift, TX pins); -1.8 (func, TX window)
     - -
     - 0
     - 3,982 cells, 2,809 SRAM
     - 24,436 placed
   * - route_third, signoff_top_second
     - mtr_top
     - GDS, full route, ECO with hold buffers
     - -1,310 (SS, sign-off)
     - -100.5
     - -383 (SS, RX inputs)
     - -
     - see signoff_top_second
     - -
     - -
   * - function_third
     - mtr_top
     - RTL bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - route_fourth
     - mtr_top
     - GDS, ECO with hold buffers (scan clock cut by the ECO)
     - -893 (SS, sign-off)
     - -18.3
     - -4.8 (func, FF); shift not timed with the scan clock cut
     - 64 edges (fallback route)
     - not run
     - -
     - 56,160 at synthesis
   * - route_fifth
     - mtr_top
     - GDS, ECO again with the mend, full sign-off
     - -893 (SS, sign-off)
     - -18.3
     - -101 (shift, SS); -392 (shift, scan outputs)
     - -
     - 0
     - 10,000
     - 66,189 placed
   * - route_sixth
     - mtr_peer
     - GDS and views, full sign-off
     - 0.0 (sign-off, every corner and mode met)
     - 0
     - +2.5 (sign-off)
     - 0
     - 1 spacing marker (sign-off's checker)
     - 12,173 die
     - 19,459 logic
   * - route_sixth (trial)
     - mtr_top
     - global route, fifth pass's partition views
     - -220 (SS, global route)
     - -7.4
     - -
     - 0
     - -
     - -
     - -
   * - route_sixth
     - mtr_top
     - global route and its repair (running on)
     - -51.4 (SS, global route)
     - -0.18
     - -43.5 (SS session, before the ECO)
     - 0
     - -
     - 86,898 die
     - -
   * - route_seventh
     - mtr_peer
     - GDS and views, full sign-off (SIGNOFF PASS)
     - 0.0 (sign-off, every corner and mode met)
     - 0
     - +1.9 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 12,173 die
     - 19,459 logic
   * - route_seventh
     - mtr_top
     - detailed route, ECO running
     - -114.6 (SS, global route after the GRT-0183 fallback)
     - -0.99
     - -76.7 (SS, global route, before the ECO)
     - 102 gcell edges
     - 2 (router, M4)
     - 86,898 die
     - -
   * - route_seventh (trial)
     - mtr_top
     - routed database before the ECO, finished by hand; own checks and sign-off
     - -344.3 (flat, SS)
     - -3.12 (flat)
     - -86.3 (flat, SS)
     - -
     - 2 (router, M4)
     - -
     - -
   * - route_eighth
     - mtr_peer
     - GDS and views, full sign-off (SIGNOFF PASS)
     - 0.0 (sign-off, every corner and mode met)
     - 0
     - +1.7 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 12,173 die
     - 19,459 logic
   * - route_eighth
     - mtr_top
     - GDS and views, sign-off (SIGNOFF FAIL)
     - -1,320.6 (sign-off, SS; -185.0 before the ECO)
     - -128.7
     - met in func at every corner; -13.5 in shift (sign-off, SS)
     - 81 gcell edges (global route after the GRT-0183 fallback)
     - 1 (router, after the ECO's route)
     - 86,898 die
     - -
   * - route_ninth (ECO rerun)
     - mtr_top
     - the ninth pass's ECO on the eighth pass's routed top, GDS, sign-off (SIGNOFF FAIL)
     - -211.6 (sign-off, SS; met at TT and FF)
     - -3.50
     - met in func at every corner; -16.8 in shift (sign-off, SS)
     - 81 gcell edges (the eighth pass's global route)
     - 0 (router and sign-off)
     - 86,898 die
     - -
   * - route_ninth
     - mtr_top
     - detailed route, before the ECO (probe at SS)
     - -116.6 (the top's own paths, SS)
     - -
     - -24.6 (before the ECO)
     - -
     - 2 (router)
     - 86,898 die
     - -
   * - route_tenth (ninth pass)
     - mtr_top
     - the ninth pass finished, GDS, sign-off (SIGNOFF FAIL)
     - -137.1 (sign-off, SS; met at TT and FF)
     - -1.82
     - met in both modes at every corner but the TX pins' shift output hold (-25.7, SS)
     - -
     - 2 (router and sign-off, M4)
     - 86,898 die
     - 73,109 (final netlist)
   * - route_tenth (setup swaps)
     - mtr_top
     - the ninth pass with setup swaps after its ECO, GDS, sign-off (SIGNOFF FAIL)
     - -8.3 (sign-off, SS; met at TT and FF)
     - -0.008
     - as the ninth pass
     - -
     - 2 (router and sign-off, M4)
     - 86,898 die
     - 73,109 (final netlist)
   * - route_eleventh (trial)
     - mtr_top
     - ECO whose last round routes only the changed nets; stopped in its first marker pass
     - -
     - -
     - -
     - -
     - 1,591 (router, after 64 iterations)
     - 86,898 die
     - -
   * - route_eleventh (repair stage)
     - mtr_top
     - repair stage after the ECO, routing only its changed nets; stopped twice
     - -
     - -
     - -
     - -
     - 467 with leaf splits, 318 without (router)
     - 86,898 die
     - -
   * - route_eleventh
     - mtr_top
     - the tenth pass's ECO again, setup swaps with their hold guards in ps, GDS, sign-off
     - -31.9 (sign-off, SS; met at TT and FF)
     - -0.064
     - met in both modes at every corner (sign-off); flat -1.7 at FF
     - -
     - 2 (router, M2 and M4)
     - 86,898 die
     - -
   * - route_twelfth (trial)
     - mtr_top
     - RTL of the first mends, from synthesis; stopped in the detailed route when the RTL
       changed
     - -68.5 (global route estimate, SS)
     - -1.51
     - -
     - 0
     - -
     - 86,898 die
     - -
   * - route_twelfth (trial)
     - mtr_top
     - RTL with the half-range band alone, from synthesis; stopped after the clock tree
     - -287.8 (placement estimate, SS)
     - -9.1
     - -
     - -
     - -
     - 86,898 die
     - -
   * - route_twelfth (trial)
     - mtr_top
     - RTL with the band and the LISTEN reference, from synthesis; stopped after the clock
       tree's repair
     - -256.9 (estimate, SS)
     - -1.45
     - -
     - -
     - -
     - 86,898 die
     - -
   * - route_twelfth
     - mtr_peer
     - the four mends, from synthesis to GDS and views, sign-off (SIGNOFF FAIL)
     - -0.4 (sign-off, SS, output setup at two TX pins)
     - -0.0007
     - +1.0 (sign-off, SS)
     - 0
     - 0 (router and sign-off)
     - 12,173 die
     - 20,809 at synthesis
   * - route_twelfth (not finished)
     - mtr_top
     - the four mends at commit 919b847, from synthesis; stopped in its first detailed route when
       the start rule changed again
     - -120.1 (global route estimate, SS)
     - -8.0
     - -76.9 (estimate)
     - 0
     - 38,547 after the first iteration
     - 86,898 die
     - -
   * - route_thirteenth
     - mtr_peer
     - the twelfth pass's ECO database through the TX window stage, finish and views, sign-off
       (SIGNOFF PASS)
     - 0.000 (sign-off, SS; TX output setup +2.1)
     - 0
     - +2.1 (sign-off, SS, TX output hold)
     - 0
     - 0 (router and sign-off)
     - 12,173 die
     - 20,809 at synthesis
   * - route_thirteenth
     - mtr_top
     - the band to 32,770 and copied wide clock gates, from synthesis to GDS and views, sign-off
       (SIGNOFF OPEN, 26 checks passing)
     - -89.4 (sign-off, SS, 7 endpoints)
     - -0.21
     - -12.9 (sign-off, FF, 2 endpoints)
     - 0
     - 0 (router and sign-off)
     - 86,898 die
     - 57,078 at synthesis
   * - route_fourteenth
     - mtr_top
     - the rebalance's moves timed on the routes, a mend stage after the ECO, from the global route
       to GDS and views, sign-off (SIGNOFF OPEN, 26 checks passing)
     - -59.7 (sign-off, SS, 11 endpoints)
     - -0.12
     - -3.4 (sign-off, FF, shift, 1 endpoint)
     - 0
     - 0 (router and sign-off)
     - 86,898 die
     - 57,078 at synthesis

Records: bench_first.rst, mutants_first.rst, synth_first.rst, place_first.rst,
function_second.rst, place_peer_second.rst, place_top_attempt.rst, place_top_local_grant.rst,
route_peer_first.rst, signoff_peer_first.rst, route_top_first.rst, place_top_epoch.rst,
route_peer_second.rst, signoff_peer_second.rst, route_top_second.rst, signoff_top_first.rst,
route_third.rst, signoff_top_second.rst, route_fourth.rst, route_fifth.rst, route_sixth.rst,
route_seventh.rst, route_eighth.rst, release_1_0.rst, route_ninth.rst, route_tenth.rst,
route_eleventh.rst, route_twelfth.rst, route_thirteenth.rst, route_fourteenth.rst.
The function_third row is the bench, coverage and mutant run of the sign-off command on the RTL of
freeze with the bench's reset guard; its figures are in the README.
