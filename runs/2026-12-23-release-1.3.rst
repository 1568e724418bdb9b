2026-12-23 release 1.3
======================

``make signoff`` on a clean checkout of commit ``db7a901``, the release (build/ empty): the flow from the
technology setup to GDS and the views, the whole sign-off run with ``--record``, and the project's own
checks of the same layout. Then ``signoff run signoff/partitioner.toml --release`` on the same build, into
a folder of its own. ``make signoff`` took 23.0 minutes on 8 threads (with DRC draws screened beside it
for its last minutes), and every step passed.

Release 1.3 keeps the RTL, the constraints, the outline, the pins, the grid and the wire estimate of
release 1.2 (commit ``3d6f3f6``). Against release 1.2 it adds the spare cells, on the denser plan that
replaced the first one (below), and it changes one flow setting, the cause of release 1.2's worst path:
the setup repairs before detailed routing change only cells of failing paths (Layout, Clock trees). The
layout is new (6_final.def sha256 79108fc77fd0). A first candidate of release 1.3, commit ``dc50769``
(run 2026-12-22-release-1.3), carried the first spare plan; the control rehearsal found too few spares
within reach of its compare on it, and that candidate is superseded by this one.

.. image:: ../doc/images/layout.png
   :alt: the routed block of this run, with each of the 87 groups of spare cells boxed in magenta

Sign-off
--------

``make signoff`` gave ``SIGNOFF PASS partitioner: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``::

    PASS  slack        36 of 36 items passed, 179 s
            setup/func/SS  0.05047 ns, req0_valid to u_ingress0.entry_data[1][1]$_DFFE_PP_/D
            hold/func/FF   0.010648 ns, u_copier.new_row[239]$_DFF_P_/QN to u_copier.old_row[241]$_DFF_P_/SI
    PASS  power        4 of 4 items passed, 593 s
            total          83.63 mW on the run test=workload, mode func, corner TT
    PASS  ir           2 of 2 items passed, 779 s
            drop/VDD       2.3294 % (at most 2.5), 16.3 mV at u_map1.u_region_table.u_ram (196.366, 51.408)
            drop/VSS       1.982 % (at most 2.5), 13.9 mV at u_queues.u_queue3.u_ram_clock_buffer (174.582, 40.5)
    PASS  drc          3 of 3 items passed, 540 s
            note: the deck ran on 55 of the die's 273 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 414 s
            opens          0 of 61291 signal nets open
    PASS  rtl          7 of 7 items passed, 353 s
            registers      10749 of 10754 registers' next states proved equal to the RTL

The own checks of the same build all passed: channels (36, 1,080 usable M7 tracks, 0 of 23,332 block
M7 shapes in a channel), spares (below), equivalence-final (EQUIVALENT, certificate accepted),
scan-shift (16 chains, every bit shifts through, 87 spare flops apart), reset-x (none of 8 control
outputs unknown), cells (none outside the lists, SLVT 1.92%), figures, correlation (layers, wire delay
and slack pass) and views-check (8 of 8; shift models within 0.563 ps at SS and 0.280 ps at FF).

``signoff run --release`` on the same build (18.3 minutes) gave ``SIGNOFF PASS partitioner: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults``, with the record of runs/signoff.csv (17 of
17 figures) and the lock among the passes. The release build's ``make views-cases`` (21 bad views
fail, the good one passes) and the spare check's cases on its routed layout (10 of 10, with the
``group_moved`` case of commit ``2901ecd``) were run on it afterwards.

Spare cells
-----------

The plan (Layout, Spare cells; blocks/partitioner/spares.json) puts 87 groups on a grid of 18.9 x
15.12 um, each a tie-low cell, 18 gates (two INVx1, a BUFx2, three NAND2, two NOR2, two AOI21, an OAI21,
an AOI22, three OAI22, an AO22, an XOR2 and an XNOR2) and a scan flop. The mix comes from ``make
spare-mix`` on this build's synthesis: the cones of 487 control registers (11,978 gates) mapped onto the
spare types give OAI22 28.4%, NAND2 24.9%, INVx1 15.1%, NOR2 10.9%, AOI21 9.6%, OAI21 7.0%, AOI22 2.4%,
XNOR2 1.0%, AO22 0.5% and XOR2 0.3% of 16,074 gates.

