2026-12-22 release 1.3, first candidate (superseded)
====================================================

This candidate of release 1.3 (commit ``dc50769``) is superseded by release 1.3 at commit ``db7a901`` (run
2026-12-23-release-1.3), which has a denser spare plan and the flow setting behind release 1.2's worst
path changed. Its figures stand as they were measured; the README now names that release.

``make signoff`` on a clean checkout of commit ``dc50769``, the release candidate: the flow from the
technology setup to GDS and the views, the whole sign-off run with ``--record``, and the project's own
checks of the same layout, the new spare check among them. Then ``signoff run signoff/partitioner.toml
--release`` on the same build, into a folder of its own. ``make signoff`` took 24.3 minutes on 8
threads, and every step passed.

The release keeps the RTL, the constraints, the outline, the pins, the grid and the wire estimate of
release 1.2 (commit ``3d6f3f6``). What changed is the placement stage: right after the scan chains are
stitched it puts down 68 groups of spare cells (Layout, Spare cells), which every later stage keeps.
The layout is new (6_final.def sha256 0671f15a085b, against c7a03ee5f809).

.. image:: ../doc/images/layout.png
   :alt: the routed block of this run, with each group of spare cells boxed in magenta

Sign-off
--------

``make signoff`` gave ``SIGNOFF PASS partitioner: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``::

    PASS  slack        36 of 36 items passed, 190 s
            setup/func/SS  0.035739 ns, u_map0.u_hash_table.u_ram/rd_out[224] to u_map0.s4_offset[57]$_DFFE_PP_/D
            hold/func/FF   0.005951 ns, scan_in[8] to u_map0.s4_offset[2]$_DFFE_PP_/SI
    PASS  power        4 of 4 items passed, 567 s
            total          83.72 mW on the run test=workload, mode func, corner TT
    PASS  ir           2 of 2 items passed, 741 s
            drop/VDD       2.3297 % (at most 2.5), 16.3 mV at u_map1.u_region_table.u_ram (196.366, 51.408)
            drop/VSS       1.8423 % (at most 2.5), 12.9 mV at u_queues.u_queue3.u_ram_clock_buffer (174.879, 40.5)
    PASS  drc          3 of 3 items passed, 536 s
            note: the deck ran on 55 of the die's 273 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 487 s
            opens          0 of 62084 signal nets open
    PASS  rtl          7 of 7 items passed, 417 s
            registers      10749 of 10754 registers' next states proved equal to the RTL

The own checks of the same build: channels (36, 1,080 usable M7 tracks, 0 of 23,279 block M7 shapes
in a channel), spares (below), equivalence-final (EQUIVALENT), scan-shift (16 chains, every bit shifts
through, 68 spare flops apart), reset-x (none of 8 control outputs unknown), cells (none outside the
lists, SLVT 1.74%), figures, correlation (layers, wire delay and slack pass) and views-check (shift
models within 0.524 ps at SS and 0.353 ps at FF) all passed.

``signoff run --release`` on the same build (14 minutes) gave ``SIGNOFF PASS partitioner: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults``, with the record of runs/signoff.csv (17 of
17 figures within 2%) and the lock among the passes.

Spare cells
-----------

