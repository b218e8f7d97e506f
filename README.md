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

![mtr_top after detailed route](runs/mtr_top_routed.png)

*mtr_top after detailed route, ECO and fill: the four partitions along the south edge, the bank
strip of sixteen SRAMs above them (run in runs/route_third.rst).*

**The design is not signed off.** Both levels are routed to GDS with no router violation and have
had a sign-off run, with every miss in `signoff/pending`. The partition passes 25 checks; slack
(the TX window by 1.8 ps and the TX pins in shift mode) and clock-pin slew stay open
(runs/route_third.rst). The top now routes clean and passes LVS, crossings and its gate-level
runs, but its grid drops 7.5% against 2%, its clock tree spreads 211 ps, and the third pass's ECO
damaged its timing: hold chains on the partitions' rx_fwd pins and hold cells used as wire
repeaters, which the flow no longer allows (runs/signoff_top_second.rst). RTL freeze is declared
below.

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
| Partition cells | about 21,000 | 20,711 at synthesis (19,424 logic cells), 24,436 routed | runs/route_third.rst | met |
| Top's own cells | about 16,000 (sign-off bar 48,000) | 55,703 at synthesis, 51,378 logic cells | runs/signoff_top_first.rst | open, see below |
| Setup at placement, SS with OCV, core_clk | WNS at least -47 ps | partition +188 ps; top -24.4 ps (est.) on the earlier floorplan, -166 ps (est.) on the routability-driven one | runs/place_top_epoch.rst, runs/route_top_second.rst | met on the earlier floorplan |
| Setup and hold, partition | no negative slack | func: setup met at every corner (+13.6 ps at SS), hold met at TT and FF, TX window hold -1.8 ps on 7 lanes at SS; shift: TX pins -177 ps, everything else met | runs/route_third.rst | open |
| Setup and hold, top | no negative slack | second pass: func setup -116 ps at SS, hold -54.6 ps at FF at the partition boundary; third pass: func setup -1.31 ns at SS, hold -383 ps at SS at the RX inputs; shift: hold -480 ps, AHB output hold -229 ps | runs/signoff_top_first.rst, runs/signoff_top_second.rst | open |
| Routing, partition | no violation | 0 (router and sign-off's checker); DRC 0; LVS clean | runs/route_third.rst | met |
| Routing, top | no violation | 0 router violations after the full detailed route and after the ECO's full route; DRC and LVS pass in sign-off | runs/route_third.rst, runs/signoff_top_second.rst | met |
| SLVT share | at most 35% | 30.7% partition, 19.5% top (placed); 28.4% and 18.3% routed | own layout figures | met |
| Utilization | 54% | 54.9% partition, 55.2% top (placed); 58.5% and 57.9% routed | own layout figures | met on the placed databases |
| Channels between partitions | at most 12 um | 10.15 um | own layout figures | met |
| Debit in / verdict out | 420 / 470 ps | no miss at these ports in the top's functional slack check | runs/signoff_top_first.rst | met on a layout with router violations left |
| AHB-Lite in / out | 900 / 1,000 ps | no functional miss; shift-mode output hold -219 ps | runs/signoff_top_first.rst | open in shift mode |
| core_clk insertion, skew | 480 to 580 ps, 100 ps | flat: 569 to 780 ps, skew 211 ps at SS (141 ps at FF) over 27,347 registers, SRAM clocks 541 to 602 ps; part.: 333 to 380 ps from its pin, skew 47 ps, its SRAM clocks at 296 ps | own clock insertion, third pass | open |
| RX lane budget, spread, rx_fwd insertion | ±110 ps, 90 ps, 350 ps | second pass, all four placements: -65 ps at worst, spread up to 67 ps, 111 ps at SS; third pass: -599 ps, 66 ps, 613 ps, from the ECO's hold buffers on rx_fwd | own lane report | open (met in the second pass) |
| TX window | ±70 ps | all four placements: up to +125 ps at SS against ±62 ps (70 less 8 ps uncertainty); part.: -63.8 ps | own lane report, third pass | open |
| Static IR drop | 2% top, 1% partition | partition 0.30%; top 7.47% VDD, 4.07% VSS by `make top-drop` (the command stops on the locked power of a macro inside the partitions) | sign-off `ir`, own top drop | met at the partition; open at the top |
| Mutants caught | 85% all, 70% control | 90% (27 of 30), 95% (19 of 20) | runs/function_third.rst | met |
| Coverage (from RTL freeze) | 90% lines and branches | 98.2% lines, 97.2% branches | runs/function_third.rst | met |

Every miss and every check that cannot run yet is listed with its figure in `signoff/pending`.

The top's own logic is 3.5 times its estimate, and over the size bar of the sign-off command
(1.5 times the locked 32,000 cells). The bank cluster holds most of it: eight bank pipelines and
sixteen per-macro write buffers. The plan's estimate left the write buffers out. No function was
cut; a write buffer shared by the two macros of a bank would save about 4,000 cells and is a
change of the plan that needs its own review.

## What is closed and what is open

Closed: the RTL of every unit at full size (frozen, see below); the reference model and the
self-checking bench with nine runs, mutants and coverage above their bars; both Rumur models; the
constraints of both levels and modes; the flow from synthesis to GDS for both levels, with an ECO
stage that swaps threshold voltages and inserts hold buffers on the routed database; both levels
routed with no router violation and LVS clean; the partition passing equivalence, RTL match,
routing, DRC, LVS, power, drop, crossings and structure in sign-off; our own post-layout scripts
run at both levels, each seen to fail on a bad input, with `make top-drop` standing in for the
top's power and drop checks; the scan shift simulation of the partition's four chains.

Open, each with its figure in `signoff/pending`:

- **Top power grid.** The static drop reaches 7.47% on VDD and 4.07% on VSS against 2%
  (`make top-drop`). The worst cells sit in the strip just above the partitions, where the
  top's M5 straps start 1.6 um above the partitions' edge, so that strip is fed only from the
  channels across up to 90 um of M1 and M2; the partitions' supply pins see 2.95% and 4.07%.
- **ECO side effects in the top's third pass.** The shift-mode round put four-deep hold chains
  on each partition's rx_fwd pin, which moved rx_fwd's functional insertion from 111 ps to up
  to 613 ps and breaks the RX lane budget; the flow now leaves clock pins alone, but the layout
  of record still has them. The same round's setup guard reads shift-mode slack only, so scan
  input paths that it buffered cost functional setup at SS, where sign-off times the scan
  inputs too (our flat core_clk setup fell from -400 to -1,310 ps).
- **Top timing.** Setup at SS misses by 1.31 ns on 537 endpoints, the worst through long-wire
  repeaters that the ECO's electrical repair put in while the kit's hold buffers were free to it
  (an HB1xp67 alone takes 452 ps); the flow now frees them only after that repair. Hold at SS
  misses by 383 ps at the partitions' RX inputs, behind the rx_fwd chains above. In shift mode,
  hold misses by 480 ps at the bridge's core synchronizer, across the two clock roots, and the
  AHB pins by 229 ps.
- **Merge array local reset.** Setup at SS misses on the 208 registers that take
  ``u_merge/local_reset_n`` through the epoch restart: the path crosses the merge array through
  six wire buffers (about 640 ps). Registering the reset per group of banks would cut it; that
  is an RTL change, which the sign-off report gives as its reason.
- **TX window at the top.** The lanes reach the top's pins up to 125 ps after the forwarded clock
  at SS: the top's own port buffers on the TX nets, placed away from the pins, and the derates on
  the shared clock path from the top's pin. Inside the partition the window misses by 1.8 ps.
- **Clock insertion and skew over both levels.** 569 to 780 ps and 211 ps of skew at SS: the
  top's own tree spreads its registers over about 200 ps across clock-gate branches, with clock
  pin slews up to 124 ps at TT where gated branches run long.
- **Partition shift mode.** The TX pins switch on the scan clock's edge through the lane mux
  select, ahead of the registers' mean arrival against which the specification counts every
  port. Holding the selects in shift mode is an RTL change.
- **Top RTL match.** Synthesis widened register arrays and cloned a read address, so names no
  longer pair with the RTL (runs/signoff_top_second.rst). Top synthesis now maps arrays to
  flip-flops first, which pairs them in a trial synthesis; the top has not been laid out from
  that netlist yet.
- **Top constrained.** The partitions' chain 1 (the tx_div registers) has no arcs in the
  partition's timing view, so the top's scan_out[1], [5], [9] and [13] are unconstrained.
- **Top's size** over the sign-off bar (above); the partition's clock-pin slew, 64.9 ps against
  60 on 26 RX capture pins since the ECO's full route (the cause in the new clock wiring is not
  traced).

