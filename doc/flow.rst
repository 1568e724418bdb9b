Flow reference
==============

The flow is a small library of OpenROAD Tcl stages driven by make. It is split three ways: the technology
setup in ``flow/tech``, which every block of the chip inherits unchanged; the stages in ``flow/lib``, which any
block runs; and each block's own files in ``blocks/BLOCK``. The Makefile takes the block's name
(``make BLOCK=partitioner``, the default), includes ``blocks/BLOCK/block.mk`` and writes every result into
``build/BLOCK``. A second block adds only its folder, its RTL and its constraints.

Each stage reads the database of the stage before, saves its own database and DEF, and writes its reports.
A stage is run again when the content of one of its inputs changes, not its date: make keeps a digest of the
inputs of each stage in ``build/BLOCK/stamps``. Every run uses the thread count ``THREADS`` (8), and two runs
on the same inputs give the same files.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Target
     - Script
     - Work and results
   * - ``tech``
     - ``flow/tech/make_tech.py``
     - Technology setup in ``build/tech`` (Technology setup)
   * - ``synth``
     - ``tools/synth.tcl``
     - Netlist ``synth/synth.v`` at the slow corner, with the synthesis dont-use list
   * - ``floorplan``
     - ``flow/lib/floorplan.tcl``
     - Outline from the netlist's area, the block's macros and M7 channels, taps, pins, grid, scan flop swap;
       ``floorplan.odb``, ``floorplan.def``, ``floorplan.figures``
   * - ``place``
     - ``flow/lib/place.tcl``
     - Port buffers, timing-driven global placement, the block's scan stitching, the layer range of the long
       nets (``flow/lib/long_nets.tcl``), electrical repair and legalization; ``placed.*``, ``long_nets.tsv``
   * - ``cts``
     - ``flow/lib/cts.tcl``
     - Clock trees from the clock-tree list with the memories' clock pins joined after, setup repair, hold repair
       at both corners with the hold-buffer list; ``cts.*``
   * - ``route``
     - ``flow/lib/route.tcl``
     - Global routing, repairs on its estimates, detailed routing, extraction; ``routed.*``, ``routed.spef``
   * - ``eco``
     - ``flow/lib/eco.tcl``
     - Repair of the routed database where its extracted slack misses the block's targets, fillers, extraction;
       ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.spef``
   * - ``gds``
     - ``flow/lib/gds.py``
     - Stream of ``6_final.def`` with the kit's cell layouts, in KLayout
   * - ``views``
     - ``flow/lib/views.tcl``, ``flow/lib/views.mk``
     - Abstract, pin order, netlists, constraints of each mode and timing models of each corner, the
       functional ones for each grade (Integration notes)
   * - ``picture``
     - ``flow/lib/picture.tcl``
     - ``doc/images/layout.png`` from ``6_final.def``

Each stage from ``floorplan`` on saves ``STAGE.odb`` and ``STAGE.def``, writes the layer ranges of its nets
beside them (``STAGE.ranges``, net and range on each line, since a DEF does not hold them) and reports setup and
hold at the slow corner with the stage's setup margin (``STAGE.setup.rpt``, ``STAGE.hold.rpt``, ``STAGE.limits.rpt``,
``STAGE.figures``). Detailed routing leaves its markers in ``route.drc.rpt``.

Files a block provides
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``block.mk``
     - ``TOP``, ``RTL_LIST``, ``SDC_FUNC``, ``SDC_SHIFT``, ``MACROS``, and the lists ``BLOCK_SETTINGS``,
       ``BLOCK_FLOORPLAN``, ``BLOCK_PLACE`` and ``BLOCK_ECO`` that make digests for each stage
   * - ``settings.tcl``
     - Every setting of the stages, by stage (the table below), read by each stage through ``setup.tcl``
   * - ``macros.tcl``
     - Macro placement, halos and orientations, after the outline
   * - ``channels.tcl``
     - The M7 reservation from the technology setup (``m7_reserve``) and the block's count of channels
   * - ``pins.tcl``
     - Pin placement, sides and layers
   * - ``grid.tcl``
     - The supply grid, with the core strap pitch and phase of the technology setup
   * - ``stitch.tcl``
     - The scan chain plan, stitched by location after global placement
   * - ``eco.tcl``
     - The targets and margins of the repair round on the routed database, and any edits of the block's own

Variables
---------

