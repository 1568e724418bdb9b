Layout of the partitioner
=========================

The block is laid out flat from the synthesized netlist in five stages: floorplan, placement, clock
tree, routing and a repair round on the routed database. Each stage is a script of flow/lib run by
the router with the block's own files of blocks/partitioner (Flow reference), reads the previous
stage's database and saves its own as a database and as a DEF in build/partitioner (floorplan,
placed, cts, routed and 6_final, the last with fillers), and the last three also as a Verilog
netlist. The
settings of every stage are in blocks/partitioner/settings.tcl, and the technology setup (dont-use lists, cell
lists, layer RC and the M7 reservation) is read from build/tech. The command lines and scripts of
the synthesis, layout and equivalence tools are kept in tools/, as the document Tools describes.

Outline
-------

The core was sized from the synthesized area so that standard cells and memories filled 52% of it,
with an aspect ratio of 1.6 and the long edges north and south, the height rounded up to whole rows
(0.27 um) and the width to whole sites (0.054 um). Since the RTL freeze the core is fixed at
198.396 x 124.200 um (``CORE_SIZE``), and the die adds a margin of 2.16 um (eight rows) on each
side, for 202.716 x 128.520 um. The table below gives the first sizing.

.. list-table::
   :header-rows: 1

   * - item
     - figure (run 2026-12-21-tracker-48)
   * - standard cells after synthesis
     - 6,651 um\ :sup:`2`
   * - memories
     - 6,062 um\ :sup:`2`
   * - core
     - 197.75 x 123.66 um (24,454 um\ :sup:`2`)
   * - die
     - 202.07 x 127.98 um
   * - utilization at the floorplan
     - 52.0%

Memories
--------

Every memory is found by its macro and instance name, and placed on the site grid with its lower
edge on every eighth row, where its M4 pins meet their tracks. Each has a halo of 2.16 um, in which
no row is left and no cell stands. All stand in R0 or MY, so that their pins face the logic they
serve.

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - place
     - orientation
   * - ``u_map0`` hash table, region table below it
     - fakeram7_64x256, fakeram7_256x32
     - against the west edge, hash table at the top of the core
     - MY (pins east)
   * - ``u_map1`` hash table, region table below it
     - fakeram7_64x256, fakeram7_256x32
     - against the east edge, hash table at the top of the core
     - R0 (pins west)
   * - ``u_queues.u_queue0`` and ``u_queue1``
     - fakeregfile_128x64
     - south band, west end, beside the port 0 region table
     - MY and R0, facing across a 12.96 um channel
   * - ``u_copier.u_buffer0`` to ``u_buffer3``
     - fakeregfile_128x64
     - south band, two facing pairs centred on the core with 21.6 um between them
     - MY, R0, MY, R0
   * - ``u_queues.u_queue2`` and ``u_queue3``
     - fakeregfile_128x64
     - south band, east end, beside the port 1 region table
     - MY and R0

The south band stands 6.48 um above the core edge, which leaves a channel for the wires of the
south pins. A table column needs at least 46.8 + 2 x 2.16 + 42.0 = 93.1 um and the south band
6.48 + 33.6 = 40.1 um, together more than the core height of 123.66 um, so the region tables reach
down beside the south band. Each queue pair therefore starts 6.48 um inward of its region table rather than at the
core edge.

M7 channels
-----------

A third of the M7 tracks is kept for the top's buses in 36 full-height channels, one midway between
each two M5 strap pairs of the core grid, as the technology setup places them (Technology setup, M7
reservation). Each channel is 32 M7 pitches (2.048 um) wide and carries a routing blockage on M7 over
the die's full height, so the block puts no metal of its own there, signal or supply. Together they
give the top 1,080 usable tracks of the 3,167 across the die. Their positions are listed in the
integration notes.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports, west to east or south to north
     - layers
   * - north
     - port 0 requests, ring input, ``ring_rst_n``, ``ring_clk``, ``clk``, ``rst_n``, ring output,
       port 1 requests
     - M5 and M7, alternating, M5 where an M7 pin would fall in a channel
   * - south
     - command buses 0 and 1, credits 0 to 7, completions 0 and 1, copy read return, copy write
       data, completions 2 and 3, credits 8 to 15, command buses 2 and 3
     - M5 and M7, alternating, M5 where an M7 pin would fall in a channel
   * - west
     - ``scan_en``, ``scan_in``
     - M4 and M6
   * - east
     - ``scan_out``
     - M4 and M6

