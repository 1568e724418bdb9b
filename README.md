# Kingbird-AMU instance address partitioner

The partitioner is the GPU memory front end of one 16-channel LPDDR5X memory side. It takes two
request streams from the crossbar, maps each 128-byte line through the color of its region to a
channel, bank group, bank, row and column, and issues the commands on four command buses. A
migration copier moves one region at a time to a new color and frame while traffic continues,
and a hazard tracker keeps demand traffic and copies of the same line apart. The tables are
loaded over a register ring on its own clock. The block is one flat ASAP7 level, `partitioner`,
with 12 SRAM macros, at 1.0 GHz at SS (0.63 V, 100 C). It is the lead block of the chip's flow:
the flow library, its ASAP7 technology setup and the block's views for integration are delivered
with it.

![routed block](doc/images/layout.png)

The routed block of release 1.2 (run 2026-12-22-release-1.2, commit `3d6f3f6`): hash and region
tables against the west and east edges, the copy buffers and channel queues in the south band, the
clock wires, and the 36 M7 channels kept for the top (shaded).

**Status: release 1.2 at commit `3d6f3f6`, SIGNOFF PASS.** `make signoff` on a clean checkout of
`3d6f3f6` gave `SIGNOFF PASS partitioner: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`, and `signoff run --release` on the same build gave `SIGNOFF PASS
partitioner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`. Every own
check of the routed block passes, the correlation check among them: with the layer ranges of this
release the wire-delay figure is +3.2% on short and +5.7% on long arcs, so the flow figures hold on
the same run. One target of the requirements stays open, the copy rate (9.59 cycles a line), in
signoff/pending with its attempts.

## Targets and results

Every figure comes from run 2026-12-22-release-1.2 (runs/runs.rst): `make signoff` on a clean
checkout of commit `3d6f3f6`, the sign-off command's whole run (both modes, SS, TT and FF, extracted
parasitics) and the project's own checks of the same layout. The commits after `3d6f3f6` change
only documents (the README, the flow reference, the tools' notes, the integration notes, the
correlation report with the tables that the run regenerated), the run records, runs/signoff.csv, the
correlation records and their list in the Makefile, and no RTL, constraint, flow setting or check.
The CI target (`.ci/run`, `make ci`) passed on a clean clone of `3d6f3f6` in 21.8 minutes, beside the
release run.

| target | specification | measured | check |
|---|---|---|---|
| core clock, func | 1.0 GHz at SS with 5% OCV | setup slack +23.4 ps, TNS 0 (extracted) | sign-off `slack` |
| hold | met at FF, 8 ps uncertainty | +7.9 ps at FF, +28.3 ps at SS | sign-off `slack` |
| scan shift mode | 10 ns, every port 3.0 ns | setup +738 ps, hold +7.9 ps | sign-off `slack` |
| throughput | at least 2.0 requests a cycle (`bench_requests_per_cycle`) | 2.0000 | bench run `test=workload` |
| port to queue write, uncontended | at most 7 cycles | held on every uncontended request of every run | bench check `latency` |
| copier under reads of its issue line | at most one lost cycle a line | held | bench check `hot_issue_line` |
| size | about 50,000 cells, ceiling 100,000 | 50,727 synthesized, 59,056 placed | sign-off `size` |
| SLVT share | at most 32% of cells | 1.74% | `make cells` |
| cell lists | no cell outside the production, clock-tree and hold-buffer lists | none outside; 395 clock-tree cells, 2,181 hold buffers | `make cells` |
| outline | frozen at 202.716 x 128.520 um | held | sign-off `goals` |
| utilization | 52% at the start | 52.0% at the floorplan, 58.3% routed | `make floorplan`, sign-off `placement` |
| M7 reservation | a third of the M7 tracks, in channels free of block metal | 36 channels, 1,080 usable tracks of 3,167 (at least 1,056), no block shape in a channel | `make channels`, `make check` |
| static IR drop | 2.5% on each rail, 5 mW a memory | 2.33% on VDD (16.3 mV), 1.91% on VSS (13.4 mV), at 83.6 mW (64.4 mW in the memories) | sign-off `ir`, `power` |
| DRC, LVS, routing | clean | clean, 0 router markers (DRC on 55 of 273 windows) | sign-off `drc`, `lvs`, `routing` |
| equivalence | routed netlist equal to the RTL, scan held off | EQUIVALENT | `make equivalence-final`, sign-off `equiv`, `rtl` |
| gate simulation | every bench run on the synthesized and the routed netlist | 20 of 20 | sign-off `gatesim` |
| scan chains | 16 chains, 15 on `clk`, one on `ring_clk` | 15 of 705 or 706 flops, one of 178; every bit shifts through | `make scan-shift` |
| control outputs after reset | none unknown | none unknown (8 outputs) | `make reset-x` |
| clock tree | (sign-off: slew 60 ps at TT, port registers within 50 ps) | `clk` insertion 174.8 to 197.2 ps at SS, skew 19.8 ps over the registers and 22.4 ps with the memories | `make figures`, sign-off `clocks` |
| pre-route layer R and C, M2 to M7 | within 5% of the kit's extraction | within 0.88% | `make correlation` |
| estimated against extracted wire delay | median within 10%, short and long nets apart | +3.2% short (162,068 arcs), +5.7% long (174 arcs) | `make correlation` |
| post-route against post-CTS slack | median over the 500 worst endpoints no more than 25 ps worse | 5.0 ps better | `make correlation` |
| copy rate | one line in six cycles at 64 entries (8.3 at 48 by the same relation) | **9.59 cycles a line** at 48 entries (7.26 at 64) | bench run `test=workload` |
| coverage | 90% of lines and branches | 99.5% of lines, 99.5% of branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | sign-off `mutants` |
| views | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC, pin order | all written and read back, 8 of 8 parts, shift models at SS and FF within 0.49 ps of the flat block at every scan port; 21 bad views fail | `make views-check`, `make views-cases` |

