# Kingbird-AMU instance address partitioner

The partitioner is the GPU memory front end of one 16-channel LPDDR5X memory side. It takes two
request streams from the crossbar, maps each 128-byte line through the color of its region to a
channel, bank group, bank, row and column, and issues the commands on four command buses. A
migration copier moves one region at a time to a new color and frame while traffic continues,
and a hazard tracker keeps demand traffic and copies of the same line apart. The tables are
loaded over a register ring on its own clock. The block is one flat ASAP7 level, `partitioner`,
with 12 SRAM macros, at 1.0 GHz at SS (0.63 V, 100 C).

![routed block](doc/images/layout.png)

The routed block of run 2026-12-21-signoff-2 (commit `11e154b`): hash and region tables against
the west and east edges, the copy buffers and channel queues in the south band, the clock wires,
and the M7 reservation bands (shaded) over the outer sixths of the core.

**Status: not signed off.** The block is routed, streamed and signed off in every check but one:
`make signoff` at commit `11e154b` gave `SIGNOFF FAIL partitioner (not signed off): 27 passed;
failed: ir`. The static IR drop is 8.2% on VDD and 10.6% on VSS against 2.5%, and two figures of the
correlation report miss (see Open items). The RTL is frozen.

## Targets and results

The figures of the routed block come from run 2026-12-21-signoff-2 (runs/runs.rst), `make signoff`
at commit `11e154b`: the sign-off command's whole run (both modes, SS, TT and FF, extracted
parasitics) and the project's own checks of the same layout. The bench and mutant figures are the
sign-off command's, from the same run. The commits after `11e154b` add documents, the run records
and the bad cases of the equivalence proof, and change no RTL, constraint or flow script. The CI
target passed on a clean clone of `11e154b` in 17.3 minutes, and on one of `a96cfe7` in 15.9
minutes.

| target | specification | measured | run |
|---|---|---|---|
| core clock, func | 1.0 GHz at SS with 5% OCV | setup slack +12.7 ps, TNS 0 (sign-off, extracted) | sign-off `slack` |
| hold | met at FF, 8 ps uncertainty | +9.0 ps at FF, +26.1 ps at SS | sign-off `slack` |
| scan shift mode | 10 ns, every port 3.0 ns | setup +780 ps, hold +9.0 ps | sign-off `slack` |
| throughput | at least 2.0 requests a cycle (`bench_requests_per_cycle`) | 2.0000 | bench run `test=workload` |
| port to queue write, uncontended | at most 7 cycles | queue write at edge 7, bus at edge 9 | bench check `latency` |
| size | about 50,000 cells, ceiling 100,000 | 51,146 synthesized, 58,601 placed | sign-off `size` |
| SLVT share | at most 32% of cells | 2.77% | `make cells` |
| cell lists | no cell outside the production, clock-tree and hold-buffer lists | none outside; 566 clock-tree cells, 2,068 hold buffers | `make cells` |
| utilization | 52% at the start | 52.0% at the floorplan, 58.0% routed | `make floorplan`, sign-off `placement` |
| static IR drop | 2.5% on each rail, 5 mW a memory | **8.2% on VDD, 10.6% on VSS** | sign-off `ir` |
| DRC, LVS, routing | clean | clean (DRC on 55 of 273 windows) | sign-off `drc`, `lvs`, `routing` |
| equivalence | routed netlist equal to the RTL, scan held off | EQUIVALENT | `make equivalence-final`, sign-off `equiv`, `rtl` |
| gate simulation | every bench run on the synthesized and the routed netlist | 20 of 20 | sign-off `gatesim` |
| scan chains | 16 chains, 15 on `clk`, one on `ring_clk` | 15 of 704 or 705 flops, one of 178; every bit shifts through | `make scan-shift` |
| control outputs after reset | none unknown | none unknown (8 outputs) | `make reset-x` |
| clock tree | (sign-off: slew 60 ps at TT, port registers within 30 ps) | `clk` insertion 178.5 to 221.0 ps, skew 19.0 ps over the registers, 42.5 ps with the memories; slew 34.3 ps | `make figures`, sign-off `clocks` |
| pre-route layer R and C, M2 to M7 | within 5% of the kit's extraction | within 0.88% | `make correlation` |
| estimated against extracted wire delay | median within 10%, short and long nets apart | **-17.4% short, +19.2% long** | `make correlation` |
| post-route against post-CTS slack | median over the 500 worst endpoints no more than 25 ps worse | **25.5 ps worse** | `make correlation` |
| copy rate | one line in six cycles (64 entries) | **9.75 cycles a line** (48 entries) | bench run `test=workload` |
| coverage | 90% of lines and branches | 99.5% of lines, 99.5% of branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | sign-off `mutants` |

