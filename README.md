# Krennerite-MTR

Krennerite-MTR is the meter state mirror and sync engine of a five-die switch, built in the
ASAP7 PDK for a core clock of 1.0625 GHz (941 ps). Each die polices 4,096 shared token buckets.
Debits from two switch pipelines are applied locally at once, and once per epoch every die sends
its consumption to its four peers over forwarded-clock DDR links and subtracts theirs, so that
all five copies follow the global bucket one epoch behind.

The top level `mtr_top` holds two debit ports, eight meter banks in 16 `fakeram_256x64` macros,
the merge array, the epoch sequencer and an AHB-Lite register port. The peer channel partition
`mtr_peer` is hardened once and placed four times (`u_peer0` to `u_peer3`), each with two
`fakeram_256x128` macros, DDR capture and transmit, clock-crossing FIFOs, CRC-32 framing and 33
PRBS-31 lane checkers.

![mtr_top, final layout](runs/mtr_top_routed.png)

*mtr_top's final layout, the fourteenth pass, on the current RTL: the four partitions along the
south edge, the bank strip of sixteen SRAMs above them (drawn by scripts/layout_picture.py from the
final database in runs/route_fourteenth.rst; release 1.0's layout is the eighth pass's).*

## Release 1.0

**Release 1.0 was declared at commit 8c17be5. It is not signed off at the top.** Its layouts
are those of the eighth pass, built by `make pnr-peer pnr-top` from the flow of commit c7b711a on
a clean checkout; at the release commit no file that a layout stage or the sign-off reads had
changed since c7b711a, so `make signoff` on that commit rebuilds them (runs/route_eighth.rst).
The flow has changed since the release (the ninth to fourteenth passes, runs/route_ninth.rst to
runs/route_fourteenth.rst): `make signoff` on a later commit builds that
commit's layouts, and the figures under Targets and measured results are the latest ones, not
the release's.

- **`mtr_peer` is signed off**: SIGNOFF PASS on the eighth pass, 28 checks (setup 0.000 ns,
  hold +1.7 ps at SS, clock-pin slew 28.4 ps, power 17.98 mW, static drop 0.31%).
- **`mtr_top` is not signed off.** Its sign-off on the eighth pass reads SIGNOFF FAIL with 24
  checks passing (among them equivalence, LVS, DRC, crossings, mutants, gate-level simulation,
  power and levels); it fails the static drop on VSS (2.50% against 2%) and leaves routing (one
  M4 marker), slack, clocks and electrical open. Setup misses by 1,320.6 ps at SS, 862.8 ps at
  TT and 600.2 ps at FF, slew and capacitance limits are broken on 730 and 26 pins at SS, and
  the clock tree is outside its window and skew. These come
  chiefly from the last stage of the flow, the ECO on the routed top: its electrical repair, timed
  at the fast corner, rebuilt nets of the merge array that read up to 137 fF once routed
  again. The top's routed database before the ECO read -185.0 ps at SS, and the seventh pass's
  final database (flow of commit d6d3f47) -564.5 ps. The block does not run at 1.0625 GHz at
  SS as released.
- Since the release, the top's ninth pass with setup swaps read SIGNOFF OPEN with 24 checks
  passing (runs/route_tenth.rst). The eleventh pass, the top restitched so that no scan chain
  ends on a synchronizer's first stage, keeps setup (-31.9 ps at SS on 4 endpoints), two output
  setup misses at SS (-19.8 ps at `scan_out[7]`, -5.6 ps at the TX data pins), slew (10 pins at
  SS), clock-pin slew and the routing markers open; crossings pass, and so does the TX pins'
  shift output hold (runs/route_eleventh.rst). It is not signed off.
- **The RTL has changed since the eleventh pass.** Five design faults are mended (listed under
  RTL freeze below), and both levels were laid out again for them (runs/route_twelfth.rst to
  runs/route_fourteenth.rst). On the current RTL:
  - **`mtr_peer` is signed off**: SIGNOFF PASS, 28 checks, on the thirteenth pass (the twelfth
    pass's layout with a stage that sets the TX lanes' threshold voltages), recorded at commit
    bb0fb5d. TX output setup and hold at SS +2.1 ps each, register hold +22.8 ps, 17.98 mW,
    static drop 0.42%.
  - **`mtr_top` is not signed off.** Its fourteenth pass reads SIGNOFF OPEN with 26 checks
    passing, recorded at commit 526b11f, and every miss is a row of `signoff/pending`: setup
    -59.7 ps at SS on 11 endpoints (met at TT and FF), shift-mode hold -3.4 ps at FF on one input
    path, one port register's skew 1.85 ps over its 47.05 ps limit at SS, and one pin of the
    partition clock trunk 10.5 ps over the slew limit at SS. Functional hold at every corner,
    capacitance, the TX pins' output setup and hold (+1.5 and +2.8 ps at SS), clock-pin slew
    (51.4 ps at TT), routing, DRC, LVS, equivalence, static drop (1.96%), power, levels, mutants
    and gate-level simulation pass. Against the eleventh pass (the RTL before the mends) setup,
    shift hold and port skew are still worse, and slew and clock skew better
    (runs/route_fourteenth.rst).