## Release 1.2

Release 1.2 is commit `3d6f3f6`. It keeps the RTL, constraints, outline, grid and wire estimate of
release 1.1 (commit `2703500`). What changed:

- The long nets get a range of routing layers. After global placement, every net whose driver's
  distance to its farthest load, times the resistance of M3 (31.3 ohm/um, the most resistive signal
  layer), reaches the driver's drive resistance, gets M6 and M7, which the router keeps to in its
  repairs and in global and detailed routing, and which the nets behind new buffers take over: 476
  nets, 388 of them memory outputs. Their wire lies 98% on M6 and M7, against 39% before, so the
  estimate before routing and the routes agree on their layers. doc/correlation.rst (Layer ranges)
  derives the rule and the range and gives what they did.
- With the ranges the flow's estimate meets both classes of the wire-delay figure (+3.2% and +5.7%),
  and the pending row is closed. The fifth estimate, the router's estimate from the kit's extraction
  rules with the ranges, was scored on this layout and on a second trial layout built with it in the
  flow; its worse class errs more (-11.1% and -9.6% on short arcs) than the derived estimate's (+5.7%
  and +7.1%), so the flow keeps the derived estimate by the rule of doc/correlation.rst.
- The correlation check gives every layout's ranges to its estimate, and two new bad cases fail as
  they should.
- Setup at SS fell from +49.8 to +23.4 ps and hold at FF from +10.4 to +7.9 ps, both met; the run record
  gives the causes (runs/2026-12-22-release-1.2.rst). The drop and power hold within a few tenths, the
  clock trees within 2 ps, and the views' checks pass, the shift models within 0.49 ps of the block.

| item | state |
|---|---|
| sign-off run | `SIGNOFF PASS`: 28 checks pass |
| `signoff run --release` | `SIGNOFF PASS`: 29 checks pass, the record of runs/signoff.csv among them |
| own checks | all pass |
| wire-delay correlation | closed: +3.2% short, +5.7% long |
| copy rate | open, 9.59 cycles a line at 48 entries |
| signed off | `SIGNOFF PASS` from the sign-off command, with the flow figures holding on the same run; the copy rate stays open |

The sign-off `rtl` check notes that 5 of its 34,642 compare points (`u_tracker.channel_room_q`) rest
on 20,000 random cycles rather than a proof. The project's own proof of the routed netlist
(`make equivalence-final`) ended EQUIVALENT with a checked certificate, comparing all 596 outputs and
1,784 memory pins with the registers free and no point open, skipped or broken. It therefore covers
those five registers in full at every output and memory pin they reach, though not register by
register, with `scan_en` held at 0 and the reference started in whichever state the proof needs.

## RTL freeze and outline

The RTL was frozen at commit `11e154b`. It has changed once since, at commit `089f6a1`, for the
copy rate (review row DR-24, reason named in the commit). The outline is fixed with it:

| item | figure |
|---|---|
| die | 202.716 x 128.520 um, 26,053.1 um2 (sign-off goals on area, width and height) |
| core | 198.396 x 124.200 um, 24,640.8 um2 |
| memories | 12, 6,061.6 um2 |

A later change of the RTL needs its reason from a report, a review row or a failing test.

## Open items

Each item stands in signoff/pending with its figure and cause.

