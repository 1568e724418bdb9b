Integration notes
=================

The partitioner is a flat ASAP7 block of 202.716 um by 128.520 um (26,053.1 um\ :sup:`2`) that sits
between the crossbar and one 16-channel memory side. The chip has two instances, one for each memory
side. Requests enter on the north edge and commands leave on the south edge. The block routes its
signals on M1 to M7 and its supply on M8 and M9, keeps 36 channels of M7 free for the top's buses,
and is delivered with the views listed below. The sign-off state of the views is given at the end.

Ports
-----

The functions of the ports are given in the interface document. Each port's budget is the part of the
cycle that the top takes outside the block, as an input or output delay on the port's clock, with a
``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 14 34

   * - ports
     - edge
     - clock
     - budget (func)
     - timing inside the block
   * - ``clk``, ``rst_n``
     - north
     - ``clk``
     - reset 500 ps
     - clock root; ``rst_n`` registered once at the port
   * - ``req0_*``, ``req1_*``
     - north
     - ``clk``
     - 550 ps in and out
     - 420 ps (331.7 ps at 1.1 GHz) to the ingress entries, which are written on the registered ready
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - north
     - ``ring_clk``
     - 4.5 ns in and out
     - registered at the ring slave
   * - ``cmd0_*`` to ``cmd3_*``
     - south
     - ``clk``
     - 350 ps out
     - from the bus register
   * - ``copy_wr_valid``, ``copy_wr_channel``, ``copy_wr_id``, ``copy_wr_beat``, ``copy_wr_data``
     - south
     - ``clk``
     - 350 ps out
     - from the output buffer, through a select on its registered read pointer
   * - ``copy_wr_ready``
     - south
     - ``clk``
     - 500 ps in
     - to the copy write output buffer's pointers, the sent flags and the copy buffers' read enables
   * - ``credit_return``
     - south
     - ``clk``
     - 500 ps in
     - to the first register
   * - ``copy_rd_*``, ``completion0_*`` to ``completion3_*``
     - south
     - ``clk``
     - 400 ps in
     - 570 ps to the first register
   * - ``scan_en``, ``scan_in``
     - west
     - ``clk``
     - 500 ps (func), 3.0 ns (shift)
     - ``scan_en`` is held at 0 in func and 1 in shift
   * - ``scan_out``
     - east
     - ``clk``, ``ring_clk`` (chain 15)
     - 3.0 ns (shift)
     - from the last flop of each chain

The pin order file (``partitioner.pins``) gives each pin's edge, layer and position in order along each
edge. Pins stand on M5 and M7 in the middle two thirds of the north and south edges, M7 pins outside
the channels, and on M4 and M6 on the sides. ``cmd0_data[63]`` to ``cmd3_data[63]`` are constant 0 by
the command format and have no timing arc.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz in func, or at 1.1 GHz (909 ps) in the fast grade, and at 100 MHz in shift, and
``ring_clk`` at 100 MHz in both modes. Both grades are one layout and one set of views but for the
functional SDC view and timing models, and the port budgets in nanoseconds are the same at both. The
two clocks are asynchronous. Every path between them goes through the ring handshake's two-stage
synchronizers (``u_ring.request_q`` into the core and ``u_bridge.acknowledge_q`` back), whose data is
held stable while qualified, so the top needs no timing between the clocks and must not balance them.
The block's own clock tree starts at the ``clk`` pin. Its insertion delay at SS is 177.2 to 206.5 ps
to the registers and 194.8 to 219.8 ps to the memories (run 2026-12-24-release-1.5, ``make figures``),
so the top balances its flops against the pin with the latency of the Liberty model.

``rst_n`` and ``ring_rst_n`` are active low and synchronous to their clocks, and each is registered at the
port. At power-up both must be low together in one core cycle, since the migration registers,
``tables_ready`` and the captured ring write are cleared only then. After that either may be used alone.
With the first rising edge that samples ``rst_n`` low counted as edge 1, a core reset alone holds
``req0_ready`` and ``req1_ready`` low from edge 2 and every ``cmd*_valid`` and ``copy_wr_valid`` low
from edge 3, ignores returns, completions and credits, and must be given to the channel controllers of
the same memory side, which drop everything in flight, a command or beat sampled at edge 2 included. The ring keeps running. A ring
reset alone drops ring flits and sends no response for an access it cut, while requests keep flowing.
The sequence per event is given in the interface document's reset table.

