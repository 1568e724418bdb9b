# Kingbird-AMU instance address partitioner

The partitioner is the GPU memory front end of one 16-channel LPDDR5X memory side. It takes two
request streams from the crossbar, maps each 128-byte line through the color of its region to a
channel, bank group, bank, row and column, and issues the commands on four command buses. A
migration copier moves one region at a time to a new color and frame while traffic continues,
and a hazard tracker keeps demand traffic and copies of the same line apart. The tables are
loaded over a register ring on its own clock. The block is one flat ASAP7 level, `partitioner`,
with 12 SRAM macros, in two speed grades at SS (0.63 V, 100 C), 1.0 GHz and 1.1 GHz, which share one
routed layout. It is the lead block of the chip's flow:
the flow library, its ASAP7 technology setup and the block's views for integration are delivered
with it.

![routed block](doc/images/layout.png)

The routed block of release 1.5 (run 2026-12-24-release-1.5, commit `93d1980`): hash and region
tables against the west and east edges, the copy buffers and channel queues in the south band, the
supply straps, the 36 M7 channels kept for the top (shaded), and the 87 groups of spare cells (boxed).

**Status: release 1.5 at commit `93d1980`, SIGNOFF PASS at both grades on one layout.** `make signoff`
on a clean checkout of `93d1980` built the layout once, against the fast grade's constraints, and gave
`SIGNOFF PASS partitioner: 28 passed` (1.0 GHz) and `SIGNOFF PASS partitioner_fast: 28 passed` (1.1 GHz),
each with `not applicable: frozen, antenna, rebuilt, levels, faults, record`, and every own check of
the routed block passed. `signoff run --release` on the same build gave `SIGNOFF PASS ... 29 passed`
for both. Release 1.5 mends three reset defects of release 1.4 (design review DR-41 to DR-43). Open: the
copy rate (9.59 cycles a line, in tb/pending) and the 20 DRC windows that no draw of this layout
reached (run 2026-12-24-drc-draws).

## Targets and results

Every figure comes from run 2026-12-24-release-1.5 (runs/runs.rst): `make signoff` on a clean checkout
of commit `93d1980`, the sign-off command's whole run of both configurations (both modes, SS, TT and
FF, extracted parasitics) on the one routed layout, and the project's own checks of that layout. The
commits after `93d1980` change the metal-only ECO stage's scripts (not read by the release run), the
run records, runs/signoff.csv, doc/correlation.rst's tables, the integration notes, the flow document,
the picture and this file, and add the bench check `beat_rate` with two bench cases and the
specification's wording of the beat gap; the sign-off command's bench, coverage, mutants and gatesim
checks were run again with that bench on the same build (run 2026-12-24-bench-beat-rate), with the
same figures.