make exports the inputs of the stages as environment variables, which ``flow/lib/setup.tcl`` reads.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Variable
     - Meaning
   * - ``FLOW_BLOCK_DIR``, ``FLOW_TOP``
     - The block's folder and top module
   * - ``FLOW_PLATFORM``, ``FLOW_TECH``
     - The kit's platform folder and the technology setup's folder
   * - ``FLOW_RESULTS``, ``FLOW_THREADS``
     - The results folder and thread count
   * - ``FLOW_LEF``
     - Technology LEF, cell LEFs of the three flavours and the memories' LEFs
   * - ``FLOW_LIBERTY``, ``FLOW_LIBERTY_FAST``
     - Slow and fast Liberty of the cells and memories; the fast corner is loaded from the clock tree on
   * - ``FLOW_SDC``, ``FLOW_NETLIST``
     - The functional constraints and the synthesized netlist
   * - ``FLOW_WIRE_ESTIMATE``
     - The wire values before global routing (``flow/tech/wire_estimate.tcl``)
   * - ``FLOW_NET_LAYERS``
     - The file that gives nets their layer ranges and writes them out (tools/README.rst)

The settings in ``settings.tcl`` are Tcl variables, by stage:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Stage
     - Settings
   * - all
     - ``MAIN_CLOCK`` (the register clock, whose tree the memories join), ``SCAN_ENABLE``
   * - floorplan
     - ``UTILIZATION``, ``ASPECT_RATIO``, ``CORE_MARGIN``, ``SITE``, macro halo and spacing, pin share, layers and
       length, ``CHANNEL_COUNT``, ``TAP_DISTANCE``, memory mesh and ``M8_OFFSET``
   * - place
     - ``PLACE_DENSITY``, ``PLACE_SEED``, ``PORT_BUFFER``, ``HOLD_BUFFERS``, ``SETUP_SLACK_MARGIN``,
       ``LONG_NET_LAYERS`` (the range of the long nets, with ``SIGNAL_LAYERS`` for their choice; Correlation
       of estimates with extraction, Layer ranges)
   * - cts
     - ``CLOCK_ROOT_BUFFER``, ``CLOCK_MAX_SKEW``, ``CLOCK_MAX_SINK_SLEW``, ``CTS_SETUP_MARGIN``,
       ``HOLD_SLACK_MARGIN``
   * - route
     - ``SIGNAL_LAYERS``, ``CLOCK_LAYERS``, ``ROUTE_SETUP_MARGIN``, ``ROUTE_ITERATIONS``, ``SLEW_MARGIN``,
       ``CAP_MARGIN``
   * - eco
     - ``ECO_SETUP_TARGET``, ``ECO_HOLD_TARGET``, ``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN`` (in ``eco.tcl``)

Speed grades and margins
------------------------

The block has one layout for its two speed grades, 1.0 GHz and 1.1 GHz at SS. Every stage, synthesis
included, reads the fast grade's functional constraints (``SDC_FUNC``, ``constraints/func_fast.sdc``), and
``make signoff`` judges the routed layout at both grades with ``signoff/partitioner.toml`` and
``signoff/partitioner_fast.toml``. Both grades' constraint files set only the clocks and read the ports,
derates and crossings from ``constraints/func_interface.sdc``, which ``SDC_INCLUDED`` adds to the digests of
synthesis and of every layout stage. Synthesis takes the period from the constraints and maps for it with
its default goal and effort; the speed goal and the high effort gave the same netlist at 909 ps.

The stages' setup margins are absolute, so at 909 ps they take a larger share of the cycle:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Setting
     - ps
     - Share of 909 ps, and what it covers
   * - ``SETUP_SLACK_MARGIN`` (place)
     - 25
     - 2.8%, the loss from placement to routing
   * - ``CTS_SETUP_MARGIN``
     - 15
     - 1.7%, the loss from the tree to routing
   * - ``ROUTE_SETUP_MARGIN``
     - 5
     - 0.6%, the difference of the global routes' estimate and extraction
   * - ``ECO_SETUP_TARGET``, ``ECO_SETUP_MARGIN``
     - 5, 15
     - 0.6% and 1.7%, the repair round on the routed database
   * - ``HOLD_SLACK_MARGIN``, ``ECO_HOLD_TARGET``, ``ECO_HOLD_MARGIN``
     - 10, 5, 12
     - hold does not depend on the period

Metal-only ECO
--------------

A fault found after the masks are made is mended on the spare cells that placement puts down (Layout, Spare
cells), in metal alone. The stage works on a release's routed database and keeps every cell, filler and
untouched wire where it is. A later ECO is run as the rehearsals are:

.. code-block:: sh

   # the changed RTL files, under their own names, in a folder of their own (never in rtl/)
   make metal-eco ECO_CHANGE=DIR [ECO_BASE=build/partitioner] [ECO_OUT=build/eco/NAME]
   make eco-differs ECO_CHANGE=DIR      # the ECO netlist differs from the release's synthesis (a witness)
   make eco-proof-jobs ECO_CHANGE=DIR   # the ECO netlist proved equal to the changed RTL
   make eco-signoff ECO_CHANGE=DIR      # signoff/eco_NAME.toml: frozen, equiv, rtl, timing, drc, lvs, routing
   make eco-cases ECO_CHANGE=DIR        # the stage's bad cases, each of which must fail
   make eco-rehearsals                  # all of the above for the three cases of tests/cases/eco

It takes a change folder (changed copies of RTL files under their own names) and the release's build
(``6_final.odb``, ``6_final.def``, ``6_final.v`` and its synthesis), needs the PyPI package python-sat, and
runs:

#. synthesis of the RTL list with the changed files in place, with the release's settings
   (``ECO_OUT/synth/synth.v``; the rules stand in ``tools/eco.mk``), and the base's timing at SS on its
   extraction, one line a pin: the latest arrival and the earliest required time
   (``ECO_OUT/base_timing.tsv``, a session of ``flow/lib/spare_eco.tcl``, a few seconds);
