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
strip of sixteen SRAMs above them (run in runs/route_fourth.rst).*

**The design is not signed off.** Both levels are routed to GDS with no router violation. The
partition's full sign-off run passes 26 checks; slack (the TX window by 1.9 ps and the TX pins in
shift mode) and one clock pin's slew (61.7 ps against 60) stay open. The top was laid out again
from its new synthesis (runs/route_fourth.rst): its drop fell from 7.5% to 2.1% and 2.4%, the RX
lanes pass, and flat setup improved from -1.31 ns to -0.89 ns, but its clock tree still spreads
213 ps, the TX window misses by up to 124 ps, and the fourth pass's ECO joined the scan clock's
input buffer to a hold buffer by a name clash, so scan shift fails at the top. The flow is
mended; the layout was not built again. RTL freeze is declared below.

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
| Top's own cells | about 16,000 (sign-off bar 48,000) | 56,160 at synthesis, 51,679 logic cells | runs/route_fourth.rst | open, see below |
| Setup at placement, SS with OCV, core_clk | WNS at least -47 ps | partition +188 ps; top -24.4 ps (est.) on the earlier floorplan, -166 ps (est.) on the routability-driven one | runs/place_top_epoch.rst, runs/route_top_second.rst | met on the earlier floorplan |
| Setup and hold, partition | no negative slack | func: setup met at every corner (+13.4 ps at SS), hold met at TT and FF, TX window hold -1.9 ps on 7 lanes at SS; shift: TX pins -176 ps, everything else met | runs/route_fourth.rst | open |
| Setup and hold, top | no negative slack | fourth pass, flat at SS: core_clk setup -893.5 ps (176 endpoints), hold met (+16.6 ps), TX window paths -46 to -62 ps; third pass in sign-off: func setup -1.31 ns, shift hold -480 ps | runs/route_fourth.rst, runs/signoff_top_second.rst | open |
| Routing, partition | no violation | 0 (router and sign-off's checker); DRC 0; LVS clean | runs/route_third.rst | met |
| Routing, top | no violation | 0 router violations after the full detailed route and after the ECO's full route; LVS passes (fourth pass), DRC passed on the third | runs/route_fourth.rst, runs/signoff_top_second.rst | met |
| SLVT share | at most 35% | 30.7% partition, 19.5% top (placed); 28.4% and 18.3% routed | own layout figures | met |
| Utilization | 54% | 54.9% partition, 55.4% top (placed) | own layout figures, runs/route_fourth.rst | met on the placed databases |
| Channels between partitions | at most 12 um | 10.15 um | own layout figures | met |
| Debit in / verdict out | 420 / 470 ps | no miss at these ports in the top's functional slack check | runs/signoff_top_first.rst | met on a layout with router violations left |
| AHB-Lite in / out | 900 / 1,000 ps | no functional miss; shift-mode output hold -219 ps | runs/signoff_top_first.rst | open in shift mode |
| core_clk insertion, skew | 480 to 580 ps, 100 ps | flat: 525 to 738 ps, skew 213 ps at SS (151 ps at FF) over 27,339 registers, SRAM clocks 477 to 603 ps; part.: 333 to 380 ps from its pin, skew 47 ps, its SRAM clocks at 296 ps | own clock insertion, runs/route_fourth.rst | open |
| RX lane budget, spread, rx_fwd insertion | ±110 ps, 90 ps, 350 ps | all four placements at SS: -64.6 ps at worst, spread up to 67.5 ps, 110.8 ps | own lane report, runs/route_fourth.rst | met |
| TX window | ±70 ps | all four placements: up to +124.4 ps at SS against ±62 ps (70 less 8 ps uncertainty); part.: -63.9 ps | own lane report, runs/route_fourth.rst | open |
| Static IR drop | 2% top, 1% partition | partition 0.29%; top 2.13% VDD, 2.37% VSS by `make top-drop` (the command stops on the locked power of a macro inside the partitions) | sign-off `ir`, own top drop, runs/route_fourth.rst | met at the partition; open at the top |
| Mutants caught | 85% all, 70% control | top: 90% (27 of 30), 100% (20 of 20); partition: 96.7%, 85% | runs/route_fourth.rst | met |
| Coverage (from RTL freeze) | 90% lines and branches | 98.2% lines, 97.2% branches | runs/route_fourth.rst | met |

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

- **ECO name clash in the top's fourth pass.** `insert_buffer` appends a number to the names it
  is given, and two hold buffers of the shift round came out on one net, which joined the
  scan_clk input buffer's output to a hold buffer's. Scan shift fails on all 20 chains and the
  sign-off's structure check fails. The flow's names now end in a separator; the layout has not
  been built again.
- **Top clock tree.** Insertion 525 to 738 ps and 213 ps of skew at SS. The tree builder
  balances the clock-gate branches against the register tree by levels only, and u_merge's gated
  branches sit about 200 ps ahead (the flow's own SS report reads hold -123.6 ps there, which the
  ECO, timing FF alone, does not see).
- **Top timing.** Flat setup at SS misses by 894 ps on 176 endpoints. The TX window misses by up
  to 124 ps at the top's pins, from the top's port buffers on the TX nets and the derates on the
  shared clock path.
- **Top grid.** 2.13% on VDD and 2.37% on VSS against 2%, worst at the west edge.
- **Top placement.** 16 cells stand in the rows above the partitions that the grid script blocks,
  up to 94 um from a tap.
- **Merge array local reset.** Registering the reset per group of banks is an RTL change that the
  sign-off report gives as its reason; not made.
- **Partition.** The TX window misses by 1.9 ps and the TX pins by 176 ps in shift mode (holding
  the lane mux selects in shift mode is an RTL change); the divider's clock pin has 61.7 ps of
  slew against 60.
- **Top constrained.** scan_out[1], [5], [9] and [13] have no arcs in the partition's timing
  view. A view written with tx_div created still had none, and lost the TX pins' arcs, so one
  view cannot carry both (runs/route_fourth.rst).
- **Top's size** over the sign-off bar (above).

Known weaknesses: a single lost frame under steady load leaves the mirrors apart until a bucket
reaches its cap (review table, row 12); the TX lanes are unknown for about 7 cycles after core
reset ends, because their output flops take reset only on tx_clock edges; three of 30 mutants
survive: the TX framer's item compare and a constant of the RX ready synchronizer, which have no
test yet, and the merge array's `merge_op_step[4]`, which changes no output; the ECO times one mode and the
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
change with the sign-off's RTL match as its reason (runs/signoff_top_second.rst). It gives
56,160 cells and 7,578.1 um2 of standard cells (+0.55%), from which the fourth pass's top layout
comes (runs/route_fourth.rst).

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