- Every open item is a row of `signoff/pending` with its figure, listed below under What is
  closed and what is open.
- `make handoff` builds and reads back the hand-off views of both levels from these layouts;
  doc/integration.rst and doc/lane_report.rst describe them. The release run is recorded in
  runs/release_1_0.rst.

## Targets and measured results

Figures come from the runs named; "est." marks figures from placement estimates or ideal clocks,
"part." figures of the partition alone, "flat" our flat timing over both levels.

| Item | Target | Measured | Run | State |
|---|---|---|---|---|
| Debits per cycle, spread | 2.0 | 2.0 | bench `test=workload` | met |
| Full merge | 2,048 cycles | 2,048 | bench `test=workload` | met |
| Shortest epoch | 2,400 cycles | 2,398 (follows a 0.1% fast peer) | bench `test=workload` | met |
| Flits per forwarded-clock cycle | 1.0 | 1.0 | bench `test=workload` | met |
| Debit to verdict | at most 7 cycles | 7 | bench, every run | met |
| Partition cells | about 21,000 (sign-off ceiling 42,000) | 20,809 at synthesis (twelfth pass); 19,459 logic cells by sign-off on the eighth pass | runs/route_twelfth.rst, runs/route_eighth.rst | met |
| Top's own cells | about 52,000 logic cells since RTL freeze (first estimate 16,000; sign-off ceiling 104,000) | 57,078 at synthesis, 52,581 logic cells by sign-off (fourteenth pass; 51,679 at freeze) | runs/route_fourteenth.rst, runs/route_fourth.rst | met against the ceiling locked at freeze |
| Setup at placement, SS with OCV, core_clk | WNS at least -47 ps | partition +188 ps; top -24.4 ps (est.) on the earlier floorplan, -166 ps (est.) on the routability-driven one | runs/place_top_epoch.rst, runs/route_top_second.rst | met on the earlier floorplan |
| Setup and hold, partition | no negative slack | thirteenth pass in sign-off: met in both modes at SS, TT and FF; TX output setup and hold +2.1 ps at SS, register hold +22.8 ps | runs/route_thirteenth.rst | met |
| Setup and hold, top | no negative slack | fourteenth pass, by sign-off: func setup -59.7 ps at SS on 11 of 23,534 endpoints (`u_merge/pair_sum_high[44]`), met at TT and FF (+9.1 and +11.5 ps with the output pins); func hold met at SS (+3.2 ps), TT and FF (+9.0 ps); shift hold -3.4 ps at FF on 1 endpoint (`debit0_valid` to `u_ingress0/debit_ready`); TX output setup and hold at SS +1.5 and +2.8 ps | sign-off, runs/route_fourteenth.rst | open |
| Routing, partition | no violation | twelfth pass's routes (the thirteenth pass changes no wire): 0 router violations; sign-off routing, DRC and LVS pass | runs/route_twelfth.rst, runs/route_thirteenth.rst | met |
| Routing, top | no violation | fourteenth pass: 0 router violations and no marker in sign-off's routing check; DRC and LVS pass | sign-off, runs/route_fourteenth.rst | met |
| SLVT share | at most 35% | thirteenth pass, placed: 29.8% partition, 27.3% top (own layout figures) | own layout figures, runs/route_thirteenth.rst | met |
| Utilization | 54% | thirteenth pass, placed (the fourteenth pass keeps its placement): 55.0% partition, 56.7% top (limit 54% +- 2 points) | own layout figures, runs/route_thirteenth.rst | met at the partition, open at the top |
| Channels between partitions | at most 12 um | 10.15 um (thirteenth pass) | own layout figures | met |
| Debit in / verdict out | 420 / 470 ps | no miss at these ports in the top's functional slack check | runs/signoff_top_first.rst | met on a layout with router violations left |
| AHB-Lite in / out | 900 / 1,000 ps | no miss at these ports in either mode (fifth pass; the third pass's shift-mode output hold of -219 ps is gone with the fabric delay section) | runs/route_fifth.rst | met |
| core_clk insertion, skew | 480 to 580 ps, 100 ps | flat, fourteenth pass: 518.2 to 635.3 ps, skew 117.1 ps at SS (117.7 ps at FF), SRAM clocks 370.1 to 591.8 ps; part. alone: 246.8 to 287.4 ps from its pin, skew 40.6 ps | own clock insertion, runs/route_fourteenth.rst | open at the top |
| RX lane budget, spread, rx_fwd insertion | ±110 ps, 90 ps, 350 ps | all four placements at SS, fourteenth pass: -66.5 ps at worst, spread 11.0 ps, rx_fwd 104.0 ps | own lane report, runs/route_fourteenth.rst | met |
| TX window | ±70 ps | all four placements, fourteenth pass: -46.8 ps at SS and -24.1 ps at FF with common-path credit at each `tx_select_buffer/Y` (-122.1 ps at SS without), against ±62 ps (70 less 8 ps uncertainty); part. alone: +29.4 and +23.7 ps (thirteenth pass); sign-off's TX items pass at both levels | own lane report, runs/route_fourteenth.rst | met |
| Static IR drop | 2% top, 1% partition | partition 0.42% VDD, 0.36% VSS (thirteenth pass); top 1.96% VDD, 1.93% VSS (fourteenth pass, sign-off) | sign-off `ir`, runs/route_fourteenth.rst | met |
| Mutants caught | 85% all, 70% control | top: 93.3% (28 of 30), 100% (20 of 20) in the fourteenth pass's sign-off; partition: 90% (27 of 30), 85% (17 of 20) in its sign-off | runs/route_fourteenth.rst, runs/route_thirteenth.rst | met |
| Coverage (from RTL freeze) | 90% lines and branches | top 98.4% lines, 97.5% branches (fourteenth pass's sign-off); partition 99.6%, 99.5% (thirteenth pass's sign-off) | runs/route_fourteenth.rst, runs/route_thirteenth.rst | met |

Every miss and every check that cannot run yet is listed with its figure in `signoff/pending`.

The top's own logic came out at 51,679 logic cells at RTL freeze against a first estimate of
16,000, which left out the sixteen per-macro write buffers; no function was added or cut. The
specification's size figures and the locked ceiling were set to the corrected 52,000 at freeze
(doc/plan.rst, Utilization and outline), and the outlines of both levels are fixed from freeze on.

## What is closed and what is open

Closed: the RTL of every unit at full size (frozen, with the changes since listed below); the
reference model and the self-checking bench with twelve runs, mutants and coverage above their
bars; both Rumur models; the constraints of both levels and modes; the flow from synthesis to GDS
for both levels, with an ECO stage that swaps threshold voltages and inserts hold buffers on the
routed database, at the top a mend stage after it that repairs slew and capacitance and buffers
hold on the routed extraction and routes every signal net again, then a stage that swaps the
threshold voltage of cells on the top's failing setup paths, and a last stage at each level that
sets the TX lanes' threshold voltages (and at the top those of early SRAM clock buffers); the
partition's thirteenth pass, which passes sign-off on the current RTL (SIGNOFF PASS, 28 checks,
runs/route_thirteenth.rst); the top's fourteenth pass, SIGNOFF OPEN with 26 checks passing, among
them DRC, LVS, routing, equivalence, RTL match, crossings, static drop, power, levels, mutants,
gate-level simulation and the TX pins' window (runs/route_fourteenth.rst); our own post-layout
scripts at both levels, each seen to fail on a bad input; the scan shift simulation through the
partition's four chains with their lockup latches and the top's 20 chains; the hand-off views of
both levels, read back clean, and the read-back seen to fail on each damaged view.