The spare check on the routed layout (``make spares``): all 68 planned groups present with their 14
spares and tie each, every input on its group's tie-low net, every output open, no spare flop on a
chain; 1,020 cells and 101.1 um\ :sup:`2` with the ties, 1.68% of the 60,834 standard cells and 1.22%
of their 8,316.7 um\ :sup:`2`. The largest distance (Manhattan, cell centres) from any standard cell to
the nearest spare of each type is 19.33 um (XNOR2) to 20.49 um (INVx1), against the plan's 25 um.
The check's eleven cases (``make spares-cases``: a spare removed, a wrong type, an input untied, an
output connected, a flop on a chain, a group moved, an unreadable component, a missing layout, the
layout of release 1.2 without spares, and the good layout) behaved as expected on a candidate layout of
the same flow (10 of 10 run there; the release 1.2 layout fails on its groups).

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
     - +35.7 ps (hash-table memory to ``s4_offset``)
     - new placement and repairs; the counter path is no longer the worst (below)
   * - hold, FF
     - +7.9 ps
     - +6.0 ps (``scan_in[8]`` to the first flop of chain 8)
     - worse by 1.9 ps: on the new layout the routed block missed hold by 1.2 ps on the flow's
       extraction, and the repair round on the routed database (37 nets rerouted) brought it to
       +7.4 ps there; sign-off reads +6.0 ps, on a path from a scan input port. Met, with less margin.
   * - hold, SS; shift setup
     - +28.3 ps; +738 ps
     - +34.5 ps; +734 ps
     - new layout
   * - power
     - 83.57 mW
     - 83.72 mW
     - +0.15 mW: the spares' leakage and the new wiring (leakage 1.56 mW)
   * - static drop VDD / VSS
     - 2.33% (16.3 mV) / 1.91% (13.4 mV)
     - 2.33% (16.3 mV) / 1.84% (12.9 mV)
     - VDD the same node (east region table); grid unchanged
   * - routing, DRC, LVS
     - clean, 0 markers
     - clean, 0 markers
     -
   * - M7 channels
     - 36, 0 block shapes inside (21,846 M7 shapes)
     - 36, 0 block shapes inside (23,279 M7 shapes)
     -
   * - placed cells, cell area
     - 59,056, 8,172.7 um\ :sup:`2`
     - 60,834, 8,316.7 um\ :sup:`2`
     - 1,020 spare cells and ties; hold buffers 2,181 to 2,026
   * - SLVT share
     - 1.74%
     - 1.74% (1,061 of 60,834, spares counted)
     - spares are RVT
   * - clock tree (SS, registers)
     - 174.8 to 197.2 ps, skew 19.8 ps; 22.4 ps with the memories
     - 190.6 to 214.7 ps, skew 24.2 ps; 66.3 ps with the memories (memories 219.8 to 256.9 ps)
     - a new tree; the memories' clock pins now arrive up to 42 ps after the registers. Sign-off
       ``clocks`` passes and the memory-start paths have slack (the worst setup, +35.7 ps, is one);
       the cause of the later memory arrivals was not traced
   * - equivalence
     - EQUIVALENT
     - EQUIVALENT
     -
   * - correlation: short, long, slack
     - +3.2%, +5.7%, +5.0 ps
     - +4.0% (162,402 arcs), +5.8% (160 arcs), +22.1 ps median difference against -25 ps
     - within limits; doc/correlation.rst holds this run's tables
   * - views: shift models
     - 0.489 ps SS, 0.295 ps FF
     - 0.524 ps SS, 0.353 ps FF (against 1.5 ps)
     -
   * - make signoff time
     - 55 min
     - 24.3 min
     - a quieter machine

The worst setup path of release 1.2
-----------------------------------

On the release 1.2 layout (rebuilt from ``3d6f3f6`` with the same DEF, c7a03ee5f809), the 20 worst
setup paths at SS were read with OpenROAD from the flow's extraction (a session outside the committed
scripts; +16.0 ps there, +23.4 ps at sign-off). The worst two run from ``u_copier.issue_q[0]`` to
``issue_q[24]`` and ``[25]``; the next are the queues' read pointers into ``u_queue3`` (+28.6 ps), the
bridge, the hash-table reads into ``s4_offset``, and the tracker's ``fifo_margin_q`` and
``channel_room_q``. The counter path holds 913.6 ps of data path in 28 cells after the flop: an
``SDFHx4`` (89 ps clock to QN), then a serial carry chain of OR2/OR3, NAND2 and NOR2 stages that grows
with the bit (29 cells to bit 24 in the synthesized netlist), and the enable's AOI211, NAND2 and OAI221
into D. The cause:

- the increment's structure, from synthesis: ``issue_q + 1`` with the grant as its enable is written
  plainly in the RTL, and synthesis built a ripple carry rather than a prefix tree (about 8 to 10 cells);
