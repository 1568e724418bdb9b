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

The routed block of release 1.3 (run 2026-12-23-release-1.3, commit `db7a901`): hash and region
tables against the west and east edges, the copy buffers and channel queues in the south band, the
clock wires, the 36 M7 channels kept for the top (shaded), and the 87 groups of spare cells (boxed).

**Status: release 1.3 at commit `db7a901`, SIGNOFF PASS.** `make signoff` on a clean checkout of
`db7a901` gave `SIGNOFF PASS partitioner: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`, and every own check of the routed block passed, the spare check among them;
`signoff run --release` on the same build gave `SIGNOFF PASS partitioner: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`. The block carries 87 groups of spare cells for metal-only
changes. The metal-only ECO stage is rehearsed on the release's routed database: the one-gate,
spare-flop and control (an 8-bit compare) changes are made, proved against their changed RTL and pass
every sign-off check of their configuration (run 2026-12-23-eco-timed-rehearsals, stage at commit
`bc27a83`). The sign-off DRC has drawn all 273 windows of the die over 60 draws of the release build
(61 runs), all clean (run 2026-12-23-release-1.3-drc-draws). Open: the copy rate (9.59 cycles a line,
in signoff/pending).

## Targets and results

Every figure comes from run 2026-12-23-release-1.3 (runs/runs.rst): `make signoff` on a clean
checkout of commit `db7a901`, the sign-off command's whole run (both modes, SS, TT and FF, extracted
parasitics) and the project's own checks of the same layout. The metal-only ECO row comes from run
2026-12-23-eco-timed-rehearsals and the DRC row's draws from run 2026-12-23-release-1.3-drc-draws,
both on that build. The commits after `db7a901` change the metal-only ECO stage (which the release
run does not read), one case of the spare check, the run scripts, the tools' notes, documents, run
records, runs/signoff.csv and signoff/pending; no RTL, constraint or setting of the release's layout
flow.

| target | specification | measured | check |
|---|---|---|---|
| core clock, func | 1.0 GHz at SS with 5% OCV | setup slack +50.5 ps, TNS 0 (extracted) | sign-off `slack` |
| hold | met at FF, 8 ps uncertainty | +10.6 ps at FF, +27.6 ps at SS | sign-off `slack` |
| scan shift mode | 10 ns, every port 3.0 ns | setup +737 ps, hold +10.6 ps | sign-off `slack` |
| throughput | at least 2.0 requests a cycle (`bench_requests_per_cycle`) | 2.0000 | bench run `test=workload` |
| port to queue write, uncontended | at most 7 cycles | held on every uncontended request of every run | bench check `latency` |
| copier under reads of its issue line | at most one lost cycle a line | held | bench check `hot_issue_line` |
| size | about 50,000 cells, ceiling 100,000 | 50,727 synthesized, 60,742 placed (1,740 of them spares) | sign-off `size` |
| SLVT share | at most 32% of cells | 1.92%, spares counted | `make cells` |
| cell lists | no cell outside the production, clock-tree and hold-buffer lists | none outside; 399 clock-tree cells, 2,202 hold buffers | `make cells` |
| outline | frozen at 202.716 x 128.520 um | held | sign-off `goals` |
| utilization | 52% at the start | 52.0% at the floorplan, 58.9% routed | `make floorplan`, sign-off `placement` |
| M7 reservation | a third of the M7 tracks, in channels free of block metal | 36 channels, 1,080 usable tracks of 3,167 (at least 1,056), no block shape in a channel | `make channels`, `make check` |
| static IR drop | 2.5% on each rail, 5 mW a memory | 2.33% on VDD (16.3 mV), 1.98% on VSS (13.9 mV), at 83.6 mW (64.4 mW in the memories) | sign-off `ir`, `power` |
| DRC, LVS, routing | clean | clean, 0 router markers (DRC: all 273 windows drawn over 60 draws, all clean; run 2026-12-23-release-1.3-drc-draws) | sign-off `drc`, `lvs`, `routing` |
| spare cells | a plan's mix, about 1 to 2%, every cell within a stated distance of each type | 87 groups, 1,740 cells (2.86% of the cells), 163.6 um2 (1.96% of the area); every standard cell within 16.8 to 18.3 um of each type, against 25 um, and four groups or more within reach of 88.8% of the cells; inputs tied, outputs open, off the chains | `make spares` |
| metal-only ECO | a scripted stage, rehearsed on three changes with frozen base layers, equivalence, timing, DRC and LVS | one gate: 4 spares, 32 nets (21 of them neighbours cleared of router markers), 77 um of wire; spare flop: 4 spares, 9 nets, 48 um; control (8-bit compare): 29 spares, 82 nets (21 neighbours), 576 um, setup at SS +61.1 ps through the patch at sign-off, largest spare input slew 282 ps (limit 320); each EQUIVALENT to its changed RTL and 14 of 14 sign-off checks passing | the targets of `make eco-rehearsals`, each case on its own checkout of `bc27a83` (run 2026-12-23-eco-timed-rehearsals) |
| equivalence | routed netlist equal to the RTL, scan held off | EQUIVALENT | `make equivalence-final`, sign-off `equiv`, `rtl` |
| gate simulation | every bench run on the synthesized and the routed netlist | 20 of 20 | sign-off `gatesim` |
| scan chains | 16 chains, 15 on `clk`, one on `ring_clk` | 15 of 705 or 706 flops, one of 178; every bit shifts through | `make scan-shift` |
| control outputs after reset | none unknown | none unknown (8 outputs) | `make reset-x` |
| clock tree | (sign-off: slew 60 ps at TT, port registers within 50 ps) | `clk` insertion 177.5 to 195.7 ps at SS over the registers, skew 18.2 ps; memories 182.5 to 200.3 ps, 22.8 ps with them | `make figures`, sign-off `clocks` |
| pre-route layer R and C, M2 to M7 | within 5% of the kit's extraction | within 0.88% | `make correlation` |
| estimated against extracted wire delay | median within 10%, short and long nets apart | +4.0% short (161,888 arcs), +3.9% long (215 arcs) | `make correlation` |
| post-route against post-CTS slack | median over the 500 worst endpoints no more than 25 ps worse | 32.5 ps better | `make correlation` |
| copy rate | one line in six cycles at 64 entries (8.3 at 48 by the same relation) | **9.59 cycles a line** at 48 entries (7.26 at 64) | bench run `test=workload` |
| coverage | 90% of lines and branches | 99.5% of lines, 99.5% of branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | sign-off `mutants` |
| views | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC, pin order | all written and read back, 8 of 8 parts, shift models at SS and FF within 0.57 ps of the flat block at every scan port; 21 bad views fail (`make views-cases` on the release build) | `make views-check`, `make views-cases` |