Known weaknesses: a single lost frame under steady load leaves the mirrors apart until a bucket
reaches its cap (review table, row 12); the TX lanes are unknown for about 7 cycles after core
reset ends, because their output flops take reset only on tx_clock edges; three of 30 mutants
survive, among them one of the write buffer's release (bank 4); the ECO times one mode and the
fast corner at a time, so its buffers can cost the other mode's setup, and it leaves hold misses
across the bridge's two clock roots to the trees; the bank pipeline model does not model the
local grant.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `top/`, `peer/`, `common/` (SRAM, clock mux and synchronizer wrappers) |
| `tb/` | reference model (`mtr_model.sv`), self-checking testbench (`mtr_tb.sv`), SRAM simulation models |
| `model/` | Rumur models of the epoch protocol and of a bank's pipeline (`make model`) |
| `constraints/` | SDC of each level and mode (`func`, `shift`) |
| `flow/synth/`, `flow/pnr/` | synthesis configuration and script; floorplan, power grid, scan, placement, clock tree, repair, routing and finishing stages |
| `scripts/` | floorplan and scan check, own post-layout checks, bump feed points, layout picture |
| `tests/` | four-state reset simulation and scan shift simulation |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions of both levels for the sign-off command |
| `doc/` | specification (`plan.rst`), interface specification, design review table |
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
change with the sign-off's RTL match as its reason (runs/signoff_top_second.rst). A trial
synthesis gave 56,160 cells and 7,578.1 um2 of standard cells (+0.55%); the layouts on record
still come from the netlist of the table above.

