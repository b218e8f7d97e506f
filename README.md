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

![mtr_peer after detailed placement](runs/mtr_peer_placed.png)

*mtr_peer after detailed placement (run in runs/place_peer_second.rst).*

**The design is not signed off.** The flow ends at detailed placement at both levels; clock
trees, routing, GDS and the full `signoff run` are the next stage of work.

## Targets and measured results

Figures come from commit 25038aa and the runs named; "est." marks figures from ideal clocks or
an unrouted layout.

| Item | Target | Measured | Run | State |
|---|---|---|---|---|
| Debits per cycle, spread | 2.0 | 2.0 | bench `test=workload` | met |
| Full merge | 2,048 cycles | 2,048 | bench `test=workload` | met |
| Shortest epoch | 2,400 cycles | 2,398 (follows a 0.1% fast peer) | bench `test=workload` | met |
| Flits per forwarded-clock cycle | 1.0 | 1.0 | bench `test=workload` | met |
| Debit to verdict | at most 7 cycles | 6 | bench, every run | met |
| Partition cells | about 21,000 | 20,713 at synthesis, 21,454 placed (FIFO_DEPTH 14) | runs/place_peer_second.rst | met |
| Top's own cells | about 16,000 | 55,392 at synthesis | runs/synth_first.rst | open, see below |
| SLVT share | at most 35% | 29.9% (partition), 26% (top) at synthesis | runs/synth_first.rst | open until routed |
| Utilization | 54% | 54.9% at both levels after placement (est.) | runs/place_first.rst, runs/place_peer_second.rst | open until freeze |
| Channels between partitions | at most 12 um | 10 um (floorplan) | runs/place_first.rst | open until routed |
| Setup at placement, SS with OCV, core_clk | WNS at least -47 ps | partition +188 ps; top -260 ps (est.) | runs/place_peer_second.rst, runs/place_first.rst | partition met, top open |
| Debit in / verdict out | 420 / 470 ps | constrained, `signoff --early` passes | runs/place_first.rst | open |
| AHB-Lite in / out | 900 / 1,000 ps | constrained, `signoff --early` passes | runs/place_first.rst | open |
| core_clk insertion, skew | 480 to 580 ps, 100 ps | no clock tree yet | none | open |
| RX lane budget, TX window | ±110 ps, 90 ps, 350 ps; ±70 ps | no clock tree yet | none | open |
| Static IR drop | 3% per rail (2% top, 1% partition) | not run | none | open |
| Mutants caught | 85% all, 70% control | 90% (27 of 30), 95% (19 of 20) | runs/function_second.rst | met |
| Coverage (from RTL freeze) | 90% lines and branches | 97.9% lines, 96.9% branches | runs/function_second.rst | met |

Every miss and every check that cannot run yet is listed with its figure in `signoff/pending`.

The top's own logic is 3.5 times its estimate, and over the size bar of the sign-off command
(1.5 times the locked 32,000 cells). The bank cluster holds most of it: eight bank pipelines of
about 3,100 cells and sixteen per-macro write buffers of about 780. The plan's estimate left the
write buffers out. No function was cut; a write buffer shared by the two macros of a bank would
save about 4,000 cells and is a change of the plan that needs its own review.

## What is closed and what is open

Closed: the RTL of every unit at full size, the reference model and the self-checking bench
with its throughput figures, mutants and coverage above their bars, both Rumur models, the
constraints of both levels and modes (`signoff --early` passes on both), and both levels placed
on designed floorplans that pass the floorplan check. The partition meets its placed timing
target at the slow corner.

Open: the top's placed timing (-260 ps, the bank arbitration crosses the whole bank strip in one
cycle; one restructure was tried and placed worse, see runs/place_top_attempt.rst), the top's
cell count, scan stitching, clock trees, routing, GDS, the hand-off views from a routed
partition, the full `signoff run` at both levels and the project's own post-layout scripts.
RTL freeze is not declared yet. Known weaknesses of the design and the bench: a single lost frame
under steady load leaves the mirrors apart until a bucket reaches its cap (review table, row 12);
one surviving mutant (an early header on one clock phase of link 3) is not caught.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `top/`, `peer/`, `common/` (SRAM, clock mux and synchronizer wrappers) |
| `tb/` | reference model (`mtr_model.sv`), self-checking testbench (`mtr_tb.sv`), SRAM simulation models |
| `model/` | Rumur models of the epoch protocol and of a bank's pipeline (`make model`) |
| `constraints/` | SDC of each level and mode (`func`, `shift`) |
| `flow/synth/`, `flow/pnr/` | synthesis configuration and script; floorplan, power grid, scan swap and placement stages |
| `scripts/` | floorplan and scan check, layout picture |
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
the floorplan check. Other targets: `make bench`, `make model`, `make synth-peer`, `make
synth-top`, `make pnr-peer`, `make pnr-top`.

`build/` is where every result goes; every target rebuilds from committed files, and a stage
reruns when the content of its inputs changes.