The spare check on the routed layout (``make spares``): all 87 planned groups present with their 19
spares and tie each, every input on its group's tie-low net, every output open, no spare flop on a
chain; 1,740 cells and 163.6 um\ :sup:`2` with the ties, 2.86% of the 60,742 standard cells and 1.96%
of their 8,339.7 um\ :sup:`2`. The largest distance (Manhattan, cell centres) from any standard cell to
the nearest spare of each type is 16.79 um (OAI22) to 18.28 um (the scan flop), against the plan's
25 um, and the groups within 25 um of a cell number at least 4 for 88.8% of the cells, at least 3 for
98.4% and at least 2 for all. On the first plan (68 groups of 14 spares, 1.22% of the area) 17% of the
cells had two groups or fewer in reach.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 2026-12-22-release-1.2)
     - release 1.3 (this run)
     - cause
   * - setup, func SS
     - +23.4 ps (``issue_q[0]`` to ``issue_q[24]``)
     - +50.5 ps (``req0_valid`` to ``u_ingress0.entry_data``)
     - the counter's cells keep their flavours (below); the worst path is now an input port's
   * - hold, FF
     - +7.9 ps
     - +10.6 ps (``u_copier.new_row[239]`` to the scan input of ``old_row[241]``)
     -
   * - hold, SS; shift setup
     - +28.3 ps; +738 ps
     - +27.6 ps; +737 ps
     - new layout: 0.7 ps and 1.5 ps less, with margins of 27 ps and 0.7 ns; neither is a binding
       corner
   * - power
     - 83.57 mW
     - 83.63 mW
     - +0.06 mW: the spares' leakage and the new wiring (leakage 1.57 mW); fewer clock-tree cells
       (clock 4.93 mW)
   * - static drop VDD / VSS
     - 2.33% (16.3 mV) / 1.91% (13.4 mV)
     - 2.33% (16.3 mV) / 1.98% (13.9 mV)
     - VDD the same node (east region table). VSS the same node, the clock buffer of
       ``u_queues.u_queue3``'s memory, which takes the master of the nearest leaf buffer of the tree: a
       ``BUFx12f`` here, against ``BUFx4`` on the first candidate, since the setup repair no longer
       resizes the tree's buffers. Under the limit of 2.5%; grid unchanged
   * - routing, DRC, LVS
     - clean, 0 markers
     - clean, 0 markers
     -
   * - M7 channels
     - 36, 0 block shapes inside (21,846 M7 shapes)
     - 36, 0 block shapes inside (23,332 M7 shapes)
     -
   * - placed cells, cell area
     - 59,056, 8,172.7 um\ :sup:`2`
     - 60,742, 8,339.7 um\ :sup:`2`
     - 1,740 spare cells and ties; hold buffers 2,181 to 2,202; clock-tree cells 399
   * - SLVT share
     - 1.74%
     - 1.92% (1,165 of 60,742, spares counted)
     - the setup repairs no longer turn SLVT cells of paths that met into RVT; limit 32%
   * - clock tree (SS, registers)
     - 174.8 to 197.2 ps, skew 19.8 ps; 22.4 ps with the memories
     - 177.5 to 195.7 ps, skew 18.2 ps; 22.8 ps with the memories (memories 182.5 to 200.3 ps)
     - the tree's buffers as the tree builder left them (333 buffers, 58 clock gates)
   * - equivalence
     - EQUIVALENT
     - EQUIVALENT
     -
   * - correlation: short, long, slack
     - +3.2%, +5.7%, +5.0 ps
     - +4.0% (161,888 arcs), +3.9% (215 arcs), +32.5 ps median difference against -25 ps
     - within limits; doc/correlation.rst holds this run's tables
   * - views: shift models
     - 0.489 ps SS, 0.295 ps FF
     - 0.563 ps SS, 0.280 ps FF (against 1.5 ps)
     - new layout
   * - make signoff time
     - 55 min
     - 23.0 min
     -

Against the first candidate (``dc50769``): setup +35.7 to +50.5 ps, hold at FF +6.0 to +10.6 ps,
power 83.72 to 83.63 mW, VSS drop 1.84% to 1.98% (the memory clock buffer above), clock-tree cells 810
to 399, with the memories' clock pins now within 5 ps of the registers' latest arrival where they were
up to 42 ps after it.

The worst setup path of release 1.2
-----------------------------------

On release 1.2 the worst path ran from ``u_copier.issue_q[0]`` to ``issue_q[24]`` (run record of the
first candidate, The worst setup path of release 1.2): a ripple carry from synthesis, made about 150 ps
slower by the clock-tree stage's setup repair, which turned 13 of its SLVT and LVT cells into RVT down to
its 15 ps margin while it sized every cell for slack and area. That repair, and the routing stage's,
now change only cells of failing paths (tools/setup_repair.tcl; Layout, Clock trees): on this build the
clock-tree stage resized 4 cells, where it resized 4,551 (2,849 to another flavour) on the first
candidate. The 20 worst setup paths at SS, read with ``runs/worst_paths.sh`` on this build (OpenROAD on
the flow's extraction: +50.1 ps worst, +50.5 at sign-off), run from the request ports into the ingress
buffers' ``entry_data`` (+50.1 to +77.0 ps), with a channel queue's ``channel_free_q`` and the ``s4_offset``
registers among them. The counter's worst endpoint is ``issue_q[20]`` at +125.9 ps, and ``issue_q[24]``
has +225.3 ps (896.9 ps of arrival, its longest path now from ``u_map1.s1_request``). The ripple carry
from synthesis stays, since the RTL and synthesis settings stay; with its flavours kept it is no longer
near the worst path.

The rehearsals and the DRC draws
--------------------------------

The metal-only ECO rehearsals on this release are in run 2026-12-23-release-1.3-rehearsals, and the
DRC draws in run 2026-12-23-release-1.3-drc-draws.