North and south pins are spread evenly, with a free slot between interfaces, over the middle two
thirds of the core width. The side pins stand below the
table columns. Every pin is on a track of its layer and 0.4 um long.

Supply grid
-----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - strap pairs over the whole core at the technology setup's phase (first strap 2.46 um from the
       die's west edge), tied to the rails, each with a via stack to every M8 strap it crosses
     - 0.12
     - 5.4
   * - M5, M6, M7
     - mesh over each memory, from its M4 supply pins to the M8 straps; the M7 straps stand between
       the channels, VDD 1.244 um west and VSS 1.244 um east of the core strap pair
     - 0.12, 0.288, 0.544
     - 1.35, 2.7, 5.4
   * - M8
     - mesh, first strap 10.34 um above the core's south edge
     - 1.6
     - 10.8
   * - M9
     - mesh, the block's supply pins
     - 1.6
     - 10.8

The M5 straps reach M8 by via stacks, whose cut arrays keep four rows so that their M6 landing stays
under M6's width limit of 640 nm. Every strap pair stands between two channels, so no part of the
block is fed sideways; ``m7_check_straps`` fails the floorplan if a core strap stands within 0.5 um of
a channel. Each memory has a grid of its own, reaching three rows beyond its top and bottom so that an
M8 strap across its edge belongs wholly to its grid. Its M7 straps are placed in die coordinates,
with offsets worked out for each memory, and the floorplan checks their phase after the grid is
drawn. The M8 phase gave each net two straps over every memory of the south band and the region
tables, and three over the hash tables, at a pitch of 21.6 um, and the added straps lie midway. Until release 1.3 the M8 and M9 pitch was 21.6 um; the
fast grade draws 91.8 mW, and at that pitch the east region table's VDD pin, 15 um east of the last M9
strap, dropped 16.3 mV at 1.0 GHz, so the pitch was halved with every strap kept. The stacks between M5 and M8 and the vias between M6, M7 and
M8 have a cut pitch of 0.078 um and the vias between M8 and M9 one of 0.114 um, since the default
arrays break the spacing of V6 and the sign-off's wire check. The drop of each grid is in the run
records 2026-12-21-first-signoff (bands), 2026-12-21-channel-grid (channels) and
2026-12-22-release-1.1 and 2026-12-22-release-1.2 (the sign-off ``ir`` check on the released grid,
16.3 mV on VDD in both), and 2026-12-23-release-1.4 (the grid at 10.8 um).

Scan flops
----------

Synthesis maps every register to ``DFFHQNx1`` to ``x3``. After the grid each becomes its ``SDFH``
twin of the same drive and flavour, with ``SE`` on ``scan_en`` and ``SI`` on its own output until
the chains are stitched after the first global placement, so that functional timing and loads are
as they will be. The clock gates that the RTL instantiates open on ``scan_en``.

Placement
---------

Every port that switches gets a buffer, ``scan_en`` one of its own, since it is under case analysis.
The hold buffers are barred from this stage, whose repairs would otherwise use them as slow data
buffers; they serve hold repair behind the clock tree. Global placement is timing-driven with a target density of 0.62 and seed 1. The
scan chains are then stitched, and the nets that can be resistance-dominated get the routing layers M6
and M7 for the rest of the flow (Correlation of estimates with extraction, Layer ranges). Then follow
``repair_design`` (which also builds the tree of ``scan_en``) and detailed placement. Timing is
reported at the slow corner in functional mode against a setup margin of 25 ps, which is removed at
routing: placed.setup.rpt and placed.hold.rpt hold the 20 worst paths of each kind, and
placed.figures the slacks, the endpoints under the margin, cells and utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2026-12-21-tracker-48
   * - setup WNS, TNS
     - +6.1 ps, 0 ps (three endpoints under the 25 ps margin)
   * - hold WNS, ideal clocks
     - +23.3 ps
   * - cells, area
     - 55,241, 7,958 um\ :sup:`2`
   * - utilization
     - 57.3%