Open, each with its figure in `signoff/pending`:

- **Top setup.** The fourteenth pass reads -59.7 ps at SS on 11 endpoints by sign-off (-89.4 ps
  on the thirteenth pass, -31.9 ps on the eleventh). The worst path is launched by a register
  under a branch that the global route's rebalance moved and kept, at 610.7 ps, and captured at
  509.2 ps; no cell on the failing paths is left to swap. The rebalance now times every move on
  the routes after it and moves back those that gain less than 10 ps or put their new net's other
  loads more than 10 ps later (10 of 19 on this pass), but it cannot move the late branches that
  leave 92 leaves more than 20 ps late on the global routes.
- **Top hold in shift mode.** -3.4 ps at FF on one input path (`debit0_valid` to
  `u_ingress0/debit_ready`), whose functional setup at SS is +2.2 ps, so no hold buffer fits.
  Functional hold is met at every corner.
- **Top clock.** One port register 1.85 ps over its skew limit at SS, and one pin of the partition
  clock trunk (`partition_trunk_east_1/A`) 10.5 ps over the slew limit at SS, 1.5 ps at FF; the
  tree stages build that trunk, and the mend leaves clock nets alone. Flat, the clock reads 518.2
  to 635.3 ps with a skew of 117.1 ps at SS (117.7 ps at FF); the SRAM clocks 370.1 to 591.8 ps.
  Two early SRAM clocks (`u_bank0/u_sram0`, `u_bank3/u_sram0`) take an RVT buffer in the window
  stage, for setup into the first and for hold out of the second.