## RTL freeze

The RTL is frozen from commit `11e154b` on; it has not changed since commit `b90ea0d`. The
outline is fixed with it:

| item | figure |
|---|---|
| die | 202.716 x 128.520 um, 26,053.1 um2 |
| core | 198.396 x 124.200 um, 24,640.8 um2 |
| memories | 12, 6,061.6 um2 |

A later change of the RTL needs its reason from a report, a review row or a failing test.

## Open items

Each miss stands in signoff/pending with its figure.

- IR drop, 8.2% on VDD and 10.6% on VSS. The lower halves of the two M7 bands hold a region table, a
  channel queue and logic, and are fed sideways on M6 from M7 straps 10 to 33 um away, since the
  reservation keeps all block metal off M7 inside the bands. Three changes took the drop from 19.6%
  to 8.2% (runs 2026-12-21-first-signoff and 2026-12-21-signoff-2). Meeting 2.5% needs supply
  metal on M7 inside the bands or memories and logic moved out of them, which is a change of the
  floorplan that the plan has to allow.
- Wire-delay correlation, -17.4% and +19.2% at the median. The placement estimate uses one wire
  R and C for every layer, which short nets on M2 and M3 exceed and long nets on M4 to M6 fall
  under.
- Slack correlation, 25.5 ps against 25 ps.
- Copy rate, 9.75 cycles a line at 48 tracker entries against one line in six cycles at 64.

The one surviving mutant inverts a compaction term that only a hash row with nine or more pivots
reaches, which the specification leaves undefined, so no test of the specification can catch it.
The bench's check of the copier's progress under reads of its issue line (`hot_issue_line`)
catches a copier that yields for ever, but its bound is loose, about three times the specified
one lost cycle a line. The latency bound is asserted on the uncontended requests of `test=tables`
only, and a demand-write completion is not checked against its command's queue write. The DRC deck
runs on 55 of the die's 273 windows, as the sign-off command draws them. The memories have typical
timing views only, so their paths, power and IR drop are estimates. The scan shift simulation runs
without delays and with both clocks in phase, so it does not see hold on the chain links, which
timing covers. The reset check sees only the eight control outputs.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design, bench, mutant and
coverage checks beside the technology setup, synthesis, floorplan and placement with the scan
chains, the check of the placed design against the floorplan and scan targets with its bad cases,
the equivalence proof of the synthesized netlist, the early sign-off run on the placed DEF, and the
bench's runs in the four-state simulator.

`make signoff` rebuilds the block from a clean checkout to GDS and runs the whole sign-off
(`signoff run signoff/partitioner.toml --record`, which writes runs/signoff.csv) and then the
project's own checks of the routed block. Every step runs, and the target fails if any of them
failed. It takes about 40 minutes on 8 threads and up to 30 GB.

| target | what it does |
|---|---|
| `make tech` | technology setup from the installed kit into build/tech |
| `make synth`, `make floorplan`, `make place` | the flow stages up to placement and scan stitching, each saving its database and DEF |
| `make cts`, `make route`, `make gds` | clock trees with setup and hold repair, routing with fillers and extraction, and the GDS |
| `make check`, `make check-cases` | floorplan and scan targets on the placed design, and the bad cases that must fail |
| `make equivalence`, `make equivalence-final` | equivalence of the synthesized and of the routed netlist with the RTL |
| `make scan-shift`, `make reset-x`, `make gate-cases` | scan shift and reset simulations of the routed netlist, and their bad cases |
| `make cells`, `make figures`, `make layout-cases` | cell lists, utilization and clock figures of the layout, and their bad cases |
| `make correlation`, `make correlation-cases` | the correlation report and its bad cases |
| `make early` | `signoff run --early` on the placed DEF |
| `make bench` | `signoff run --only lock,design,bench` |
| `make signoff` | everything above that judges the routed block, from a clean checkout |
| `make sim` | every bench run in the four-state simulator |
| `make model` | the Murphi models (about 15 minutes, outside CI; needs the Debian packages rumur and gcc) |
| `make picture` | doc/images/layout.png |

The project needs the installed `signoff` command, which is its sign-off, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout's Python module, Verilator, and the
synthesis, layout, simulation and equivalence tools that tools/ names with their versions
(tools/README.rst).

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file (rtl/files.f) |
| macros/ | behavioural models of the SRAM macros |
| tb/, model/ | self-checking testbench, reference model and Murphi models |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | floorplan, grid, scan, placement, clock-tree, routing and stream scripts, and the technology setup (flow/tech) |
| checks/, tests/cases/ | the project's own checks of the placed and routed block, and their bad cases |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review, protocol models, technology setup, layout |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | tool command lines, synthesis script and versions |
