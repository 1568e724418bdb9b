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

The routed block of release 1.1 (run 2026-12-22-release-1.1, commit `2703500`, the same layout as
release 1.0): hash and region tables against the west and east edges, the copy buffers and channel
queues in the south band, the clock wires, and the 36 M7 channels kept for the top (shaded).

**Status: release 1.1 at commit `2703500`, SIGNOFF PASS.** `make signoff` on a clean checkout of
`2703500` gave `SIGNOFF PASS partitioner: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`, and `signoff run --release` on the same build gave `SIGNOFF PASS
partitioner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`. Every own check
of the routed block passes except the correlation check, which misses the wire-delay figure on long
arcs (+73.9% at the median against 10%). That figure and the copy rate (9.59 cycles a line) are the
two targets of the requirements that stay open, each in signoff/pending with its attempts.

## Targets and results

Every figure comes from run 2026-12-22-release-1.1 (runs/runs.rst): `make signoff` on a clean
checkout of commit `2703500`, the sign-off command's whole run (both modes, SS, TT and FF, extracted
parasitics) and the project's own checks of the same layout. The commits after `2703500` change
only documents (the README, the integration notes, the correlation report with the tables that the
run regenerated, the views check's notes), the run records, runs/signoff.csv and the pending list, and
no RTL, constraint, flow setting or check. The CI target (`.ci/run`, `make ci`) passed on a clean clone
of `2703500` in 24.1 minutes, beside the release run, and on one of `379bca0` in 21.3 minutes.

| target | specification | measured | check |
|---|---|---|---|
| core clock, func | 1.0 GHz at SS with 5% OCV | setup slack +49.8 ps, TNS 0 (extracted) | sign-off `slack` |
| hold | met at FF, 8 ps uncertainty | +10.4 ps at FF, +32.5 ps at SS | sign-off `slack` |
| scan shift mode | 10 ns, every port 3.0 ns | setup +745 ps, hold +10.4 ps | sign-off `slack` |
| throughput | at least 2.0 requests a cycle (`bench_requests_per_cycle`) | 2.0000 | bench run `test=workload` |
| port to queue write, uncontended | at most 7 cycles | held on every uncontended request of every run | bench check `latency` |
| copier under reads of its issue line | at most one lost cycle a line | held | bench check `hot_issue_line` |
| size | about 50,000 cells, ceiling 100,000 | 50,727 synthesized, 59,522 placed | sign-off `size` |
| SLVT share | at most 32% of cells | 1.68% | `make cells` |
| cell lists | no cell outside the production, clock-tree and hold-buffer lists | none outside; 395 clock-tree cells, 2,690 hold buffers | `make cells` |
| outline | frozen at 202.716 x 128.520 um | held | sign-off `goals` |
| utilization | 52% at the start | 52.0% at the floorplan, 58.3% routed | `make floorplan`, sign-off `placement` |
| M7 reservation | a third of the M7 tracks, in channels free of block metal | 36 channels, 1,080 usable tracks of 3,167 (at least 1,056), no block shape in a channel | `make channels`, `make check` |
| static IR drop | 2.5% on each rail, 5 mW a memory | 2.33% on VDD (16.3 mV), 1.91% on VSS (13.4 mV), at 83.5 mW (64.4 mW in the memories) | sign-off `ir`, `power` |
| DRC, LVS, routing | clean | clean, 0 router markers (DRC on 55 of 273 windows) | sign-off `drc`, `lvs`, `routing` |
| equivalence | routed netlist equal to the RTL, scan held off | EQUIVALENT | `make equivalence-final`, sign-off `equiv`, `rtl` |
| gate simulation | every bench run on the synthesized and the routed netlist | 20 of 20 | sign-off `gatesim` |
| scan chains | 16 chains, 15 on `clk`, one on `ring_clk` | 15 of 705 or 706 flops, one of 178; every bit shifts through | `make scan-shift` |
| control outputs after reset | none unknown | none unknown (8 outputs) | `make reset-x` |
| clock tree | (sign-off: slew 60 ps at TT, port registers within 50 ps) | `clk` insertion 174.3 to 195.3 ps at SS, skew 20.4 ps over the registers and 21.0 ps with the memories; slew 31.4 ps | `make figures`, sign-off `clocks` |
| pre-route layer R and C, M2 to M7 | within 5% of the kit's extraction | within 0.88% | `make correlation` |
| estimated against extracted wire delay | median within 10%, short and long nets apart | +3.9% short (161,931 arcs), **+73.9% long** (364 arcs) | `make correlation` |
| post-route against post-CTS slack | median over the 500 worst endpoints no more than 25 ps worse | 0.2 ps worse | `make correlation` |
| copy rate | one line in six cycles at 64 entries (8.3 at 48 by the same relation) | **9.59 cycles a line** at 48 entries (7.26 at 64) | bench run `test=workload` |
| coverage | 90% of lines and branches | 99.5% of lines, 99.5% of branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | sign-off `mutants` |
| views | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC, pin order | all written and read back, 8 of 8 parts, shift models at SS and FF within 0.46 ps of the flat block at every scan port; 21 bad views fail | `make views-check`, `make views-cases` |

## Release 1.1

Release 1.1 is commit `2703500`. It keeps the RTL, constraints and flow of release 1.0 (commit
`18fc508`), and the flow rebuilt the same layout (6_final.def sha256 1db3da2fb6a6). What changed:

- The limits list only the two RAMs under the added memory power and let the register files count
  at their own Liberty power. Release 1.0 was not signed off only because the limits had listed the
  register files at 0.0 mW, which the sign-off power check refuses. The fault lay in the limits, not
  in the command, and the two pending rows `partitioner:power` and `partitioner:ir` are gone.
- With the command judging the drop, the project's own IR check is retired. On the same layout it
  read 14.4 mV where the command reads 16.3 mV on VDD, because it took M8 and M9 at the technology
  setup's 0.338 and 0.356 ohm a square where the command takes 0.401 (runs/2026-12-22-release-1.1.rst).
- The correlation check times the estimate in the router, as the flow's stages do, and the router's
  estimate from the kit's extraction rules was scored as a fourth estimate (doc/correlation.rst).
- The views hold shift-mode timing models at SS and FF, read back against the routed block in shift
  mode (doc/integration.rst).

| item | state |
|---|---|
| sign-off run | `SIGNOFF PASS`: 28 checks pass |
| `signoff run --release` | `SIGNOFF PASS`: 29 checks pass, the record of runs/signoff.csv among them |
| own checks | all pass but the correlation check, on the long arcs' wire delay |
| wire-delay correlation | open on long arcs, +73.9% (the best of four estimates, -13.8%, is not adopted) |
| copy rate | open, 9.59 cycles a line at 48 entries |
| signed off | `SIGNOFF PASS` from the sign-off command; the project's correlation check fails on the pending wire-delay item, so two targets of the requirements stay open |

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

- Wire-delay correlation, long arcs +73.9% at the median with the flow's estimate (short arcs +3.9%).
  Four estimates were tried: the layer average (-18.5% and +23.5% on run 2026-12-21-signoff-3), one
  from global routes (+27.4% and +18.6%), the one derived from measured layer use, detour, pin access
  and extraction that the flow uses (short arcs within 5% on two layouts it never saw), and the
  router's own estimate from the kit's extraction rules, with nothing fitted (-8.7% and -13.8% on the
  release layout, -7.9% and -15.2% on run 2026-12-21-signoff-3). The last comes closest on the long
  arcs but misses them, so it is not adopted. The long class is about 360 arcs, nine in ten of them
  memory outputs; their resistance per micron is half that of short arcs, an estimate of fixed values
  carries one value per direction for every net, and the rules estimate puts 9.8% too little
  resistance on their paths (doc/correlation.rst).
- Copy rate, 9.59 cycles a line at 48 tracker entries. The requirement reads one copied line per
  six cycles at 64 entries, over a 200-cycle DRAM round trip with half the entries forming the copy
  window, which gives one in 8.3 at 48 by the same relation. A copy entry lives 227.9 cycles: 208.4 on
  the read at the port (the round trip and 8.3 cycles of the bench's memory model), 8.7 on the copy
  read's specified path, and 10.8 on the write side; the one removable cause was removed (DR-24).
  At 64 entries the bench measures 7.26.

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
derate, so the top's own cell derates apply to them. The drop is 1.2 mV under its limit on VDD.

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
failed, so it fails today on the correlation check. It takes about 50 minutes on 8 threads and up to
30 GB.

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
| flow/lib/ | the stage library: setup, floorplan, scan flop swap, placement, clock tree, routing, ECO, views, stream and picture |
| flow/tech/ | the technology setup that every block inherits, its checks, and the wire estimate |
| blocks/partitioner/ | the block's own settings, macros, M7 channels, pins, grid, scan chain plan and ECO targets |
| checks/, tests/cases/ | the project's own checks of the placed and routed block and of the views, and their bad cases |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review, protocol models, technology setup, flow reference, layout, integration notes, correlation report |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | tool command lines, synthesis script and versions |