| target | specification | 1.0 GHz (`partitioner`) | 1.1 GHz (`partitioner_fast`) | check |
|---|---|---|---|---|
| core clock, func | 1.0 GHz and 1.1 GHz at SS with 5% OCV, 3% setup uncertainty | setup +101.3 ps, TNS 0 | setup +13.1 ps, TNS 0 | sign-off `slack` |
| hold | met at FF, 8 ps uncertainty | +9.9 ps at FF, +32.2 ps at SS | the same | sign-off `slack` |
| scan shift mode | 10 ns, every port 3.0 ns | setup +672 ps, hold +9.9 ps | the same | sign-off `slack` |
| crossings | bounded at 909 ps in both modes | held | held | sign-off `sdc`, `constrained` |
| throughput | at least 2.0 requests a cycle (`bench_requests_per_cycle`) | 2.0000 in a workload whose two ports never present one line in the same cycle (port 0 even lines, port 1 odd); 1.9999 with random lines on both ports (`make workload-random-lines`, in the simulator, where the default workload also gives 2.0000) | the same RTL and bench | bench run `test=workload` |
| port to queue write, uncontended | at most 7 cycles | held on every uncontended request of every run | the same | bench check `latency` |
| copier under reads of its issue line | at most one lost cycle a line | held | the same | bench check `hot_issue_line` |
| size | about 50,000 cells, ceiling 100,000 | 52,132 synthesized (release 1.4: 51,349, +1.5%), 62,230 placed (1,740 of them spares) | the same | sign-off `size` |
| SLVT share | at most 32% of cells | 1.25%, spares counted | the same | `make cells` |
| cell lists | no cell outside the production, clock-tree and hold-buffer lists | none outside; 565 clock-tree cells, 2,910 hold buffers | the same | `make cells` |
| outline | frozen at 202.716 x 128.520 um | held | held | sign-off `goals` |
| utilization | 52% at the start | 52.0% at the floorplan, 59.2% routed | the same | `make floorplan`, sign-off `placement` |
| M7 reservation | a third of the M7 tracks, in channels free of block metal | 36 channels, 1,080 usable tracks of 3,167 (at least 1,056), no block shape in a channel (0 of 42,254) | the same | `make channels`, `make check` |
| power (TT, workload) | 5 mW a memory at 1.0 GHz, 5.5 mW at 1.1 GHz | 83.61 mW (64.4 mW in the memories) | 91.62 mW | sign-off `power` |
| static IR drop | 2.5% on each rail | 1.28% on VDD (9.0 mV), 1.32% on VSS (9.2 mV) | 1.41% on VDD (9.9 mV), 1.45% on VSS (10.2 mV) | sign-off `ir` |
| DRC, LVS, routing | clean | clean, 0 router markers; DRC on 188 of the 273 windows over nine draws | the same layout | sign-off `drc`, `lvs`, `routing` |
| spare cells | a plan's mix, about 1 to 2%, every cell within a stated distance of each type | 87 groups, 1,740 cells; every standard cell within 16.7 to 19.5 um of each type, against 25 um; inputs tied, outputs open, off the chains | the same | `make spares` |
| metal-only ECO | a scripted stage, rehearsed with frozen base layers, equivalence, timing, DRC and LVS | on this release with the stage of commit `df79f5e` (run 2026-12-24-eco-path-moves): one_gate, flop and control pass 14 of 14 checks of their configuration and are EQUIVALENT to their changed RTL; control has setup +62.1 ps at SS; `make eco-cases` 4 of 4 | not rehearsed | the targets of `make eco-rehearsals` |
| equivalence | routed netlist equal to the RTL, scan held off | EQUIVALENT | the same | `make equivalence-final`, sign-off `equiv`, `rtl` |
| gate simulation | every bench run on the synthesized and the routed netlist | 20 of 20 | 20 of 20 | sign-off `gatesim` |
| scan chains | 16 chains, 15 on `clk`, one on `ring_clk` | 15 of 705 or 706 flops, one of 178; every bit shifts through | the same | `make scan-shift` |
| control outputs after reset | none unknown | none unknown (8 outputs) | the same | `make reset-x` |
| clock tree | (sign-off: slew 60 ps at TT, port registers within 5% of the period) | `clk` insertion 177.2 to 206.5 ps at SS over the registers, skew 29.4 ps; memories 194.8 to 219.8 ps; port registers within 10.9 ps of the mean | the same, within 45.45 ps allowed | `make figures`, sign-off `clocks` |
| pre-route layer R and C, M2 to M7 | within 5% of the kit's extraction | within 0.88% (measured on the fast grade's layout) | | `make correlation` |
| estimated against extracted wire delay | median within 10%, short and long nets apart | +4.9% short (162,047 arcs), +7.5% long (162 arcs) | | `make correlation` |
| post-route against post-CTS slack | median over the 500 worst endpoints no more than 25 ps worse | 6.0 ps better (at 909 ps) | | `make correlation` |
| copy rate | one line in six cycles at 64 entries (8.3 at 48 by the same relation) | **9.59 cycles a line** at 48 entries (7.26 at 64) | the same cycles | bench run `test=workload` |
| coverage | 90% of lines and branches | 99.5% of lines, 99.5% of branches | the same | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | the same | sign-off `mutants` |
| views | GDS, LEF, Liberty at SS, TT and FF for each grade, netlists, SPEF, SDC of each mode and grade, pin order | all written and read back, 8 of 8 parts, both grades' periods and models; shift models at SS and FF within 0.50 ps of the flat block at every scan port | the same views, `partitioner_fast_*` | `make views-check`, `make views-cases` |

## Release 1.5

Release 1.5 is commit `93d1980`. It keeps the ports, outline, pins, memories, technology setup, flow
settings and the cycle counts of normal operation of release 1.4 (commit `31de027`), and mends three
reset defects, each named by a bench check that fails on release 1.4 (design review DR-41 to DR-43):

- a core reset between the hazard tracker's grant of a copier table access and the access wrote the
  bridge's last ring access into a region entry or hash row (checks `table_kept`, `migration_lines`).
  The copier's table request follows its phase alone.
- a request port took a transfer at the second edge of a core reset (check `reset_ready`).
  `request_ready` is gated by the core reset.
- after a one-cycle ring reset that cut a read, the next read was answered with the cut read's data
  (check `cut_read`). The node stays busy for two ring cycles after a ring reset that cut an access.