## Release 1.3

Release 1.3 is commit `db7a901`. It keeps the RTL, constraints, outline, pins, grid and wire
estimate of release 1.2 (commit `3d6f3f6`). What changed:

- Spare cells. Placement puts down 87 groups on an 18.9 x 15.12 um grid right after the chains are
  stitched, each a tie-low cell, 18 gates (two inverters, a buffer, three NAND2, two NOR2, two AOI21,
  OAI21, AOI22, three OAI22, AO22, XOR2 and XNOR2) and a scan flop, inputs tied, outputs open, kept
  from every repair. doc/layout.rst (Spare cells) derives the mix from the control registers' cones
  mapped onto the spare types (`make spare-mix`), the share and the spacing. `make spares` checks the
  routed layout against the plan, and its cases fail as they should. The scan trace and the placed
  check count the spare flops apart from the chains.
- The cause of release 1.2's worst path is fixed in the flow: the setup repairs before detailed
  routing change only cells of failing paths (tools/setup_repair.tcl; Layout, Clock trees), where the
  router's default sized every cell for slack and area and turned the issue counter's SLVT and LVT cells
  into RVT. The counter's worst endpoint now has +125.9 ps.
- A metal-only ECO stage (`make metal-eco ECO_CHANGE=...`, doc/flow.rst, Metal-only ECO) with three
  rehearsal changes under tests/cases/eco, their sign-off configurations and the stage's bad cases.
- A first candidate of release 1.3 (commit `dc50769`, run 2026-12-22-release-1.3) had a sparser spare
  plan (68 groups of 14 spares, 1.22% of the area) and the old repair setting. On it the control
  rehearsal found no free NOR2 and XOR2 within reach of its compare (run 2026-12-23-eco-rehearsals),
  so the plan was made denser, and the candidate is superseded.
- The figures against release 1.2: setup at SS +50.5 ps (from +23.4), hold at FF +10.6 ps (from
  +7.9), power 83.63 mW (from 83.57), drop unchanged on VDD and 1.98% on VSS (from 1.91%, a larger
  memory clock buffer); runs/2026-12-23-release-1.3.rst gives the before-and-after table with causes.

| item | state |
|---|---|
| sign-off run | `SIGNOFF PASS`: 28 checks pass |
| `signoff run --release` | `SIGNOFF PASS`: 29 checks pass, the record of runs/signoff.csv among them (17 of 17) |
| own checks | all pass, the spare check among them |
| spare cells | closed: 87 groups, reach 18.3 um against 25 |
| worst path of release 1.2 | closed: cause written down and fixed in the flow |
| metal-only ECO rehearsals | closed: one gate, spare flop and control signed off |
| DRC on every window | closed: 273 of 273 windows drawn, all clean |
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