Scan
----

Scan is full scan with 16 chains. Chains 0 to 14 hold the ``clk`` flops (705 or 706 each) and chain 15
the 178 ``ring_clk`` flops; no chain mixes clocks or ends on a synchronizer's first stage. Chain *n*
runs from ``scan_in[n]`` on the west edge to ``scan_out[n]`` on the east edge. In shift mode ``scan_en``
is 1, both clocks run at 10 ns, and every port has 3.0 ns of the period outside the block. The scan
flops (``SDFH``) have only an inverting output, so a chain inverts its data an odd or even number of
times as its length gives; the tester's patterns come from the routed netlist. At the top the chains
of the two instances may be joined or kept apart; ``scan_en`` of both must come from one tree.

Supply
------

VDD and VSS are the block's M9 straps, 1.6 um wide at a 10.8 um pitch each, full height. The top joins them from above along their length. The block's share of the static
drop is 2.5% of the supply on each rail, judged with the straps fed along their length and each memory
at 5 mW at 1.0 GHz and 5.5 mW at 1.1 GHz (a register file at its own clock-pin power, which is
higher). In run 2026-12-24-release-1.5 the block drew 83.6 mW at 1.0 GHz and 91.6 mW at 1.1 GHz at TT
in the bench's workload (64.4 and 70.6 mW in the memories), and the sign-off ``ir`` check found 8.98 mV
(1.28%) and 9.87 mV (1.41%) on VDD, and 9.24 mV (1.32%) and 10.2 mV (1.45%) on VSS, the worst nodes at
the clock buffer of a queue memory in the south band (``u_queues.u_queue3``). The memories' share rests
on their typical views and is an estimate.

M7 channels
-----------

A third of the M7 tracks over the block is kept for the top's crossbar-to-memory buses, which cross the
block from north to south. The technology setup defines the reservation, so every block of the chip
keeps the same pattern: a full-height channel midway between each two M5 strap pairs, at a 5.4 um pitch
from the die's west edge, each 32 M7 pitches (2.048 um) wide. The top's M7 must stand 0.072 um from a
wide obstruction, so each channel gives the top 30 usable tracks, the outer track on each side not
counting. The block has 36 channels and 1,080 usable tracks of 3,167 (at least 1,056 required). The
block puts no metal on M7 in a channel, supply included, and the LEF abstract leaves every channel free.
The top may route any signal on M7 in a channel. A 256-bit bus of the top spans nine channels.

The west edges of the 36 channels, in um from the block's west edge (each channel is 2.048 um wide, and
its usable tracks start 0.096 um inside the west edge), as ``checks/channels.py`` computes them from the
technology setup:

4.208, 9.648, 15.024, 20.464, 25.840, 31.216, 36.656, 42.032, 47.408, 52.848, 58.224, 63.664, 69.040,
74.416, 79.856, 85.232, 90.608, 96.048, 101.424, 106.864, 112.240, 117.616, 123.056, 128.432, 133.808,
139.248, 144.624, 150.064, 155.440, 160.816, 166.256, 171.632, 177.008, 182.448, 187.824, 193.264.

Placement of the instances
--------------------------

The two instances are placed unmirrored (R0), each under its memory side's crossbar port, so that the
north edge faces the crossbar and the south edge the memory side. A mirrored instance (MY) keeps its
pins but reverses their order along the edges and moves the channels to the mirror image of the list
above, which lies off the setup's phase; the top must then take the channels from that instance's
abstract. Each instance must be placed with its origin on the top's M7 track grid (a multiple of
0.064 um from the top's track origin) so that the channels' usable tracks are the top's tracks.

Views
-----