- **A route of only the changed nets.** It did not converge at the top on the eleventh pass (318
  to 1,591 violations left in three trials) nor on the fourteenth (417, after the router cleared
  the nets around an untouched pin without access): the router moves no wire that it was not
  asked to route. The mend stage routes every signal net instead (runs/route_fourteenth.rst).
- **Top utilization** at placement 56.7% against 54% +- 2 points (thirteenth pass's placement,
  which the fourteenth keeps; 56.2% on the eleventh pass).
- **Repeatability.** The partition's build from an empty folder repeats exactly (seventh pass);
  the top's ECO and setup swaps, run again on the same routed database at a later flow, gave
  byte-identical databases, DEF and netlist (eleventh pass); the top has not been built twice
  from an empty folder, and its fourteenth pass was built by four runs of make as the mend and
  window stages changed (runs/route_fourteenth.rst).

Known weaknesses: the `overlap` test reaches a sweep that starts while the previous frame is
still written only at header offsets of +2,026 to +2,028 cycles, so a change of a few cycles in
the header or TX path would leave it passing without reaching that case; two half-range cases
have a side pass through 65,535 to 0 while the dies come into line, and in one of them the dies
take an epoch more (Specification, Start rule); in `test=nearhalf` the cases with
the die numbered above the peers (the third and fourth field cases among them) leave the die's
numbers as they are under the old and the new rule, so they exercise the bench's peers, which
run the start rule of the bench's model, and the RTL's side of those distances is covered by the
mirror cases; the model's sweep is 2,048 cycles against the RTL's 2,068, so an emulated peer
starts to listen 20 cycles earlier than the die would; the RX framer keeps the tie at 32,768
alone, so it can drop as late the frame of the first epoch that a die half the range away follows
(Specification, Start rule); the top's twelve bench runs take about 28 to 44 s of CPU time in all
(the combined directed run about 11 s), against the 40 s that the design's bench entry names,
which sign-off reports as a note; a
single lost frame under steady load leaves the mirrors apart until a bucket
reaches its cap (review table, row 12; doc/integration.rst states the exposure and what the host
can do); the TX lanes are unknown for about 7 cycles after core reset ends, because their output
flops take reset only on tx_clock edges; two of 30 mutants survive: the TX framer's item compare, whose change also
matches the CRC flit and so updates the CRC state only in the cycle after it, which the next
frame's idle flit resets before any use (read from the RTL, not proved), and the merge array's
`merge_op_step[4]`, which changes no output; the ECO and the mend repair hold at the fast corner and guard
setup at the slow corner, but size that guard for a hold buffer by an estimate (2.5 and 2 times
the hold it adds), not by timing the buffer at SS; no stage repairs hold at SS, which sign-off
reads (+3.2 ps on the fourteenth pass); the bank pipeline model does not model the local
grant; the TX window is judged by our lane report with common-path credit at the last pin shared
with tx_fwd, while the partition's sign-off, which gives no credit where the clock is the data,
judges it without and passes with 1.9 ps to spare; our flat timing at SS times, in functional
mode, the top's scan inputs into the first scan flop of a partition's core_clk chain (-44.4 ps at
`u_peer0/u_tx_fifo/memory[3][34]_reg/SI` on the ninth pass with setup swaps), a path that carries
scan data only, which sign-off does not report (the entry latches' D pins are excepted, with a
proof checked on every run); on the fourteenth pass the same flat timing reads core_clk hold -1.0 ps at FF on 5 endpoints (-1.7 ps on 17 on the eleventh), where sign-off, which times the partitions by their views, meets functional hold; sign-off's rtl check on an unchanged final netlist failed once, on
four registers it could not match, in a run on a loaded machine, and passed when run again on
its own (runs/route_tenth.rst).

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `top/`, `peer/`, `common/` (SRAM, clock mux and synchronizer wrappers) |
| `tb/` | reference model (`mtr_model.sv`), self-checking testbench (`mtr_tb.sv`), SRAM simulation models |
| `model/` | Rumur models of the epoch protocol and of a bank's pipeline (`make model`) |
| `constraints/` | SDC of each level and mode (`func`, `shift`) |
| `flow/synth/`, `flow/pnr/` | synthesis configuration and script; floorplan, power grid, scan, placement, clock tree, repair, routing and finishing stages |
| `scripts/` | floorplan and scan check, own post-layout checks and the lane report's document, hand-off views and their read-back, bump feed points, layout picture |
| `tests/` | four-state reset simulation, scan shift simulation, and `cases/` with the damaged views for the hand-off read-back |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions of both levels for the sign-off command |
| `doc/` | specification (`plan.rst`), interface specification, design review table, integration notes, lane report (generated) |
| `runs/` | table of runs and a record of each run that decided something |