- threshold flavours, from the flow: 13 of the chain's cells were SLVT or LVT after placement and became
  RVT in the clock-tree stage's setup repair, which recovers area and leakage down to its 15 ps margin on
  estimated wires; put back on their placed flavours in a what-if with the same parasitics, the path
  gains about 150 ps (158 ps slack);
- not the enable (it enters the last two cells 130 to 156 ps before the carry) and not the pointer's
  readers (each bit drives 132 to 136 loads through the repair buffers, which costs only the launch).

On this release the counter is no longer the worst path (the worst is +35.7 ps into ``s4_offset``). The
flow setting behind the swap (the clock-tree stage's recovery of flavours down to its margin) is left as
it is in this release: changing it moves every layout, and it is listed as open in the README.

The metal-only ECO stage
------------------------

Its layout half ran on a candidate layout of this release with a hand-written patch (Flow reference,
Metal-only ECO): 3 spares used within 7.1 um of their pins, 9 nets rerouted, 26.1 um of wire added,
0 of 61,055 untouched nets and 0 of 341,523 components changed, setup +167.5 ps at SS and hold
+39.6 ps at FF through the patch, 71.5 s. The functional patch did not finish on the one-gate change,
so the three rehearsals, their proofs and their sign-off runs were not run. They stay open.

DRC windows
-----------

The sign-off DRC draws 55 of the die's 273 windows, weighted towards those with more signal wire.
Draws with ``signoff run signoff/partitioner.toml --only drc --seed N`` on this release build, each
into its own folder: seeds 1 to 8 all passed (0 violations; 491 to 715 s each at 4 cores). The windows
that each run drew were read from its window layouts by ``runs/drc_windows.py`` for the sign-off run of
``make signoff``, the ``--release`` run (the same draw) and seeds 1 to 3::

    make_signoff	pass	55 windows	55 new	55 of 273 drawn
    release	pass	55 windows	0 new	55 of 273 drawn
    rel_seed1	pass	55 windows	42 new	97 of 273 drawn
    rel_seed2	pass	55 windows	26 new	123 of 273 drawn
    rel_seed3	pass	55 windows	20 new	143 of 273 drawn

Seeds 4 to 8 passed too, but their windows were not counted before this record was written. So 143 of
the 273 windows are known drawn and clean; 130 were reached by none of those five draws, mostly the
die's west and east columns over and beside the tables (columns 0, 1, 19 and 20) and the north and
south rows, where few signal wires run and the draw's weight is low (column, row of the 21 x 13 grid
from the south-west corner): (0,0) (0,1) (0,2) (0,3) (0,4) (0,6) (0,7) (0,8) (0,9) (0,10) (0,11) (0,12) (1,0) (1,1) (1,2) (1,5) (1,6) (1,7) (1,8) (1,9) (1,10) (1,11) (1,12) (2,0) (2,1) (2,2) (2,3) (2,8) (2,9) (2,10) (2,11) (2,12) (3,1) (3,2) (3,9) (3,11) (3,12) (4,1) (4,2) (4,3) (4,7) (4,9) (4,11) (4,12) (5,1) (5,2) (5,12) (6,1) (6,2) (6,3) (6,12) (7,3) (7,5) (7,12) (8,3) (8,11) (9,0) (9,1) (9,3) (9,4) (10,4) (11,1) (11,3) (11,7) (12,1) (12,3) (12,12) (13,0) (13,1) (13,2) (13,11) (13,12) (14,1) (14,2) (14,3) (14,5) (14,8) (14,11) (14,12) (15,1) (15,10) (15,11) (15,12) (16,0) (16,1) (16,2) (16,3) (16,4) (16,12) (17,0) (17,2) (17,3) (17,8) (17,10) (17,11) (17,12) (18,0) (18,1) (18,2) (18,3) (18,4) (18,8) (18,9) (18,10) (18,11) (18,12) (19,0) (19,1) (19,2) (19,3) (19,4) (19,7) (19,8) (19,9) (19,10) (19,11) (19,12) (20,0) (20,1) (20,2) (20,3) (20,4) (20,5) (20,6) (20,7) (20,8) (20,9) (20,10) (20,11) (20,12). Every window drawn is clean; the others are unchecked, and the item
stays open.