``make views`` writes the views from the routed database into ``build/partitioner/views``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``partitioner.gds``
     - the merged stream; the memories are kept as their LEF outline, since the kit has no layout for
       them
   * - ``partitioner.lef``
     - abstract: size, pins on their layers and edges, VDD and VSS on the M9 straps, M1 to M7 obstructed
       except the pins and the M7 channels, the M8 straps obstructed
   * - ``partitioner_ss.lib``, ``partitioner_tt.lib``, ``partitioner_ff.lib``
     - timing models in func mode at 1.0 GHz at SS (0.63 V, 100 C), TT and FF, each written in a session
       of its own from the extracted design, with the ports' driving cells left out
   * - ``partitioner_fast_ss.lib``, ``partitioner_fast_tt.lib``, ``partitioner_fast_ff.lib``
     - the same for the fast grade, from its constraints at 909 ps
   * - ``partitioner_shift_ss.lib``, ``partitioner_shift_ff.lib``
     - timing models in shift mode at SS and FF, written in the same way with ``scan_en`` free
   * - ``partitioner_shift_ss.sdc``, ``partitioner_shift_ff.sdc``
     - the constraints that each shift model was written from
   * - ``partitioner.v``, ``partitioner.physical.v``
     - the routed netlist without and with fill, tap and decap cells
   * - ``partitioner.spef``
     - parasitics of the kit's one extraction model, for all three corners
   * - ``partitioner.func.sdc``, ``partitioner_fast.func.sdc``, ``partitioner.shift.sdc``
     - the constraints of each mode as the block is timed, the functional mode at each grade
   * - ``partitioner.pins``
     - pin order

Each analysis of the top takes the block as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - analysis at the top
     - view of the block
   * - functional setup
     - ``partitioner_ss.lib`` at 1.0 GHz, ``partitioner_fast_ss.lib`` at 1.1 GHz
   * - functional hold
     - ``partitioner_ff.lib`` (or ``partitioner_fast_ff.lib``), and the TT model at the typical corner
   * - scan shift setup and hold
     - ``partitioner_shift_ss.lib`` and ``partitioner_shift_ff.lib``
   * - flat timing across the block's edge
     - ``partitioner.v`` with ``partitioner.spef``, the kit's Liberty at the corner and the mode's SDC

The shift models are written from the shift constraints without the case analysis that holds
``scan_en`` at 1. A port held constant has no arc, and OpenSTA passes no rising clock edge through a
clock gate whose SE pin is held at 1, which would leave the first flops of chains 9 to 14 without a
clock. The shift models therefore give ``scan_en`` setup and hold arcs to ``clk`` and ``ring_clk``,
and give ``scan_in`` and ``scan_out`` the same arcs as with ``scan_en`` held. The sign-off modes keep
their case analysis. In the functional models ``scan_en`` has no arc.

The models leave out the following, which the top must supply or accept:

- The memories' Liberty views are typical only, and their timing is derated by 10% at every corner.
  Every figure of the timing models that passes through a memory, and the memories' share of the power
  and of the drop, is an estimate.
- The clock-to-output arcs carry no derate, while the setup and hold arcs carry the block's. The top's
  cell delay derates apply to the instance as to any cell, so with the block's 1.05 late and 0.95 early
  on the instance the top reads the block's own figures. A check derate at the top would count a
  second time.
- The clock-crossing exceptions between ``clk`` and ``ring_clk`` (``set_max_delay`` and
  ``set_false_path -hold``) are not in the models. The shift models' arcs from ``scan_en`` to
  ``ring_clk`` include the clock arrival at chain 15's flops and stand without the block's 909 ps bound.
- The ports' driving cells. The top's own drivers set the transitions at the pins.
- The block's port budgets, which refer to the register clock nearest the mean arrival. The models'
  arcs hold the clock arrival inside the block, so the top's port delays refer to the clock at the pin.
- A shift model at TT.

``checks/views/check_views.py`` reads each view back against the design (``make views-check``). It
times each shift model in a wrapper against the flat block with the model's own constraints. On the
layout of run 2026-12-24-release-1.5, the times at every scan port agreed within 0.50 ps at SS and
0.39 ps at FF, against a tolerance of 1.5 ps. The crossing arcs of ``scan_en`` are not compared.

Changes in release 1.5
----------------------

Release 1.5 mends three reset defects of release 1.4 (design review DR-41 to DR-43). The outline, the
pins (names, edges, layers and places), the supply pins, the M7 channels and the blockages of the
abstract are those of release 1.4, and so are the functional and shift constraints. Two behaviours
at the ports in a reset change, as Clocks and resets and the interface document's reset table give
them: in a core reset ``req0_ready`` and ``req1_ready`` are low from edge 2, so no request is taken
at that edge, and after a ring reset that cut an access the node stays busy for up to the first two
ring cycles after the reset, until the core's acknowledge of the cut access can no longer reach it.
Inside the block, a core reset no longer lets the copier write the bridge's last ring access
into a table.