- Copy rate, 9.59 cycles a line at 48 tracker entries. The requirement reads one copied line per
  six cycles at 64 entries, over a 200-cycle DRAM round trip with half the entries forming the copy
  window, which gives one in 8.3 at 48 by the same relation. A copy entry lives 227.9 cycles: 208.4 on
  the read at the port (the round trip and 8.3 cycles of the bench's memory model), 8.7 on the copy
  read's specified path, and 10.8 on the write side; the one removable cause was removed (DR-24).
  At 64 entries the bench measures 7.26.

The wire-delay correlation, open since the first routed run, is closed by release 1.2. Five estimates
were tried: the layer average, one from global routes, the derived estimate, the router's estimate
from the kit's extraction rules, and that estimate with the layer ranges. The flow uses the derived
estimate with the layer ranges of the long nets (doc/correlation.rst).

Weaknesses that no check fails on: the one surviving mutant inverts a compaction term that only a
hash row with nine or more pivots reaches, which the specification leaves undefined. The DRC deck
runs on 55 of the die's 273 windows, as the sign-off command draws them. The memories have typical
timing views only, so their paths, power, drop and the views' timing through them are estimates. The
scan shift simulation runs without delays and with both clocks in phase, so it does not see hold on
the chain links, which timing covers. The reset check sees only the eight control outputs. The ECO
stage repairs on global-route estimates, which are coarser than extraction (with a forced setup target
it ended 10 ps below where it started), and the result is held to extraction afterwards. The shift
models are compared with the flat block only at the scan ports, at one point of each table and on
each port's worst edge, and there is no shift model at TT. The models' clock-to-output arcs carry no
derate, so the top's own cell derates apply to them. The drop is 1.2 mV under its limit on VDD, and
hold at FF 7.9 ps over it. The long class of the wire-delay figure now holds 174 arcs, all on nets
with a range; the derived estimate meets it because the router estimates those nets on the range's
layer values, and its net capacitance on them is 25% high. The figures of what the ranges did to
wire length, global-route usage and the paths from the memories come from sessions outside the
committed scripts. Setup slack moves by tens of picoseconds between layouts of the same netlist as
the repairs take another course (+49.8 ps on release 1.1, +23.4 ps here, on paths without a ranged
net).

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design, bench, mutant and
coverage checks beside the technology setup and its self-test, synthesis, floorplan and placement
with the scan chains, the check of the placed design against the floorplan, channel and scan
targets with its bad cases, the equivalence proof of the synthesized netlist, the early sign-off
run on the placed DEF, and the bench's runs in the four-state simulator.

`make signoff` rebuilds the block from a clean checkout to GDS and its views, runs the whole
sign-off (`signoff run signoff/partitioner.toml --record`, which writes runs/signoff.csv) and then
the project's own checks of the routed block: channels, equivalence-final, scan-shift, reset-x,
cells, figures, correlation and views-check. Every step runs, and the target fails if any of them
failed. It took 55 minutes on 8 threads for release 1.2, in up to 30 GB.

| target | what it does |
|---|---|
| `make tech`, `make tech-check` | technology setup from the installed kit into build/tech, and its self-test |
| `make synth`, `make floorplan`, `make place` | the flow stages up to placement and scan stitching, each saving its database and DEF |
| `make cts`, `make route`, `make eco`, `make gds` | clock trees with setup and hold repair, routing with extraction, the repair round on the routed database with fillers and extraction, and the GDS |
| `make views`, `make views-check`, `make views-cases` | the views for integration, their check, and the bad views that must fail it |
| `make check`, `make check-cases` | floorplan, channel and scan targets on the placed design, and the bad cases that must fail |
| `make channels` | the M7 channels on the routed layout |
| `make equivalence`, `make equivalence-final` | equivalence of the synthesized and of the routed netlist with the RTL |
| `make scan-shift`, `make reset-x`, `make gate-cases` | scan shift and reset simulations of the routed netlist, and their bad cases |
| `make cells`, `make figures`, `make layout-cases` | cell lists, utilization and clock figures of the layout, and their bad cases |
| `make correlation`, `make correlation-cases` | the correlation report (its tables in doc/correlation.rst) and its bad cases |
| `make correlation-record RECORD=NAME RECORD_COLUMN=TITLE` | the correlation figures of another estimate or routed layout, kept as a column of the report |
| `make wire-estimate ESTIMATE_RUN=NAME` | a new wire estimate from the build's routed layout |
| `make early` | `signoff run --early` on the placed DEF |
| `make bench` | `signoff run --only lock,design,bench` |
| `make signoff` | everything above that judges the routed block, from a clean checkout |
| `make sim` | every bench run in the four-state simulator |
| `make model` | the Murphi models (about 15 minutes, outside CI; needs the Debian packages rumur and gcc) |
| `make picture` | doc/images/layout.png |

`make BLOCK=NAME` builds another block from blocks/NAME with the same library (doc/flow.rst).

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
| flow/lib/ | the stage library: setup, floorplan, scan flop swap, placement with the long nets' layer ranges, clock tree, routing, ECO, views, stream and picture |
| flow/tech/ | the technology setup that every block inherits, its checks, and the wire estimate |
| blocks/partitioner/ | the block's own settings, macros, M7 channels, pins, grid, scan chain plan and ECO targets |
| checks/, tests/cases/ | the project's own checks of the placed and routed block and of the views, and their bad cases |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review, protocol models, technology setup, flow reference, layout, integration notes, correlation report |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | tool command lines, synthesis script and versions |
