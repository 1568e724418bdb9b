# Kingbird-AMU instance address partitioner

The partitioner is the GPU memory front end of one 16-channel LPDDR5X memory side. It takes two
request streams from the crossbar, maps each 128-byte line through the color of its region to a
channel, bank group, bank, row and column, and issues the commands on four command buses. A
migration copier moves one region at a time to a new color and frame while traffic continues,
and a hazard tracker keeps demand traffic and copies of the same line apart. The tables are
loaded over a register ring on its own clock. The block is one flat ASAP7 level, `partitioner`,
with 12 SRAM macros, at 1.0 GHz at SS (0.63 V, 100 C).

![placed block](doc/images/placed.png)

The placed block at commit `b90ea0d`: hash and region tables against the west and east edges,
the copy buffers and channel queues in the south band, and the M7 reservation bands (shaded) over
the outer sixths of the core.

**Status: not signed off.** The RTL, bench, protocol models, constraints and the flow through
placement are in place. Clock trees, routing, GDS and the whole sign-off run are not done yet.

## Targets and results

Figures come from the runs named. The flow figures are from run 2026-12-21-credit-error at commit
`b90ea0d` (runs/runs.rst). The CI target on a clean clone of commit `cc7d135`, the last change of
RTL, bench or flow, repeated them exactly and gave the bench and mutant figures below, passing in
17.1 minutes. The RTL has not changed since `b90ea0d`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS, func | 1.0 GHz, WNS no worse than -50 ps at placement | +81.3 ps, TNS 0 (estimated wires, ideal clocks, scan flops, 5% derates) | `make place` |
| throughput | at least 2.0 requests a cycle (`bench_requests_per_cycle`) | 2.0000 | bench run `test=workload` |
| port to queue write, uncontended | at most 7 cycles | queue write at edge 7, bus at edge 9 | bench check `latency` |
| size | about 50,000 cells, ceiling 100,000 | 51,158 synthesized, 55,949 placed (48 tracker entries) | `make synth`, `make place` |
| SLVT share | at most 32% of cells | 2.1% | `make check` |
| starting utilization | 52% | 52.0% (57.3% placed), core 198.4 x 124.2 um | `make floorplan` |
| pre-route layer R and C, M2 to M7 | within 5% of the kit's extraction | within 0.9% | `make tech` (doc/tech_setup.rst) |
| copy rate | one line in six cycles (64 entries) | 9.75 cycles a line (48 entries) | bench run `test=workload` |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | `make ci-function` |
| equivalence, synthesized netlist and RTL | proved | EQUIVALENT | `make equivalence` |
| hold at FF, IR drop 2.5%, wire-delay and slack correlation, DRC, LVS | as the requirements state | not measured: no clock tree or routing yet | |

Open items stand in signoff/pending with their figures. The one surviving mutant inverts a
compaction term that only a hash row with nine or more pivots reaches, which the specification
leaves undefined, so no test of the specification can catch it. The bench's check of the
copier's progress under reads of its issue line (`hot_issue_line`) catches a copier that yields
for ever, but its bound is loose, about three times the specified one lost cycle a line. The
latency bound is asserted on the uncontended requests of `test=tables` only, and a
demand-write completion is not checked against its command's queue write. The copy rate falls
short of the requirements' one line in six cycles (signoff/pending). Coverage passed once, at
commit `8b98e44` (99.5% of lines, 99.4% of branches), and joins CI at RTL freeze.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design, bench and mutant
checks beside the technology setup, synthesis, floorplan and placement, the check of the placed
design against the floorplan and scan targets with its bad cases, the equivalence proof of the
synthesized netlist, the early sign-off run on the placed DEF, and the bench's runs in the
four-state simulator.

| target | what it does |
|---|---|
| `make tech` | technology setup from the installed kit into build/tech |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving its database and DEF |
| `make check`, `make check-cases` | floorplan and scan targets on the placed design, and the bad cases that must fail |
| `make equivalence` | equivalence of the synthesized netlist with the RTL |
| `make early` | `signoff run --early` on the placed DEF |
| `make bench` | `signoff run --only lock,design,bench` |
| `make sim` | every bench run in the four-state simulator |
| `make model` | the Murphi models (about 15 minutes, outside CI; needs the Debian packages rumur and gcc) |
| `make picture` | doc/images/placed.png |

The project needs the installed `signoff` command, which is its sign-off, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, and the synthesis, layout,
simulation and equivalence tools that tools/ names with their versions (tools/README.rst).

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file (rtl/files.f) |
| macros/ | behavioural models of the SRAM macros |
| tb/, model/ | self-checking testbench, reference model and Murphi models |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | floorplan, grid, scan and placement scripts, and the technology setup (flow/tech) |
| checks/, tests/cases/ | the placed-design check and the project's bad cases |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review, protocol models, technology setup, layout |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | tool command lines, synthesis script and versions |