## RTL freeze

RTL freeze is declared at commit e77e09d, the last change to `rtl/`. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit. Coverage joined CI at
freeze. The outlines follow from these figures, measured on that RTL (synthesis by
`make synth-peer` and `make synth-top`, placement by the runs in runs/route_peer_second.rst and
runs/route_top_second.rst):

| Level | Cells at synthesis | Logic cells (sign-off's count) | Registers | Cell area | Macro area | Core | Utilization, placed |
|---|---|---|---|---|---|---|---|
| `mtr_peer` | 20,711 | 19,424 | 5,394 | 2,986.6 um2 at synthesis, 3,442.5 um2 after the scan swap | 2,809.0 um2 (2 x 256x128) | 80.568 x 144.990 um | 54.9% |
| `mtr_top` | 55,703 | see runs/signoff_top_first.rst | 10,601 | 7,308.4 um2 at synthesis, 8,307.3 um2 after the scan swap | 11,235.8 um2 (16 x 256x64) | 392.256 x 218.160 um, of which the partitions take 48,693.7 um2 | 55.2% |

Since freeze, top synthesis maps register arrays to flip-flops before synthesis proper, a flow
change with the sign-off's RTL match as its reason (runs/signoff_top_second.rst). It gives
56,160 cells and 7,578.1 um2 of standard cells (+0.55%), from which the fourth pass's top layout
comes (runs/route_fourth.rst).

Eight RTL changes followed freeze, each with its reason:

- `epoch_sequencer.sv` picks the state after a sweep by an if statement in place of a conditional
  expression of enum values, which Icarus 13.0 rejects, so `make reset-xstate` did not compile.
  The logic is unchanged; the fifth pass's equivalence and RTL match ran on it.
- `register_file.sv` registers a local read in two more stages (the address fields when the
  request is taken, then the read mux's output), so a local read takes two more core_clk cycles;
  the reason is the sign-off setup miss of -893 ps at SS on that path (runs/route_fifth.rst). The
  bench, coverage and mutants pass on it; the top's sixth pass lays it out.
- `tx_serializer.sv` passes each TX lane and tx_fwd through one AND gate (`lane_gate`) that
  `scan_mode` closes, so the TX pins are held low in shift mode; the reason is the partition's
  sign-off output hold miss of -176 ps at its TX pins in shift mode (runs/route_fourth.rst). The
  bench's `test=shift` run fails without the gates; the partition's sixth pass lays it out.
- `epoch_sequencer.sv` reads `resync` together with the header candidate of the sweep's last
  cycle when it picks the state after the sweep and restarts the listen time, so that such a
  header sends the die to LISTEN; the reason is a design fault found by simulation at the ports
  (the header was lost, every epoch at equal clock rates).
- `epoch_sequencer.sv` lets the numbers decide where epochs are 32,767 to 32,770 apart and, in
  LISTEN after a resync, also follows a header later than the last one that set `resync`;
  `rx_framer.sv` gives the tie at exactly 32,768 to the number with its top bit set
  (Specification, Start rule). The reason is a design fault: two dies 32,768 epochs apart never
  came into line. The band reaches 32,770, and a die that resynced on a lower number listens
  696 cycles longer, because dies 32,769 and 32,770 apart still deadlocked with the band ending at
  32,769, depending on which started its epochs first (the bench's `test=nearhalf`).
- `tx_framer.sv` arms a frame on every `epoch_start`, also while the previous frame's last row and
  CRC are still being written; the reason is a design fault: a sweep that started 2,061 to 2,064
  cycles after the previous one at the partition pins sent no frame.
- `register_bridge.sv` holds the read data without reset, so the word that the fab side takes
  under an acknowledge is never cleared by a core reset; the reason is a design fault: a read
  finished before a core reset could end OKAY with zero data.
- `epoch_sequencer.sv` compares each header pair with the local epoch and the resync reference in
  parallel with the pick of the later pair; the reason is timing (-256.9 ps at SS after the clock
  tree's repair on the twelfth pass's top trial, runs/route_twelfth.rst). The logic is unchanged,
  proven by yosys's equivalence passes.

The four faults are tested by the bench's tests `lastcycle`, `halfrange`, `overlap` and
`inflight` (one run at the top, `overlap` and `halfrange` also in the partition's bench), each of
which fails on the RTL before its change.

Each core was sized at freeze so that the level's own cells after the scan swap, its macros and
its tap cells fill 54% of the core less the partitions' footprints, at an aspect ratio of 1.8.
The outlines are fixed from freeze on (partition 82.728 x 147.150 um, top 394.416 x 220.320 um),
and the floorplan scripts take them as given.

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout. `make
model` also needs Debian's `rumur`, and `scripts/rc_fit.py`, which writes the flow's fitted wire
values from a routed layout and its sign-off extraction, needs Python's numpy. No check of the
sign-off command is replaced by one of ours.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/mtr_top.toml --only lock,design,bench,coverage,mutants` beside the
partition's flow through placement with the checks that stop it on an unconstrained endpoint, an
unmatched constraint, an illegal macro or an unconnected supply, `signoff run --early` on both
levels and the floorplan and scan chain check on the partition's stitched chains, in fifteen
threads. Each part logs to `build/ci/`, and CI fails if any part failed.

    make signoff

builds both levels from the committed files to GDS, runs `signoff run` on each in both modes, and
runs our own post-layout scripts on both levels: clock insertion, the per-lane report (which also
writes doc/lane_report.rst) and flat timing at SS and FF, the layout figures of the placed
databases, the scan shift simulation and the four-state reset simulation. It fails if any of them
fails. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

    make handoff

builds the hand-off views of both levels from their final databases into `build/handoff/` (GDS,
LEF abstract, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC of both modes) and reads
them back; `make handoff-faults` shows the read-back fail on damaged views from
`tests/cases/handoff/`.

Other targets: `make bench`, `make model`, `make synth-peer`, `make synth-top`, `make pnr-peer`
and `make pnr-top` (to GDS and views; `PNR_ROUTE_END_ITER` stops the detailed router early),
`make clock-insertion`, `make lane-report`, `make flat-timing` (each with `LEVEL=`), `make
layout-figures`, `make scan-shift LEVEL=...` and `make scan-shift-faults LEVEL=...`, `make reset-xstate`, `make bump-sources` (rewrites
the top's supply feed points, `signoff/mtr_top_power.toml`, from its power grid), `make
own-checks-faults` and `make check-floorplan-faults` (each check against a damaged input).

The flow runs these stages for each level, each an OpenROAD session with a fixed thread count
that saves its database: floorplan, power grid, scan swap, global and detailed placement, clock
tree, scan stitch, repair at FF then SS, global route, repair at FF then SS, detailed route, ECO
(on the extracted routed wires: threshold-voltage swaps on hold paths at FF in functional and
then shift mode, each followed by a session at SS that undoes the swaps that cost setup or slew
there; then slew repair (at FF in the partition, at SS in the top) and hold buffers at FF in
both modes, each guarded by the endpoints' setup at SS; a detailed route of the whole level
again, and a last session at SS that undoes the swaps that the buffers and routing have since
loaded), at the top a mend (on the extraction of the ECO's routed database: slew and capacitance
repair at SS, a larger driver or a buffer for each load still near the slew limit, hold buffers at
FF guarded by the setup at SS, and a route of every signal net again) and setup swaps (the cells
of paths that miss setup at SS, and the drivers of pins near the slew limit, become SLVT cells of
the same footprint, and swaps that cost hold at FF or in shift mode go back), at each level a TX
window stage, fill and extraction, GDS, and the partition's views.

`build/` is where every result goes; every target rebuilds from committed files, and a stage
reruns when the content of its inputs changes.