doc/images/layout.png shows the routed block, with its cells, memories, clock wires and the shaded M7
channels, and without the supply grid, the signal wires and the fillers. It is written by ``make
picture`` from 6_final.def.

Scan chains
-----------

The chains are stitched right after global placement, by location. The ``clk`` flops are sorted
from south to north into 15 bands of equal count, and each band is ordered from west to east, since
``scan_in`` enters on the west edge and ``scan_out`` leaves on the east edge. The 178 ``ring_clk``
flops form chain 15, also ordered from west to east. Each flop's ``SI`` takes the ``QN`` of the one
before it, so every stage inverts. The first flop takes its ``scan_in`` port through a new port
buffer, and the last drives the ``scan_out`` port buffer that synthesis tied low. A chain never ends
on the first stage of a synchronizer: where one would, it changes places with the flop before it.
The clock of every flop is traced back through clock gates and buffers to its port, and a flop on
any other clock stops the stage. build/partitioner/chains.figures holds the lengths (704 or 705 on
chains 0 to 14, and 178 on chain 15).

Spare cells
-----------

A fault found after the masks are made is mended in metal alone, with gates that stand unused in the
base layers. Right after the chains are stitched, placement puts down groups of spare cells
(flow/lib/spares.tcl, plan blocks/partitioner/spares.json); they are ``dont_touch``, so that no repair
sizes, moves or removes them, and the detailed placement that follows gives them their sites. Every
input of a group is on the net of the group's own ``TIELOx1``, every output is open, and the flop's
``SI``, ``SE``, ``D`` and ``CLK`` are tied too, so no spare joins a scan chain or a clock tree, and
none switches. The metal-only ECO stage takes a spare off its tie net when it uses it (Flow
reference, Metal-only ECO).