The specification, interface and integration notes say at which edge each port is seen low in a core
reset. The layout is new (6_final.def sha256 755c415408dd), so the top takes every view anew. Its
figures against release 1.4 are in run 2026-12-24-release-1.5: setup at SS +101.3 and +13.1 ps (1.0
and 1.1 GHz), hold at FF +9.9 ps, 783 more synthesized cells and 1,088 more hold buffers. Run
2026-12-24-growth-trace traces both: the mends moved synthesis's timing-driven mapping (buffers on
the map pipelines' stage 1 requests and on the copy write data), and the layout's clock tree has
smaller leaves and 11.4 ps more skew, which the hold repairs pay for on scan links and ports.

| item | state |
|---|---|
| sign-off run, both grades | `SIGNOFF PASS`: 28 checks pass in each |
| `signoff run --release`, both grades | `SIGNOFF PASS`: 29 checks pass in each, the record of runs/signoff.csv among them (17 of 17) |
| own checks | all pass |
| reset defects DR-41 to DR-43 | closed: each check fails on release 1.4 and passes here, and its bench case fails (9 of 9 caught) |
| beat rate of a copy write (DR-37) | closed after the release by bench check `beat_rate` (commit `c3668fa`): bench, coverage, mutants and gatesim pass again on this layout's build with it (run 2026-12-24-bench-beat-rate), and `make bench-cases` catches 11 of 11 |
| metal-only ECO on this layout | closed after the release: with the stage's path moves and taps (commit `df79f5e`) all three rehearsals pass their configurations at 1.0 GHz (run 2026-12-24-eco-path-moves) |
| DRC draws on this layout | 43 runs, all clean; 253 of 273 windows drawn, 20 at the die's edges not drawn (run 2026-12-24-drc-draws) |
| copy rate | open, 9.59 cycles a line at 48 entries |
| signed off | `SIGNOFF PASS` at both grades from the sign-off command, with the flow figures holding on the same run; the items above stay open |

## RTL freeze and outline

The RTL was frozen at commit `11e154b`. It has changed three times since: at commit `089f6a1`, for the
copy rate (review row DR-24), at commit `219e0ba`, for the fast grade (review rows DR-30 and DR-35
to DR-40), and at commit `cf5fae2`, for the reset defects that the bench checks of commit `5d5ee69`
show (review rows DR-41 to DR-43); each commit names its reason. The outline is fixed with it:

| item | figure |
|---|---|
| die | 202.716 x 128.520 um, 26,053.1 um2 (sign-off goals on area, width and height) |
| core | 198.396 x 124.200 um, 24,640.8 um2 |
| memories | 12, 6,061.6 um2 |

A later change of the RTL needs its reason from a report, a review row or a failing test.

## Open items

The copy rate stands in tb/pending with its figure and cause. tb/pending stays locked; the testbench
and the reference model are not.