The copy rate stands in signoff/pending with its figure and cause; every item of release 1.3's scope is
done.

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
hash row with nine or more pivots reaches, which the specification leaves undefined. The sign-off DRC
runs on 55 of the die's 273 windows a run, as the sign-off command draws them; the windows of the
release that draws reached are listed in run 2026-12-23-release-1.3-drc-draws. The memories have typical
timing views only, so their paths, power, drop and the views' timing through them are estimates. The
scan shift simulation runs without delays and with both clocks in phase, so it does not see hold on
the chain links, which timing covers. The reset check sees only the eight control outputs. The ECO
stage repairs on global-route estimates, which are coarser than extraction (with a forced setup target
it ended 10 ps below where it started), and the result is held to extraction afterwards; its repair
round on the routed database still sizes cells for slack and area together (607 cells on this
release), within its 15 ps margin. The shift models are compared with the flat block only at the scan
ports, at one point of each table and on each port's worst edge, and there is no shift model at TT.
The models' clock-to-output arcs carry no derate, so the top's own cell derates apply to them. The
drop is 1.2 mV under its limit on VDD. The long class of the wire-delay figure holds 215 arcs, all on
nets with a range; the derived estimate meets it because the router estimates those nets on the
range's layer values, and its net capacitance on them is 23% high. The figures of what the ranges did
to wire length, global-route usage and the paths from the memories come from sessions outside the
committed scripts. Setup slack moves by tens of picoseconds between layouts of the same netlist as the
repairs take another course (+49.8 ps on release 1.1, +23.4 ps on release 1.2, +50.5 ps here). The
issue counter's increment is still a ripple carry from synthesis; with its flavours kept it has
+125.9 ps. The metal-only ECO stage's proof against the changed RTL reads a copy of the ECO netlist in
which a used spare flop is renamed to its register (the proof found no relation for the spare's own
name), and its proof of a difference from the unchanged design pairs registers by name and shows one
simulated witness, not a trace from reset. Its estimate of the spares near one place (five groups on
this grid) is coarser than the layout's assignment, which is what decides, and a rehearsal's routing
may reroute neighbouring nets beside the touched ones to clear the router's markers, which stays
metal-only but moves those nets' wires. The stage times its spare assignment in trials on
estimated wires, which read the control patch's worst tap 35 to 90 ps of slew lower than its routed
extraction did; its slew target (150 ps) was set on that case, so a later patch with many taps on
weak drivers may route over the limit, which the sign-off's electrical check then fails. The spare mix
follows the control cones mapped onto the spare types as a whole; a patch of a few gates uses NAND2, NOR2, AOI21 and inverters more, and OAI22 less.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design, bench, mutant and
coverage checks beside the technology setup and its self-test, synthesis, floorplan and placement
with the scan chains, the check of the placed design against the floorplan, channel and scan
targets with its bad cases, the equivalence proof of the synthesized netlist, the early sign-off
run on the placed DEF, and the bench's runs in the four-state simulator.

`make signoff` rebuilds the block from a clean checkout to GDS and its views, runs the whole
sign-off (`signoff run signoff/partitioner.toml --record`, which writes runs/signoff.csv) and then
the project's own checks of the routed block: channels, spares, equivalence-final, scan-shift,
reset-x, cells, figures, correlation and views-check. Every step runs, and the target fails if any of
them failed. It took 23.0 minutes on 8 threads for release 1.3 (55 for release 1.2, on a busier
machine).

| target | what it does |
|---|---|
| `make tech`, `make tech-check` | technology setup from the installed kit into build/tech, and its self-test |
| `make synth`, `make floorplan`, `make place` | the flow stages up to placement and scan stitching, each saving its database and DEF |
| `make cts`, `make route`, `make eco`, `make gds` | clock trees with setup and hold repair, routing with extraction, the repair round on the routed database with fillers and extraction, and the GDS |
| `make views`, `make views-check`, `make views-cases` | the views for integration, their check, and the bad views that must fail it |
| `make check`, `make check-cases` | floorplan, channel and scan targets on the placed design, and the bad cases that must fail |
| `make channels` | the M7 channels on the routed layout |
| `make spares`, `make spares-cases` | the spare cells of the routed layout against their plan, and the bad layouts that must fail it |
| `make spare-mix` | the control registers' cones counted by family and mapped onto the spare types, the spare mix's input |
| `make metal-eco ECO_CHANGE=DIR`, `make eco-differs`, `make eco-proof-jobs`, `make eco-signoff`, `make eco-cases`, `make eco-rehearsals` | the metal-only ECO stage on the routed release (needs the PyPI package python-sat), its proof of a difference from the release, its proof against the changed RTL, its sign-off configuration, its bad cases, and the three rehearsals in turn |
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
| `make picture` | doc/images/layout.png, with the spare groups boxed |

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
