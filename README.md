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

![mtr_peer after detailed route](runs/mtr_peer_routed.png)

*mtr_peer after detailed route and fill (run in runs/route_peer_first.rst).*

**The design is not signed off.** The partition is routed to GDS, and its first full `signoff
run` passes equivalence, RTL match, bench, coverage, mutants, power and IR, with open items in
timing, routing, DRC, gate-level simulation and crossings (runs/signoff_peer_first.rst). The top reaches its
clock tree and repair; its global route overflows, so it has no detailed route, GDS or sign-off
yet (runs/route_top_first.rst). RTL freeze is not declared.

## Targets and measured results

Figures come from commit 075494a for the partition and from the top's runs named; "est." marks
figures from placement estimates or ideal clocks, "part." figures of the partition alone.

| Item | Target | Measured | Run | State |
|---|---|---|---|---|
| Debits per cycle, spread | 2.0 | 2.0 | bench `test=workload` | met |
| Full merge | 2,048 cycles | 2,048 | bench `test=workload` | met |
| Shortest epoch | 2,400 cycles | 2,398 (follows a 0.1% fast peer) | bench `test=workload` | met |
| Flits per forwarded-clock cycle | 1.0 | 1.0 | bench `test=workload` | met |
| Debit to verdict | at most 7 cycles | 7 | bench, every run | met |
| Partition cells | about 21,000 | 19,424 at synthesis, 23,932 placed with clock tree and hold buffers | runs/signoff_peer_first.rst | met |
| Top's own cells | about 16,000 | 55,703 at synthesis | runs/place_top_epoch.rst | open, see below |
| Setup at placement, SS with OCV, core_clk | WNS at least -47 ps | partition +188 ps (runs/place_peer_second.rst); top -24.4 ps (est.) | runs/place_top_epoch.rst | met |
| Setup and hold, partition | no negative slack | func: TX pins -8.8 / -8.6 ps, one FF hold path -0.08 ps; shift: three classes of misses | runs/signoff_peer_first.rst | open |
| Setup, top | no negative slack | -190 ps after clock tree (est.), before the epoch fixes | runs/route_top_first.rst | open |
| Routing, partition | no violation | router 0; sign-off's checker about 8,600 markers | runs/signoff_peer_first.rst | open |
| Routing, top | no violation | global route overflow on 3,171 gcell edges | runs/route_top_first.rst | open |
| SLVT share | at most 35% | 28.6% (partition, routed), 19.1% (top, clock tree) | own layout figures | met so far |
| Utilization | 54% | 57.8% (partition, routed), 58.5% (top, clock tree) | own layout figures | open until freeze |
| Channels between partitions | at most 12 um | 10.15 um | own layout figures | met |
| Debit in / verdict out | 420 / 470 ps | constrained, `signoff --early` passes | runs/place_first.rst | open until the top is routed |
| AHB-Lite in / out | 900 / 1,000 ps | constrained, `signoff --early` passes | runs/place_first.rst | open until the top is routed |
| core_clk insertion, skew | 480 to 580 ps, 100 ps | part.: 316 to 365 ps from its pin, skew 49 ps; top's own registers spread 245 ps (est.) | runs/route_peer_first.rst, runs/route_top_first.rst | open |
| RX lane budget, spread, rx_fwd insertion | ±110 ps, 90 ps, 350 ps | part.: -82 ps, 13 ps, 106 ps at SS | own lane report | met on the partition alone |
| TX window | ±70 ps | part.: -69.9 ps against ±62 ps (70 less 8 ps uncertainty) | own lane report | open |
| Static IR drop | 2% top, 1% partition | partition within 1%; top not judged yet | runs/signoff_peer_first.rst | open at the top |
| Mutants caught | 85% all, 70% control | 90% (27 of 30), 95% (19 of 20) | bench mutant run on the current RTL | met |
| Coverage (from RTL freeze) | 90% lines and branches | 97.9% lines, 96.9% branches (before the local grant) | runs/function_second.rst | not run on the current RTL |

Every miss and every check that cannot run yet is listed with its figure in `signoff/pending`.

The top's own logic is 3.5 times its estimate, and over the size bar of the sign-off command
(1.5 times the locked 32,000 cells). The bank cluster holds most of it: eight bank pipelines and
sixteen per-macro write buffers. The plan's estimate left the write buffers out. No function was
cut; a write buffer shared by the two macros of a bank would save about 4,000 cells and is a
change of the plan that needs its own review.

## What is closed and what is open

Closed: the RTL of every unit at full size, with the bank grant decided locally in each port and
bank and the epoch start decided from registered flags, so that both levels place within 5% of
the period at the slow corner; the reference model and the self-checking bench with its throughput figures and nine runs;
mutants above their bars; both Rumur models; the constraints of both levels and modes; the flow
from synthesis to GDS (clock tree with hand-built branches and delay sections, scan chains
stitched by clock arrival, repair one corner a session, routing, fill, extraction, GDS and the
partition's timing views); the partition routed with no router violation; our own post-layout
scripts (clock insertion, lane report, flat timing, layout figures, scan shift and four-state
reset simulations), each seen to fail on a bad input.

Open: the partition's TX window (9 ps), its shift-mode timing, crossings entries, an allow entry
for the unused register-bus bits, its routing and DRC markers (router patches dropped by writing
the database after extraction, and decaps placed after routing; both changed in the flow), and
gate-level runs that judge the design before reset acts; a new pass of the top with the epoch and reset fixes, which place at -24.4 ps (the first pass
through the clock tree had -190 ps without them); the top's 245 ps of skew between
clock-gate branches and the 8,391 hold buffers that follow, its global route overflow, and
everything after it at the top; the top's shift-mode constraints, which give the partitions' rx_fwd pins no clock once their views come from the routed partition; clock insertion at the window (the extracted insertion is about
80 ps below the placement estimate the delay sections were sized with); an ECO stage; the bank
pipeline model, which does not model the local grant; RTL freeze. Known weaknesses: a single
lost frame under steady load leaves the mirrors apart until a bucket reaches its cap (review
table, row 12); the TX lanes are unknown for about 7 cycles after core reset ends, because their
output flops take reset only on tx_clock edges; a mutant of the write buffer's release (bank 4)
and three older ones survive (one proved equivalent, two unobservable at the outputs).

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

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator and KLayout. `make model` also needs
Debian's `rumur`.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/mtr_top.toml --only lock,design,bench,mutants`, the partition's flow
through placement with the checks that stop it on an unconstrained endpoint, an unmatched
constraint, an illegal macro or an unconnected supply, `signoff run --early` on both levels and
the floorplan and scan chain check on the partition's stitched chains. Other targets: `make
bench`, `make model`, `make synth-peer`, `make synth-top`, `make pnr-peer` and `make pnr-top` (to
GDS and views), `make clock-insertion`, `make lane-report`, `make flat-timing`, `make
layout-figures`, `make scan-shift LEVEL=...`, `make reset-xstate`.

`build/` is where every result goes; every target rebuilds from committed files, and a stage
reruns when the content of its inputs changes.