Mix. A late fix most likely touches the control: the copier's state, pointers and window, the
tracker's admission and release, and the queues' credits. ``make spare-mix`` (flow/lib/spare_mix.py,
with the register list ``SPARE_MIX_REGISTERS`` of the block's make file) takes the fan-in cones of those
487 registers in the synthesized netlist, back to the previous registers and memories (11,978 gates),
counts their cell families, and then writes the cones as logic and has synthesis map them onto the
spare types for area, as the ECO stage mapped a patch when the plan was set (it now maps a patch for
speed, with the base's timing at the cone's ends; Flow reference, Metal-only ECO): 16,074 gates of the
spare types. A patch is made of
spares, so the second count is the one that sets the mix.

.. list-table::
   :header-rows: 1

   * - spare type
     - share of the mapped cones
     - family in the synthesized cones
     - spares in a group
   * - ``OAI22xp5``
     - 28.4%
     - OAI22 19.7%, OAI221 11.5%, AOI221 10.5%
     - 3
   * - ``NAND2xp5``
     - 24.9%
     - 7.5%
     - 3
   * - ``INVx1``
     - 15.1%
     - 21.3%
     - 2
   * - ``NOR2xp67``
     - 10.9%
     - 1.1%
     - 2
   * - ``AOI21xp5``
     - 9.6%
     - 2.7%
     - 2
   * - ``OAI21xp5``
     - 7.0%
     - 1.0%
     - 1
   * - ``AOI22xp5``
     - 2.4%
     - 1.3%
     - 1
   * - ``XNOR2xp5``, ``XOR2xp5``
     - 1.0%, 0.3%
     - 0.1%, 0.1%
     - 1, 1
   * - ``AO22x1`` (multiplexer)
     - 0.5%
     - (no MUX2 in the production list)
     - 1
   * - ``BUFx2``
     - 0.0%
     - 1.9%
     - 1
   * - ``SDFHx1``
     - (487 registers)
     -
     - 1

The mapped cones lean on OAI22, the form of a register's next-state select, and on NAND2, inverters,
NOR2 and AOI21, from which any function of two or three inputs is made; a group holds them in about
those proportions (18 gates: OAI22 and NAND2 3 each, NOR2, AOI21 and INV 2 each), with inverters
fewer than their share since the stage takes a complemented input from an existing net where it can.
XOR2 and XNOR2 are rare in control, but a compare or a parity fix cannot do without them, and an 8-bit
compare takes eight: one of each a group, with the groups in reach (below), gives 8 to 14 of them in
most places. The production list has no multiplexer cell: an ``AO22x1`` with an inverter on the select
stands in for one. A buffer serves a fix that must drive a long wire. The NOR2 is the ``xp67`` size,
the smallest of the production list. One scan flop a group serves a fix that needs a new state bit; it
has the flops' own type, so it could join a chain by a later ECO, but the plan leaves it out, since a
chain change would move the scan patterns of a taped-out block. All spares are RVT, the lowest
leakage, and none is SLVT.

Share. A group is 20 cells (one tie, 18 gates and the flop) of 1.881 um\ :sup:`2`. The share is set on
cell area, since what a spare costs is room in the rows and leakage, both of which follow area; 87
groups give 163.6 um\ :sup:`2`, 1.96% of the standard-cell area, and 1,740 cells, 2.86% by count
(spare check of run 2026-12-23-release-1.3).

Spacing. The groups stand on a grid of 18.9 x 15.12 um (350 sites by 56 rows) centred on the core: 11
columns by 9 lines, 99 points. A point that falls on a memory grown by 2.7 um (its halo of 2.16 um
and two sites more) moves to the nearest place 0.1 um outside one grown edge, nearest by Manhattan
distance; if that is more than 8.56 um away (half a line pitch and a micron) the group is dropped,
which leaves 87. On a full grid every point of the core lies within 9.45 + 7.56 = 17.01 um (Manhattan)
of a group; cells in the strips between memories, whose points moved, lie further. The plan's reach is
25 um: every standard cell lies within 25 um (Manhattan, cell centres) of a spare of each type. A spare
25 um from its loads adds about 25 um of wire to the patched net, a few picoseconds at the slow corner,
which control paths with slack can carry.

Density. The reach bounds the distance to one group; a fix of 10 to 30 gates draws on every group in
reach of the logic that it changes. With this grid, 88.8% of the standard cells have four groups or
more within 25 um (72 gates, 8 NOR2, 12 NAND2 and OAI22, 8 AOI21) and 98.4% three or more (the spare
check's figure on the layout of run 2026-12-23-release-1.3). The grid of the first candidate of release
1.3, 21.6 x 17.28 um with 14 spares a group (68 groups, 1.22% of the area), left 17% of the cells two
groups or fewer; there the control rehearsal's patch of 24 gates found no free XOR2 within reach of its
8-bit compare, and mapping again moved the shortage to AOI21, NOR2 and the inverters (run
2026-12-23-eco-rehearsals), which is why the plan was made denser.

Clock trees
-----------

The trees of ``clk`` and ``ring_clk`` are built from the clock-tree list of the technology setup
(L-flavour ``BUFx4`` to ``BUFx16f`` and ``INVx4``, ``INVx8``) with a ``BUFx16f`` root, a skew
limit of 25 ps and a sink slew limit of 55 ps. The memories' clock pins are taken off the net
before the tree is built, since the tree builder would give them a tree of their own and clock them
early against their flops. Afterwards each memory gets one buffer of the leaf buffers' master,
placed just outside its clock pin and fed from the net above the nearest leaf buffer of the
ungated ``clk`` tree, so that the memory sits one level down like a leaf. ``repair_clock_tree``
then evens the tree out.

The constraints are read again with ``::clock_tree_built`` set, so that the port budgets follow the
tree, and the electrical and hold repairs run with ``scan_en`` free of its case analysis: the tree of
``scan_en`` meets the slew limits and the scan inputs get hold repair. Setup is repaired to a margin
of 15 ps with ``scan_en`` held at 0, since no mode times a path into a scan enable pin, and left free
those paths drew the repair away from the real worst paths.

This setup repair, and the one on the global routes (Routing), change only cells of the paths that
fail the margin (the router's option in tools/setup_repair.tcl). Left to itself, the router's repair
before detailed routing sizes every cell for slack and area together, on paths that met as well: on
release 1.2 it resized 4,551 cells in the clock-tree stage, 2,849 of them to another threshold
flavour, and turned 13 SLVT and LVT cells of the copier's issue counter into RVT down to the 15 ps
margin, which made that counter the block's worst path (run record of release 1.3, The worst setup
path of release 1.2). Kept to failing paths, the clock-tree stage of release 1.3 resized 4 cells and
ended at +12.4 ps on estimated wires, the flow's final extraction read +48.2 ps and sign-off +50.5 ps
(run 2026-12-23-release-1.3), against 4,551 cells, +0.4 ps, +25.2 ps and +35.7 ps on the first
candidate of release 1.3, which had the sparser spare plan; on that candidate's own placement the
option alone gave +10.9 ps after the tree and +53.8 ps at the final extraction (a trial in a
development build, not a recorded run). The repair round on the routed database (Routing) still sizes
cells for slack and area together, within its 15 ps margin.

Hold is repaired at SS and FF together to a margin of 10 ps, and only the hold-buffer list
(R-flavour ``HB1xp67`` to ``HB4xp67`` and ``BUFx2``) may be inserted: every other buffer and
inverter is barred for that step.

Routing
-------

Global routing is followed by ``repair_design`` and by setup and hold repair on the global routes,
with the same restriction to the hold-buffer list, and by detailed routing on M2 to M7 with up to 64
iterations. The channel obstructions of the floorplan keep all block metal off M7 in the channels.

The register files' M4 pins are 24 nm squares at the macro's edge, with a free gap of 76 nm before
the macro's M4 obstruction and the macro's own M4 supply stripes beside them. Where an M5 track fell
on a pin's inner half, the router dropped a via there and grew an M4 patch into the gap, which broke
end-of-line and spacing rules at two of the eight register files (233 markers in the first routed
run). The floorplan therefore puts an M5 obstruction over the strip from 12 nm to 100 nm inside
each register file's pin edge, so that vias meet the pins only at their outer end, and the route
closed with no marker.

The routed database and DEF are written before extraction, since extraction drops the router's
patches, and the stage then extracts with the kit's rules into routed.spef. The ECO stage reads the
routed database with that extraction. Where the worst setup or hold slack misses the block's targets
(5 ps each, blocks/partitioner/eco.tcl), it repairs on global-route estimates with margins of 15 and
12 ps, legalizes only new and resized cells, takes up the wires of every net whose pins changed or
moved and routes them again. Fillers of the three flavours then fill the rows, and the stage writes
6_final, extracts it into 6_final.spef and reports timing at SS and FF on it.

Stream
------

flow/lib/gds.py reads 6_final.def with the kit's LEF files into KLayout under the kit's layer map,
replaces each standard cell's LEF view with its layout from the kit's three GDS files, and writes
6_final.gds. A placed master without a drawn layout stops it, except the memories, which the kit
ships without one: they keep only their outline, because their LEF pins and supply stripes stand
24 nm apart and would read as spacing faults of the block.

Checks
------

checks/placed.tcl holds the placed block to the targets above, once with each mode's constraints.
It fails when it cannot read an input, and otherwise reports each of these as passed or failed.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - outline
     - core of the floorplan figures, 52% at the floorplan within 0.5 points, aspect ratio 1.6
       within 2%
   * - macros
     - twelve memories, R0 or MY, inside the core, fixed, no overlap; each table column against
       its edge with the hash table at the top of the north half and the region table below it;
       queues at the ends of the south band and copy buffers centred between them
   * - keep-outs
     - a halo of 2.16 um on every memory, and no cell within it
   * - channels
     - ``checks/channels.py``: the M7 blockages are exactly the setup's 36 channels, each with 30 usable
       tracks and 32 pitches free on the design's track grid, together at least 1,056 usable tracks,
       and no M7 shape of the block inside one; ``make channels`` runs it on the routed layout
   * - pins
     - every port on its edge and layers, north and south pins within the middle two thirds,
       supply pins on M9 alone
   * - layers
     - signal and clock layer ranges within M1 to M7, no special wiring on signal nets
   * - scan
     - no flop without a scan input; every ``SE``, and every clock gate's test pin, driven from
       ``scan_en`` through buffers and an even number of inverters
   * - slvt
     - the share of SLVT cells within the technology setup's limit
   * - supply
     - every supply pin on its net, and each net connected in one piece
   * - placement
     - ``check_placement``
   * - constraint names
     - no message while the constraints are read, so every name matches
   * - constraint coverage
     - no ``check_setup`` warning and no unconstrained endpoint

In shift mode, ``scan_en`` holds every clock gate open, and OpenSTA passes no edge through a clock
gate whose test pin is held at 1. The registers behind the gates are then untimed here, and the
check counts them apart with a note. Sign-off times them.

Each case in tests/cases/floorplan breaks one rule (a turned memory, overlapping memories, a cell
in a halo, an open supply pin, M7 metal in a channel, a channel one pitch short, a pin on the wrong edge, a flop without scan, a
name that matches nothing, outputs without a budget, a missing input) and must make the check fail
on that rule. ``make check-cases`` runs them.

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
   * - ``make synth``
     - build/partitioner/synth/synth.v and its reports
     - 20 s
   * - ``make floorplan``
     - floorplan.odb, floorplan.def, floorplan.figures
     - 10 s
   * - ``make place``
     - placed.odb, placed.def, placed.v, chains.figures, timing reports and figures
     - 15 s
   * - ``make cts``
     - cts.odb, cts.def, cts.v, timing reports and figures
     - 40 s
   * - ``make route``
     - routed.odb, routed.def, routed.v, routed.spef, timing reports and figures
     - 80 s
   * - ``make eco``
     - 6_final.odb, 6_final.def, 6_final.v, 6_final.spef, timing reports and figures
     - 30 s without a repair
   * - ``make views``, ``make views-check``
     - the views in build/partitioner/views, and their check
     - 30 s, 60 s
   * - ``make channels``
     - channels.check on 6_final.def
     - 20 s
   * - ``make gds``
     - 6_final.gds
     - 85 s
   * - ``make -j2 check``
     - placed.func.check, placed.shift.check
     - 125 s
   * - ``make check-cases``
     - a verdict for each case in build/partitioner/cases
     - 409 s
   * - ``make equivalence``, ``make equivalence-final``
     - the equivalence proofs of synth.v and of 6_final.v against the RTL
     - 23 s, 90 s
   * - ``make scan-shift``, ``make reset-x``
     - the gate-level checks of 6_final.v in build/gate/6_final
     - 20 s each
   * - ``make cells``, ``make figures``
     - cts.cells and 6_final.cells, and the SS and FF figures of both layouts
     - 15 s, 7 min
   * - ``make correlation``
     - build/partitioner/correlation/report.txt and correlation.check
     - 4 min
   * - ``make picture``
     - doc/images/layout.png
     - 10 s
   * - ``make early``
     - the sign-off's early run on placed.def
     - 216 s
   * - ``make signoff``
     - the whole sign-off run in build/signoff/partitioner, then the own checks above
     - 33 min

The times are those of run 2026-12-21-signoff-2, with 8 threads; the checks and the early run are
from earlier runs. ``make flow-ci`` runs synthesis through placement with both checks and the
cases, and ``make ci`` adds the technology setup. A stage is redone only when the content of one of
its inputs changes: each has a stamp in build/partitioner/stamps that holds a hash of its input
files and settings and is rewritten only when that hash changes. ``make all`` rebuilds every result
up to placement, and ``TECH_COMMAND`` names the command that writes the technology setup for
``make tech``.