Each core is sized so that the level's own cells after the scan swap, its macros and its tap
cells fill 54% of the core less the partitions' footprints, at an aspect ratio of 1.8. The
partition's core is 1.8 times as tall as wide; the top's is 1.8 times as wide as tall, and no
narrower than the row of four partitions with their 10 um channels.

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout. `make
model` also needs Debian's `rumur`. No check of the sign-off command is replaced by one of ours.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/mtr_top.toml --only lock,design,bench,coverage,mutants`, the
partition's flow through placement with the checks that stop it on an unconstrained endpoint, an
unmatched constraint, an illegal macro or an unconnected supply, `signoff run --early` on both
levels and the floorplan and scan chain check on the partition's stitched chains.

    make signoff

builds both levels from the committed files to GDS, runs `signoff run` on each in both modes, and
runs our own post-layout scripts on both levels: clock insertion, the per-lane report and flat
timing at SS and FF, the layout figures of the placed databases, the top's power and static drop
(`make top-drop`, which stands in for the command's power and drop checks at the top, since
those stop on the locked power of a macro that sits inside the partitions), the scan shift
simulation and the four-state reset simulation. It fails if any of them fails. `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`.

Other targets: `make bench`, `make model`, `make synth-peer`, `make synth-top`, `make pnr-peer`
and `make pnr-top` (to GDS and views; `PNR_ROUTE_END_ITER` stops the detailed router early),
`make clock-insertion`, `make lane-report`, `make flat-timing` (each with `LEVEL=`), `make
layout-figures`, `make scan-shift LEVEL=...`, `make reset-xstate`, `make bump-sources` (rewrites
the top's supply feed points, `signoff/mtr_top_power.toml`, from its power grid), `make
own-checks-faults` and `make check-floorplan-faults` (each check against a damaged input).

The flow runs these stages for each level, each an OpenROAD session with a fixed thread count
that saves its database: floorplan, power grid, scan swap, global and detailed placement, clock
tree, scan stitch, repair at FF then SS, global route, repair at FF then SS, detailed route, ECO
(on the extracted routed wires at FF: threshold-voltage swaps on hold paths in functional and
then shift mode, then slew repair and hold buffers in both modes, and a detailed route of the
whole level again), fill and extraction, GDS, and the partition's views.

`build/` is where every result goes; every target rebuilds from committed files, and a stage
reruns when the content of its inputs changes.