- DRC on every window of release 1.5: 43 draws (the release run's and 42 seeds), all clean, reached
  253 of the 273 windows. The 20 others, at the die's edges, are listed by run 2026-12-24-drc-draws.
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
runs on 55 of the die's 273 windows a run, as the sign-off command draws them; the draws of release
1.5 are in run 2026-12-24-drc-draws. The memories have typical
timing views only, so their paths, power, drop and the views' timing through them are estimates. The
scan shift simulation runs without delays and with both clocks in phase, so it does not see hold on
the chain links, which timing covers. The reset check sees only the eight control outputs. The ECO
stage repairs on global-route estimates, which are coarser than extraction (with a forced setup target
it ended 10 ps below where it started), and the result is held to extraction afterwards; its repair
round on the routed database still sizes cells for slack and area together (607 cells on release 1.3), within its 15 ps margin. The shift models are compared with the flat block only at the scan
ports, at one point of each table and on each port's worst edge, and there is no shift model at TT.
The models' clock-to-output arcs carry no derate, so the top's own cell derates apply to them. The control mutant that shortens the ring slave's drain after a cut access from two
ring cycles to one survives. The second cycle matters only where the core acknowledges a cut access
more than about one ring cycle late, which the bench cannot bring about at the specified clocks
without overlapping the resets, and without it the node serves that access correctly. The throughput
workload's lines come from pools of up to 512 a region, so with `+random_lines` the ports seldom
meet on one line, and the collide run, not this figure, measures same-line pairs. The bench drives zero data on a request port whose valid is
low, while a free ingress entry now follows the port's data, so the power figures understate that
toggling (DR-40). The worst hold path at FF (+9.9 ps, a scan link in the bridge) lies above the routed repair's 5 ps
target but below the 10 ps margin of the tree stage's repair. The ECO rehearsals are signed off at 1.0 GHz only, so a metal-only change on the fast grade needs a
patch timed and signed off at 1.1 GHz; the control patch reads -53.3 ps at 909 ps in the stage's own
timing (run 2026-12-24-eco-path-moves). The stage's path moves and taps follow the worst-slack path
only, not the net of the worst slew, and their trials read 1 to 46 ps better than the routed
extraction. The bench check `table_kept` reads back only the table words
that the bench wrote, and its sweep of reset offsets was set at the bench's clock phases. The long class of the wire-delay figure holds 162 arcs, 145 of
them from memories (run 2026-12-24-release-1.5); the derived estimate meets it because the router
estimates the nets with a range on the range's layer values, and its net capacitance on the long
arcs is 22.6% high. The figures of what the ranges did
to wire length, global-route usage and the paths from the memories come from sessions outside the
committed scripts. Setup slack moves by tens of picoseconds between layouts of the same netlist as the
repairs take another course (+49.8 ps on release 1.1, +23.4 ps on release 1.2, +50.5 ps on release 1.3). The
issue counter's increment is still a ripple carry from synthesis; with its flavours kept it had
+125.9 ps on release 1.3 (run 2026-12-23-release-1.3). The metal-only ECO stage's proof against the changed RTL reads a copy of the ECO netlist in
which a used spare flop is renamed to its register (the proof found no relation for the spare's own
name), and its proof of a difference from the unchanged design pairs registers by name and shows one
simulated witness, not a trace from reset. Its estimate of the spares near one place (five groups on
this grid) is coarser than the layout's assignment, which is what decides, and a rehearsal's routing
may reroute neighbouring nets beside the touched ones to clear the router's markers, which stays
metal-only but moves those nets' wires. The stage times its spare assignment in trials on
estimated wires, which read the control patch's worst tap 35 to 90 ps of slew lower than its routed
extraction did; its slew target was set on that case, so a later patch with many taps on
weak drivers may route over the limit, which the sign-off's electrical check then fails. The spare mix
follows the control cones mapped onto the spare types as a whole; a patch of a few gates uses NAND2, NOR2, AOI21 and inverters more, and OAI22 less.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design, bench, mutant and
coverage checks beside the technology setup and its self-test, synthesis, floorplan and placement
with the scan chains, the check of the placed design against the floorplan, channel and scan
targets with its bad cases, the equivalence proof of the synthesized netlist, the early sign-off
run of both configurations on the placed DEF, and the bench's runs in the four-state simulator.

`make signoff` rebuilds the block from a clean checkout to GDS and its views, runs the whole
sign-off of both grades on the one layout (`signoff run signoff/partitioner.toml --record` and
`signoff run signoff/partitioner_fast.toml --record`, which write runs/signoff.csv) and then the
project's own checks of the routed block: channels, spares, equivalence-final, scan-shift, reset-x,
cells, figures, correlation and views-check. Every step runs, and the target fails if any of them
failed. It took 38.1 minutes on 8 threads for release 1.5.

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
| `make early` | `signoff run --early` of both configurations on the placed DEF |
| `make hold-buffers` | each hold buffer of the routed layout by the kind of path it sits on, counted against the cell check |
| `make bench` | `signoff run --only lock,design,bench` |
| `make signoff` | everything above that judges the routed block, at both grades, from a clean checkout |
| `make sim` | every bench run in the four-state simulator |
| `make workload-random-lines` | `test=workload` with random lines on both ports, in the simulator |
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
| tb/, model/ | self-checking testbench and reference model, the list of open items (tb/pending, locked), and the Murphi models |
| constraints/ | SDC for the `func` mode of each grade, their shared interface constraints, and the `shift` mode |
| flow/lib/ | the stage library: setup, floorplan, scan flop swap, placement with the long nets' layer ranges, clock tree, routing, ECO, views, stream and picture |
| flow/tech/ | the technology setup that every block inherits, its checks, and the wire estimate |
| blocks/partitioner/ | the block's own settings, macros, M7 channels, pins, grid, scan chain plan and ECO targets |
| checks/, tests/cases/ | the project's own checks of the placed and routed block and of the views, and their bad cases |
| signoff/ | sign-off configurations of both grades and of the ECO rehearsals, and the locked limits |
| doc/ | specification, interface, design review, protocol models, technology setup, flow reference, layout, integration notes, correlation report |
| runs/ | the table of runs, a record of each run that decided something, and the scripts of the DRC draws and the hold-buffer trace |
| tools/ | tool command lines, synthesis script and versions |