#. the functional patch (``flow/lib/eco_patch.py``, about a minute; its docstring gives the method). The
   routed netlist and the new synthesis go on one hashed AND graph, with registers by name and scan_en at
   0, and are reduced by simulation and windowed proofs, so that a new node equal to a routed one is that
   node. Changed compare points are those that simulation or a proof tells apart. The change is then made
   where it enters the logic: greedily, a new node takes the place of a routed net at some or all of its
   loads where that leaves the fewest points apart, and only where the moved loads reach changed compare
   points alone, so that no spare lands on the paths of a register that the change leaves as it was
   (traced from the cells that read the net past buffers and inverters, since a scan input that no
   move touches keeps a term in the graph). The cones of these internal points, of the points
   still apart and of new registers are cut at routed nets outside the logic fanout of every moved pin,
   so that the patch closes no loop, and mapped by
   synthesis onto the plan's spare types alone (``tools/map_patch.sh``), for speed, with the base's
   arrival at each routed net that the cone reads as an input delay and the base's earliest required time
   at the pins that each root takes as an output delay, on a virtual clock of the block's period. Where
   the base has a node in both phases (a rebuffering inverter's input and output), the cone reads the
   phase that arrives first, and the mapping takes the inversion into its gates. Roots of
   one function share one output of the cone, which would else cost a buffer. The spares near one place
   are the fewest groups that the grid puts within the reach's Manhattan distance of any point (four on
   this block's grid). XOR2 and XNOR2 gates beyond what those groups hold of both types together are
   rebuilt from AOI21 and NOR2 (or OAI21 and NAND2), the gate with the earliest inputs first; the rest are
   shared between the two types in proportion to those spares, an XOR2 becoming an XNOR2 with an
   inverter on its earlier input (by the base's arrivals) or the other way round. A type still used beyond
   the spares near one place makes the next of up to four mappings avoid it (never the inverter), and
   the mapping that goes least beyond them is kept. The patched netlist is rebuilt
   and proved equal to the new synthesis at every compare point before ``ECO_OUT/patch.json`` is written;
   a new register goes on the plan's scan flop;
#. the layout (``flow/lib/spare_eco.tcl`` in three sessions, ``flow/lib/spare_eco.py`` between them):
   each patch gate goes to the free spare of its type nearest the centroid of the pins it joins, and the
   stage stops with an error naming the gate when no free spare of that type lies within the plan's reach
   (25 um) and no gate of the type placed before it can move to another free spare within its own reach
   to free one; the assignment is then refined, each gate moving to a free spare of its type or swapping with
   another patch gate where that shortens the patch's weighted nets (half perimeters of their pins times
   each net's weight), while it stays within the reach of its pins' centroid. The refinement runs in
   rounds (``ECO_TIMING_ROUNDS``, 4). After each, the assignment is connected in a trial of the router,
   timed at SS on the base's extraction with the touched nets estimated anew, and taken back; a patch net
   whose worst slack at the patch's pins lacks ``ECO_TIMING_MARGIN`` (50 ps), or whose slew exceeds
   ``ECO_SLEW_TARGET`` (150 ps), gains ``ECO_TIMING_WEIGHT`` (2) for each margin lacked, and the round with
   the best worst slack, less any slew beyond the target (the standing), stands. Path moves follow, since
   the rounds weigh wire and not the path: each patch gate on the worst path of a trial tries the six free
   spares of its type nearest its pins' centroid and a swap with each other patch gate of its type, each
   in a trial, and takes the move that raises the standing most. Then taps: for each existing net by
   which the worst path enters the patch, a free spare buffer among the three nearest the net's driver
   takes the patch's pins on that net, so that a weak base driver no longer drives the patch's wire; the
   best tap that raises the standing stays, and the path moves run again. Moves and taps keep every gate
   within the reach, and end when the worst slack has the margin with the worst slew within the target,
   when no gate or net of the worst path gains, or after ``ECO_PATH_TRIALS`` (300) trials in all
   (``spare_patch.log`` lists each round, move and tap, and the ten patch nets of the highest slew).
   Then the spares' inputs leave their tie nets for the patch nets, a used flop's clock joins the
   nearest register's leaf net, and each moved load pin goes to its patch net. The touched nets lose their
   wires; in a scratch session every other net is held as special wiring, the touched nets alone are
   routed, and their wiring is spliced into the patched DEF. Where the router ends with markers (after
   a further call that goes on from its wires), the held nets named by a marker or with a shape within
   0.3 um of one are routed with the touched nets in another pass, up to three passes; the stage stops
   with an error if markers remain. Those neighbours count as rerouted nets;
#. extraction as in the flow, the stage saved as ``eco.odb``, ``eco.def``, ``eco.v``, ``eco.spef`` and
   ``eco.gds``, and ``eco.report``: spares used, nets rerouted, wire added, the worst setup slack at SS and
   hold slack at FF through the patch nets, the run time, and a comparison of the DEF with the base that
   fails if any untouched net, cell or supply net changed.

What it checks. ``eco-differs`` (``flow/lib/eco_differs.py``) compares ``eco.v`` with the release's synthesis,
which the release's proof showed equal to the unchanged RTL, register by register, and passes only with a
point that differs and an input assignment that shows it (its bad case, the release's own netlist, must
find none). ``eco-proof-jobs`` proves ``eco_named.v`` equal to the changed RTL; that copy of ``eco.v`` gives
each used spare flop the name of its register in the changed RTL's synthesis, since the proof pairs
registers by name and found no relation for a spare's name. The sign-off configuration of a rehearsal
(``signoff/eco_NAME.toml``) starts ``[frozen]`` from the release's ``6_final.def`` and keeps the base layers,
the placement, the pins, their order, the outline and the clock tree; a used spare flop, which becomes a
sink of the tree, is listed under ``except`` with its reason. Its ``files.synth`` is the changed RTL's
synthesis and its design file lists the changed RTL. A later ECO copies one of these configurations.

State on release 1.5 (run 2026-12-24-eco-path-moves, stage of commit ``df79f5e``): the three rehearsals
are made, proved EQUIVALENT to their changed RTL and pass 14 of 14 checks of their configuration at
1.0 GHz on the release's routed database. The control patch (37 gates and a tap, an 8-bit compare
behind table write data from weak drivers) has +62.1 ps of setup at SS at sign-off and reads -53.3 ps
in the stage's own timing at 909 ps. The slew target of the stage's rounds was set on
the control case of release 1.3, whose trials read its worst tap 35 to 90 ps lower than the routed
extraction did.

Technology setup
----------------

``make tech`` runs ``flow/tech/make_tech.py``, which writes the cell lists, the dont-use patterns, the SLVT limit,
the M7 reservation with its strap phase, and the layer resistance and capacitance fitted to the kit's
extraction, then checks the fitted values against a fresh extraction. ``flow/tech/selftest.py`` runs that check
and the M7 trial on good and bad inputs. Both are described in the Technology setup document.

Checks
------

The project's own checks read the stages' results: ``check`` (the placed block in each mode, the M7 channels
among them), ``channels`` (the channels on the routed layout), ``ir``, ``equivalence-final``, ``scan-shift``,
``reset-x``, ``cells``, ``figures``, ``correlation``, ``views-check`` and ``spares`` (the spare cells against their
plan). ``make signoff`` runs the sign-off
command on the routed block and then every one of them. The tools that run each step are listed in
``tools/README.rst``.