The layout is new (6_final.def sha256 755c415408dd, run 2026-12-24-release-1.5), so the top takes
every view anew. Clocks and resets gives its clock insertion delay and Supply its power and drop.
The block's own hold at FF is 9.9 ps, on a scan link inside the bridge, and the mean clock-to-output
of the functional models is 427.5 ps at SS, 294.4 ps at TT and 220.0 ps at FF at both grades
(views-check of the same run). A metal-only change on the spares is rehearsed on this layout at
1.0 GHz (run 2026-12-24-eco-path-moves): a one-gate change, a change that uses a spare flop, and a
change that adds an 8-bit frame compare to the copier's settling count pass their sign-off
configurations. The compare's patch misses at 909 ps in the stage's own timing, so a change of that
size on the fast grade may need more than the spares.

Changes in release 1.4
----------------------

Release 1.4 adds the fast grade. The top gets, for each grade, the functional SDC view and the timing
models named above; every other view serves both. The outline, the pins (names, edges, layers and
places), the M7 channels and the blockages of the abstract are those of release 1.3. The supply pins
are new: the M9 straps of each net stand every 10.8 um, so the LEF has twice as many VDD and VSS
shapes, and the M8 straps under them are obstructed as before; the straps of release 1.3 keep their
places. The RTL changed in two places without a change at the ports: the ingress entries are written on
the registered ready, and the copy write outputs come from a two-entry output buffer through a select
on its registered read pointer (port table above). The crossings between ``clk`` and ``ring_clk`` are
bounded at 909 ps in both modes. The layout was new (6_final.def sha256 baf4a079bd0e), so the top took
every view anew; run 2026-12-23-release-1.4 gives that layout's figures.

Changes in release 1.3
----------------------

The outline, the pins (names, edges, layers and places), the supply pins, the M7 channels and the
blockages of the abstract are those of release 1.2, and the LEF abstract has the same pins and channels.
The block now holds 87 groups of spare cells (1,740 cells, Layout, Spare cells), which appear in the
netlists as cells with tied inputs and open outputs; they have no port and no timing arc, and the spare
flops are on no scan chain. The placement, clock trees, repairs and routing are new, so every view is
written again from the new layout (6_final.def sha256 79108fc77fd0), and the top took all of them
anew; run 2026-12-23-release-1.3 gives that layout's figures. A first candidate of release 1.3 (commit ``dc50769``) had 68 groups of spares
and another layout; its views are superseded. A later metal-only change on the spares keeps the outline,
pins and abstract; it changes the netlists, SPEF, GDS and timing models, which the top then takes again.

Changes in release 1.2
----------------------

The outline, the pins (names, edges, layers and places), the supply pins, the M7 channels and the
blockages of the abstract are those of release 1.1. The block's routing is new: the nets that can be
resistance-dominated, four in five of them memory outputs, now run on M6 and M7 inside the block
(doc/correlation.rst, Layer ranges), and the placement, clock trees and repairs changed with them. The
M7 channels still hold no block metal. Every view is written again from the new layout (6_final.def
sha256 c7a03ee5f809), so the top takes all of them anew, not only the timing models.

The timing models moved as follows against release 1.1, over the 1,668 arcs of the functional models,
by the largest value of each table (a comparison outside the committed scripts): by 12.3 ps at the
median at SS and 6.1 ps at FF. At SS the clock-to-output of ``scan_out[11]``, ``[13]`` and ``[14]``
grew by 81 to 93 ps, outputs that only the shift models time at the top, and the setup of port 1's
request inputs and of ``credit_return[11]`` fell by up to 85 ps. The block's own hold at FF was 7.9 ps
(10.4 ps in release 1.1), on the inputs of the copy read return and of port 1's requests.

Open targets
------------

Release 1.5 (commit ``93d1980``) passes the sign-off command at both grades, and the flow figures of
the requirements hold on the same run (run 2026-12-24-release-1.5). One target of the requirements
stays open: the copy rate stays below the requirement's figure, which touches the block's function
and not these views. The README gives it with its figure and cause.
