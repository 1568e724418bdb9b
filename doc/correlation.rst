Correlation of estimates with extraction
========================================

The partitioner is placed and its clock trees are built on estimated parasitics, and it is signed
off on the kit's extraction. This report compares the two at SS in functional mode and describes
the wire estimate that the flow uses before routing, so that the blocks that follow can take it
over or derive their own. The limits are the flow bring-up targets of the requirements:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
   * - resistance and capacitance of M2 to M7 before routing
     - within 5% of the kit's extraction
   * - estimated against extracted wire delay
     - median within 10%, for short, capacitance-dominated and for long, resistance-dominated arcs
       apart
   * - extracted post-route against post-CTS setup slack without margin
     - median over the 500 worst endpoints no more than 25 ps worse

Estimate before routing
-----------------------

The placement and clock-tree stages run in the router (tools/README.rst), which takes OpenROAD's
``estimate_parasitics -placement`` and ``set_wire_rc``. Before global routing it estimates a net from
the Steiner tree of its pins. Every micron of the tree gets one resistance and capacitance for
horizontal and one for vertical wire, and each pin is joined to the tree through the via resistors
between its own layer and the lowest signal layer.
Signal nets and the leaf nets of the clock trees take the signal values. Only the clock nets above
the leaf level take the clock values. Since release 1.2 the long nets carry a range of routing layers
(Layer ranges, below), and on those nets the router's estimate takes the layer values of the range
instead. Global placement, the repairs of the placement and clock-tree
stages and their timing reports use this estimate. The repairs of the routing stage use the global
routes, which take the per-layer values of the technology setup instead.

The values stand in flow/tech/wire_estimate.tcl, which checks/correlation/derive.py writes from one
routed layout. ``read_constraints`` sources it after layer_rc.tcl, whose two ``set_wire_rc`` lines it
replaces. Those lines average the layer values of M2 to M5 for signal nets and of M4 and M5 for
clock nets (24.5 ohm/um and 0.1385 fF/um for signal nets), and are called the layer-average estimate
here. The correlation check sources the same file and times the estimate in the router, so its
figures are those of the flow's own estimate.

With the same layout, constraints and values, the router and OpenROAD time the estimate alike.
The check times it in both on every run and reports the comparison. On the layout of
run 2026-12-22-release-1.1, 176,272 arcs of 0.01 ps and more were compared. The router's delay is
that of OpenROAD at the median, and within -0.3% and +0.2% at the 0.1% and 99.9% quantiles; 89 arcs
differ by more than 1%. The worst setup slack is 41.08 ps in the router and 40.96 ps in OpenROAD. On
the layout of run 2026-12-22-release-1.2, whose long nets hold layer ranges that OpenROAD cannot
give, the 1,989 arcs of those nets are left out; of the other 174,240 arcs 54 differ by more than 1%,
the 0.1% and 99.9% quantiles are -0.3% and +0.1%, and the worst setup slack is -12.81 ps in both. The
router leaves a net without an estimate where the mode's case analysis
holds it at a constant, which neither timer times (12,083 arcs on the release 1.1 layout and 12,016
on the release 1.2 layout, nearly all on the scan enable tree in functional mode); the check leaves
these arcs out. The router also counts the CON pins of the adder cells as endpoints (205 more than
OpenROAD), none of them among the 500 worst.

Derivation
----------

The derivation reads a routed DEF, extracts it with the kit's rules as the correlation check does,
and measures every net in three ways:

- its Steiner tree, from five estimates of OpenROAD itself that are written as SPEF. Four put
  1 kohm and 1 fF on each micron of one direction and one kind of net, so that each resistance and
  capacitance of the SPEF reads as a length. The fifth has all wire values near zero and leaves only
  the pin vias, which are taken off the path lengths.
- its routed wires in the DEF, as length on each layer, vias and patches.
- its extraction, as the total capacitance of the net and the least resistance from each driver to
  each of its loads.

Each value of the estimate is the product of three factors:

.. list-table::
   :header-rows: 1

   * - factor
     - measured as
   * - layer resistance and capacitance
     - routed length on each layer times its value of the technology setup, over the routed length,
       for each direction
   * - detour
     - routed length over Steiner length, for each direction
   * - pin access and path (resistance)
     - extracted driver-to-load resistance over the routed layer resistance that the arc's share of
       its net's Steiner tree carries
   * - vias, patches and neighbours (capacitance)
     - extracted capacitance of the net over the capacitance of its routed wires at the layer values

The signal factors are medians over the arcs of signal nets driven by cells, each arc taking the
values of its net, since every arc counts once in the wire-delay figure. The clock factors are
ratios of sums over the clock nets above the leaf level, since the insertion delay adds up whole
nets. The committed estimate was derived from the layout of run 2026-12-21-signoff-2 (commit
``11e154b``) with::

    python3 checks/correlation/derive.py --layout 6_final.def --run 2026-12-21-signoff-2 \
        --sdc constraints/func.sdc --layer-rc build/tech/layer_rc.tcl --out WORK \
        --estimate flow/tech/wire_estimate.tcl --threads 2

The run takes about 3.5 minutes. Over the signal arcs of that layout, the resulting estimate gives
the extracted path resistance within +2.4% and the net capacitance within +0.1% at the median.

A later block, or a new layout of this one, renews the estimate in the same way from its own routed
layout. The derivation's figures (derive.figures in the work folder) are kept beside the checks as
RUN.derivation.figures, and the new estimate is scored on a routed layout that the derivation did
not use.

.. generated factors begin

.. list-table:: Factors of the estimate, derivation on run 2026-12-21-signoff-2 (generated by checks/correlation/tables.py)
   :header-rows: 1

   * - factor
     - signal, horizontal
     - signal, vertical
     - clock, horizontal
     - clock, vertical
   * - layer resistance (ohm/um)
     - 24.85
     - 31.29
     - 14.50
     - 16.74
   * - layer capacitance (fF/um)
     - 0.1341
     - 0.1398
     - 0.1433
     - 0.1440
   * - routed over Steiner length
     - 1.033
     - 0.997
     - 1.017
     - 0.995
   * - resistance of pin access and path
     - 1.065
     - 1.065
     - 1.055
     - 1.055
   * - capacitance of vias, patches and neighbours
     - 1.214
     - 1.214
     - 0.920
     - 0.920
   * - estimate, R (ohm/um)
     - 27.32
     - 33.20
     - 15.56
     - 17.57
   * - estimate, C (fF/um)
     - 0.1682
     - 0.1692
     - 0.1341
     - 0.1318

.. generated factors end

.. generated shares begin

.. list-table:: Routed length by layer (%), derivation on run 2026-12-21-signoff-2 (generated by checks/correlation/tables.py)
   :header-rows: 1

   * - nets
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - signal nets of arcs under 8 um
     - 19
     - 36
     - 23
     - 9
     - 10
     - 2
   * - signal nets of arcs of 8 um and more
     - 10
     - 20
     - 28
     - 17
     - 21
     - 4
   * - clock nets above the leaf level
     - 1
     - 1
     - 20
     - 26
     - 33
     - 19
   * - clock leaf nets
     - 32
     - 40
     - 13
     - 9
     - 4
     - 2

.. generated shares end

Layer usage
    Signal arcs under 8 um run 55% of their routed length on M2 and M3, whose resistance of 29.7 and
    31.3 ohm/um lies well above the layer-average 24.5 ohm/um. The horizontal median mixes M2 with
    M4, and the vertical median is that of M3. This is the main cause of the layer-average estimate's
    miss on short arcs.

Detour
    Routed wire is 3.3% longer than the Steiner tree horizontally, where pin access adds short M2
    jogs, and equal to it vertically. Over all signal nets the routed length is 1.2% above the
    Steiner length, so the tree's length is right and the errors lie in the values per micron.

Vias, patches and neighbours
    The extraction gives 21% more capacitance than the layer values give for the same routed wires.
    A signal net carries 11.1 vias (0.88 V1 vias a pin) and 1.5 patches, and its neighbours fill
    more tracks than the half that the test structures of the technology setup assume. A
    least-squares split of the excess over via counts, patches and wire capacitance gave negative
    via values, so the three are kept as one factor.

Pin access and path
    The extracted resistance of an arc is 6.5% above what its share of the net's routed layers
    gives. An arc's own path, near the pins, runs on lower layers than the net's average, and pin
    access adds M1 and M2 metal that the routed length of its net does not show.

Clock nets
    The nets above the leaf level run on M4 to M7 and carry the clock-tree rule ``CTS_NDR_0``, which
    doubles their spacing. Their capacitance is 8% under the layer values. The leaf nets run 72% on
    M2 and M3 and are timed with the signal values. Their extracted capacitance is 0.144 fF/um of
    Steiner length at the median, so the signal capacitance of about 0.168 fF/um overstates them by
    about 17%, while their resistance (29.8 ohm/um of routed layers) matches the signal resistance.

Length dependence
-----------------

The extracted resistance per micron of an arc falls with its length, because longer nets move onto
M4 to M6. The capacitance per micron changes far less.

.. generated bands begin

.. list-table:: Signal arcs by Steiner path length, derivation on run 2026-12-21-signoff-2 (generated by checks/correlation/tables.py)
   :header-rows: 1

   * - Steiner path (um)
     - arcs
     - long arcs
     - extracted R (ohm/um)
     - extracted C (fF/um)
     - M2 / M3 (%)
     - M4 / M5 / M6 / M7 (%)
   * - 0 to 1
     - 45817
     - 0
     - 31.6
     - 0.1551
     - 24 / 42
     - 18 / 8 / 7 / 2
   * - 1 to 2
     - 26241
     - 0
     - 31.9
     - 0.1624
     - 21 / 38
     - 21 / 9 / 9 / 2
   * - 2 to 4
     - 23436
     - 0
     - 31.4
     - 0.1635
     - 20 / 36
     - 24 / 9 / 9 / 3
   * - 4 to 8
     - 24530
     - 0
     - 29.7
     - 0.1660
     - 16 / 35
     - 26 / 9 / 10 / 3
   * - 8 to 16
     - 26819
     - 6
     - 26.8
     - 0.1676
     - 13 / 28
     - 29 / 13 / 14 / 3
   * - 16 to 32
     - 26168
     - 150
     - 23.9
     - 0.1701
     - 11 / 22
     - 29 / 18 / 16 / 4
   * - 32 to 64
     - 11370
     - 32
     - 20.7
     - 0.1685
     - 8 / 16
     - 25 / 22 / 22 / 7
   * - 64 and above
     - 1222
     - 129
     - 16.0
     - 0.1679
     - 5 / 3
     - 22 / 14 / 49 / 7

.. generated bands end

The placement estimate holds one resistance per direction for every signal net, so it can follow
only one end of this range. The derived values follow the typical arc, and the arcs under 8 um are
65% of them. The long class of the wire-delay figure holds 310 to 340 arcs. On run
2026-12-21-signoff-2 their Steiner paths run from 9 to 180 um (32 um at the median). Between 80% and
90% of them come from memory outputs, whose drive resistance of 454 ohm makes an arc
resistance-dominated from about 20 um on. On these arcs the estimate is now 57% to 77% high.

A sweep of a single resistance at the measured capacitance of 0.1685 fF/um, timed on the layout of
run 2026-12-21-signoff-2 with the sessions of the check but outside its committed scripts, shows
that no value meets both classes:

.. list-table::
   :header-rows: 1

   * - signal resistance (ohm/um)
     - 16
     - 19
     - 22
     - 24.5
     - 27
     - 28
     - 30
   * - short arcs, median error (%)
     - -41.1
     - -31.3
     - -21.5
     - -13.3
     - -5.2
     - -2.0
     - +4.5
   * - long arcs, median error (%)
     - -11.3
     - +4.6
     - +19.7
     - +32.1
     - +44.5
     - +49.6
     - +59.7

The short class needs at least about 25.5 ohm/um and the long class at most about 20 ohm/um, so
no estimate of fixed values per micron meets both. Closing the figure needs an estimate before
routing whose resistance follows the net length or the layer a net will take.

Rules estimate
--------------

The router can also foretell the extraction from the kit's extraction rules (rcx_patterns.rules),
the file that the routed block's extraction reads, in place of values per micron. This is the fourth
estimate tried, called the rules estimate here. tools/estimate_rules.tcl selects it and reads the
rules file. It is sourced where the wire estimate is, after layer_rc.tcl, whose via values join the
pins to the tree and whose layer lists name the layers of signal and clock nets. Nothing in it is
fitted to a layout. Without layer_rc.tcl the router guesses the via resistance from the LEF's sizes,
and the short arcs come out more than twice too slow.

The rules estimate counts the wires that surround a net where there are any. The placement and
clock-tree stages have none, so the check takes the signal wires out of the routed layout before it
times any estimate. The estimates of fixed values give the same delays with and without the wires.

``make correlation-record`` scored it on two routed layouts, the release layout and the layout of
run 2026-12-21-signoff-3 (the columns "rules estimate" below):

.. list-table::
   :header-rows: 1

   * - layout
     - short arcs
     - long arcs
     - post-route less post-CTS slack
   * - run 2026-12-21-release-1.0
     - -8.7%
     - -13.8%
     - +3.5 ps
   * - run 2026-12-21-signoff-3
     - -7.9%
     - -15.2%
     - +29.7 ps

It meets the short class and misses the long class by 3.8 to 5.2 points, so it is not adopted and
the flow keeps the derived estimate. On the long arcs of the release layout its path resistance is
9.8% below the extraction at the median and its net capacitance 1.8% above it: it puts more of a
long path on the upper layers than the router does, and the distributed delay of the routed tree,
whose branches load the path unevenly, adds the rest of the miss. On the short arcs its path
resistance is 5.0% low and its net capacitance 2.1% high. These resistance and capacitance figures
come from the estimate written as SPEF and compared with the extraction outside the committed
scripts.

Layer ranges
------------

Every estimate above follows the router from one side: it guesses the layers that the router will
give a net. Since release 1.2 the flow also moves the other side. The placement stage gives the
nets that can be resistance-dominated a range of routing layers, which the router keeps to in its
repairs, in global routing and in detailed routing, and which the nets behind buffers that the
repairs insert take over (tools/net_layers.tcl). The estimate and the routes of these nets then
agree on their layers by construction, however the rest of the block is routed.

Does the estimate follow a range?
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the release 1.1 layout with its signal wires taken out, the net of
``u_map1.u_region_table.u_ram/rd_out[8]`` (two loads, 134 um from the driver to the farther one) was
timed with the rules estimate under two ranges and without one, outside the committed scripts:

.. list-table::
   :header-rows: 1

   * - range of the net
     - wire delay to either load (ps)
   * - none (the signal layers, M2 to M7)
     - 21.4
   * - M6-M7
     - 19.5
   * - M2-M3
     - 44.7
   * - extraction of its route on that layout (M4 to M6)
     - 28.1

The rules estimate takes the layers of the range, so the estimate needs no setting of its own: the
layouts' ranges are what set it up. The database keeps the ranges but a DEF does not, so every stage
writes them beside its layout (``NAME.ranges``), and the correlation check gives them to the nets
again in each session that times an estimate in the router. The router's estimate of values follows a
range too: on a net with a range it takes the layer values of the range in place of the values per
micron of flow/tech/wire_estimate.tcl. OpenROAD has no ranges, so the comparison of the two timers
leaves the arcs of these nets out (1,989 arcs on 521 nets on the trial layout below, where they
would differ by up to 58%).

Which nets
~~~~~~~~~~

An arc is long and resistance-dominated when the resistance of its wire (Rw) reaches the drive
resistance of its driver (Rd), as the check classes it. No route is shorter than the Manhattan
distance from the driver to its load, and no signal layer of M2 to M7 has more resistance per micron
than M3, 31.3 ohm/um in the technology setup (from the kit's extraction rules). A net can therefore
hold a long arc only where its distance to its farthest load times 31.3 ohm/um reaches Rd, and every
such net gets the range (flow/lib/long_nets.tcl, after global placement and the scan stitching, ahead
of the placement stage's repairs). For a memory output (Rd 454 ohm at SS) that length is 14.5 um,
which takes in the "about 20 um" from which the memory outputs were seen to be resistance-dominated;
for the standard cells that the rule picked (1.2 to 3.6 kohm) it is 38 to 116 um. Nets that a clock
drives, that case analysis holds constant (the scan enable in functional mode), and nets driven by
tie cells or by ports (whose buffers drive the nets inside) are left out.

On the layout of the trial below the rule picked 476 nets with 20.8 mm of driver-to-load distance
(21.3 um at the median): 388 memory outputs (137 from the hash table of ``u_map0``, 165 from the four
command queues, 51 from the region tables, 18 from the hash table of ``u_map1``, 17 from the copy
buffers) and 88 nets of standard cells, 75 of them driven by buffers that synthesis put on long
wires. The repairs of the later stages handed the range to 45 more nets (521 on the routed layout).
On the release 1.1 layout the same nets had 39% of their wire on M6 and M7 (M2 4%, M3 7%, M4 26%,
M5 24%, M6 33%, M7 7%).

Which range
~~~~~~~~~~~

The range is M6-M7 (``LONG_NET_LAYERS`` in the block settings), for three reasons:

- M6 and M7 have the least resistance of the signal layers, 11.9 and 12.5 ohm/um against 18.0 and
  19.0 on M4 and M5 and 29.7 and 31.3 on M2 and M3, so the long paths from the memories gain most.
- They are one horizontal and one vertical layer, so the estimate, like the router, has one layer
  for each direction. A range of two pairs would leave the choice between them open again, and with
  it the disagreement that the rules estimate showed (9.8% too little path resistance on long arcs).
- The layer budget has room. M7 keeps 1,080 of its 3,167 tracks for the top's channels, under a
  blockage, and the memory meshes put M5, M6 and M7 straps over each memory. The macro pins are on
  M4 and the side pins on M4 and M6; a range lets the way into a pin leave it, so the memory outputs
  reach M6 by two vias. The copy buses (copy read return and copy write data) run from the south pins
  on M5 and M7 to the copy buffers in the south band, short and vertical; 17 copy-buffer outputs
  are in the long set. The global routes of release 1.1 after the clock tree used 15.4% of M5's
  capacity, 22.4% of M6's and 11.9% of M7's outside the channels, and the ranged nets' 25.0 mm of
  routed wire on the trial layout is about 4% of M6's track length and 3.5% of M7's outside the
  channels.

No value was swept or fitted: the resistance of M3 and the drive resistances come from the technology
setup and the kit's Liberty files, and the range from the layer stack.

What the ranges did
~~~~~~~~~~~~~~~~~~~

Trial 1 is the flow at commit ``7b3ec0c`` (6_final.def sha256 c7a03ee5f809), against the release 1.1
layout (1db3da2fb6a6). Both were built with the derived estimate. Run 2026-12-22-release-1.2 rebuilt
the layout of trial 1 exactly, so its sign-off figures stand in the last rows. The figures below come from the
flow's stage reports and from sessions on the two builds outside the committed scripts:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - trial 1
   * - wire of the ranged nets on M6 and M7
     - 39%
     - 98% (M6 61%, M7 37%)
   * - routed wire by layer, M2 / M3 / M4 / M5 / M6 / M7 (mm)
     - 67.3 / 135.8 / 103.3 / 66.5 / 71.4 / 14.9
     - 65.5 / 135.5 / 100.0 / 60.9 / 76.7 / 20.7
   * - global routes after the clock tree, usage of M5 / M6 / M7
     - 15.4% / 22.4% / 11.9%
     - 15.0% / 22.8% / 13.4%
   * - global-route overflow at the end of global routing
     - none
     - none
   * - block metal in the M7 channels
     - none
     - none (``checks/channels.py``)
   * - extracted wire delay of the ranged memory outputs, median and worst (ps)
     - 1.02 and 28.1
     - 0.85 and 24.4
   * - worst setup slack of a path from a memory, SS func (ps)
     - 64.1
     - 55.1
   * - worst setup slack at the ECO stage, SS and FF together (ps)
     - 49.6
     - 16.0
   * - sign-off setup at SS and hold at FF (ps)
     - +49.8 and +10.4
     - +23.4 and +7.9

The ranges took 17% off the wire delay of the memory outputs that hold one, at the median. The
worst path from a memory lost 9 ps all the same: it starts at ``u_map0.u_hash_table.u_ram``
through ``rd_out[224]``, whose clock pin the tree reaches 38.6 ps after the capturing register's,
and its time goes to the adder logic after the memory; the clock trees of the two layouts differ,
not the wires. The block's worst path moved to the copier's 26-bit issue counter, a logic path with
no ranged net, which the placement and clock-tree repairs left 16 ps from the clock. On this layout
the last sizing of the routing stage found nothing to gain, with the ranges and without them (the
routing stage run again on the same post-CTS layout with the ranges taken off, outside the
committed scripts: 34.0 ps against 33.7 ps on the global routes, and no cell resized either way);
on the release 1.1 layout it had resized 582 cells and gained 24 ps. Hold at FF lost 2.5 ps because
the routed layout of release 1.1 missed hold and got a repair round at the ECO stage's 12 ps margin,
while this one met the ECO stage's 5 ps target and kept the routing stage's repair.

The fifth estimate and the choice of the flow's estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fifth estimate is the rules estimate with the layer ranges. ``make correlation-record`` scored it
and the derived estimate, each given the layout's ranges, on two layouts built with the ranges.
Trial 1 is the flow at commit ``7b3ec0c``, whose placement and clock-tree stages use the derived
estimate (6_final.def sha256 c7a03ee5f809). Trial 2 is the same commit with
``FLOW_WIRE_ESTIMATE=tools/estimate_rules.tcl`` on the make command line, so that those stages use
the rules estimate (6_final.def sha256 987753f45235). Both are columns of the tables below.

.. list-table::
   :header-rows: 1

   * - layout, estimate
     - short arcs
     - long arcs
     - worse class
     - post-route less post-CTS slack
   * - trial 1, derived estimate
     - +3.2%
     - +5.7%
     - 5.7%
     - +5.0 ps
   * - trial 1, rules estimate
     - -11.1%
     - -5.0%
     - 11.1%
     - +9.3 ps
   * - trial 2, derived estimate
     - +3.9%
     - +7.1%
     - 7.1%
     - +6.1 ps
   * - trial 2, rules estimate
     - -9.6%
     - -4.2%
     - 9.6%
     - +2.6 ps

The flow takes, for its placement and clock-tree stages, the estimate whose worse class has the
smaller error, provided setup and hold are met at sign-off and the slack correlation holds. The
derived estimate has the smaller worse-class error on both layouts (5.7% and 7.1% against 11.1% and
9.6%), and on trial 1 sign-off's timing part (``signoff run --only slack,ir,electrical`` on that
build) met setup at SS by 23.4 ps and hold at FF by 7.9 ps, with the slack correlation at +5.0 ps.
The flow therefore keeps the derived estimate, and the technology setup keeps
flow/tech/wire_estimate.tcl. The rules estimate is not adopted.

With the ranges, the long class holds only arcs of nets with a range (174 arcs on trial 1, 170 of
them from memories): the nets that the rule leaves out are short enough never to reach Rd. On a net
with a range the router's estimate of values takes the layer values of M6 and M7 (11.9 and 12.5
ohm/um, within 0.12% of the kit's extraction, see the layer table), which are the layers that the
route then takes, so the derived values per micron, too high for long wires, no longer reach the
long arcs. The rules estimate meets the long class as well (-4.2% and -5.0%) but misses the short
class: on the nets without a range it chooses the layers itself, and it puts less resistance on
a short path than the router does (5.0% less path resistance on the release 1.0 layout). On trial 1
it is 17% to 21% low on arcs with Rw/Rd between 0.01 and 1 and 9% high on the smallest arcs, and the
median of the class falls between the two.

For later blocks
~~~~~~~~~~~~~~~~

A later block on this kit takes the flow's estimate over unchanged with three files: the values per
micron of flow/tech/wire_estimate.tcl, the selection of flow/lib/long_nets.tcl (the most resistive
layer of its signal range and the Liberty drive resistance, nothing of this block), and the range of
the block settings, applied through tools/net_layers.tcl in its placement stage. The values per
micron were derived on this block's run 2026-12-21-signoff-2 and now reach only the nets without a
range, which are capacitance-dominated by construction; a block whose short nets route on other
layers derives its own with ``make wire-estimate`` and scores them on another routed layout. The
range needs M6 and M7 free of other long traffic; a block that gives M6 or M7 to its own buses
chooses its range from its own layer budget as above.

Slack and stage margins
-----------------------

Each stage carries a setup margin that the next one gives up, and the routed stage reports against
none:

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - stage
     - use
   * - ``SETUP_SLACK_MARGIN``
     - 25 ps
     - placement
     - the placed stage's report counts the endpoints under it; placement repairs no setup
   * - ``CTS_SETUP_MARGIN``
     - 15 ps
     - clock tree
     - ``repair_timing -setup`` on the placement estimate
   * - ``HOLD_SLACK_MARGIN``
     - 10 ps
     - clock tree and routing
     - ``repair_timing -hold`` at SS and FF together
   * - ``ROUTE_SETUP_MARGIN``
     - 5 ps
     - routing
     - ``repair_timing -setup`` on the global routes
   * - ``SLEW_MARGIN``, ``CAP_MARGIN``
     - 10%
     - clock tree and routing
     - ``repair_design``, for the difference between estimated and extracted wires

The check times the layout that the clock-tree stage saves (cts.def) in a session of its own, with
the SS Liberty files, the functional constraints read with the trees built so that the clocks are
propagated, the layer values and the wire estimate, and ``estimate_parasitics -placement``. The
post-route slack comes from the same session on 6_final.def with the extracted SPEF. Both take the
setup slack of every constrained endpoint without any margin. The 500 worst endpoints are those of
the routed layout, and the figure is the median of the difference of each endpoint, routed less
clock tree.

With the layer-average estimate, the routed layout of run 2026-12-21-signoff-2 lost 25.5 ps of
median slack against the post-CTS estimate. The same layout timed with that estimate shows 16.2 ps
of it, so the estimate itself made most of the loss and the routing stage's own changes the rest.
The derived estimate removes the estimate's share of the loss, and post-route slack is now better
than post-CTS slack at the median on every layout below. The estimate is now 11 to 14 ps pessimistic
on these endpoints, which agrees with arcs of 8 to 64 um being estimated at about 30 ohm/um against
the 21 to 27 ohm/um they have. Memory outputs do not explain it: of the 1,006 worst extracted paths
of run 2026-12-21-signoff-2 (up to 500 in each path group), 39 start at a memory, a count taken
outside the committed scripts.

Figures
-------

The estimate was derived on run 2026-12-21-signoff-2 only. The two later layouts have the M7
channels and the new supply grid, with their own placement, clock trees and routes, and the
derivation never saw them. Their columns are the held-out scores. The channel grid trial is the
routed layout of the flow at commit ``4fe1483`` (DEF sha256 01e4b71dfb8f), a trial that is not a
recorded sign-off run, and run 2026-12-21-signoff-3 is ``make signoff`` at commit ``2413817`` (DEF
sha256 890819ace4f3). Both were built with the layer-average estimate, and each is timed here with
both estimates. The layer values do not depend on the layout or the wire estimate, so the layer
table shows one layout.

The rules columns time the rules estimate on run 2026-12-21-signoff-3 and on the release 1.0
layout. The four ranges-trial columns time the derived and the rules estimate, each with the
layout's layer ranges, on the two trial layouts of the section Layer ranges; the column of run
2026-12-22-release-1.2 with the rules estimate scores it on the release layout, which is trial 1's.
The column of run 2026-12-22-release-1.1 is that run's own check, the flow's estimate on the last
layout without ranges, and the last column is the check of the latest sign-off run. The columns
before release 1.1 were written by the check as it stood then, which timed the estimate in OpenROAD,
on the routed layout with its wires, and kept the arcs on constant nets. On the release 1.0 layout
that version gave +4.14% and +73.86% where the check of release 1.1 gave +3.94% and +73.86% on the
same layout.

.. generated layers begin

.. list-table:: Layer values against the kit's extraction, error in %, run 2026-12-22-release-1.2, rules estimate (generated by checks/correlation/tables.py)
   :header-rows: 1

   * - layer
     - R at 30 um
     - R at 150 um
     - C at 30 um
     - C at 150 um
     - worst, final sign-off run
   * - M2
     - -0.06
     - -0.01
     - +0.88
     - -0.08
     - 0.88
   * - M3
     - -0.06
     - -0.01
     - +0.33
     - -0.06
     - 0.33
   * - M4
     - -0.08
     - -0.02
     - -0.08
     - -0.01
     - 0.08
   * - M5
     - -0.08
     - -0.02
     - -0.08
     - -0.02
     - 0.08
   * - M6
     - -0.11
     - -0.02
     - -0.10
     - -0.02
     - 0.11
   * - M7
     - -0.11
     - -0.02
     - -0.12
     - -0.02
     - 0.12

.. generated layers end

.. generated wires begin

.. list-table:: Estimated against extracted wire delay, limit 10% (generated by checks/correlation/tables.py)
   :header-rows: 1

   * - figure
     - run 2026-12-21-signoff-2 (11e154b), layer-average estimate
     - run 2026-12-21-signoff-2 (11e154b), derived estimate
     - channel grid trial, layer-average estimate
     - channel grid trial, derived estimate (held out)
     - run 2026-12-21-signoff-3, layer-average estimate
     - run 2026-12-21-signoff-3, derived estimate (held out)
     - run 2026-12-21-signoff-3, rules estimate
     - run 2026-12-21-release-1.0, rules estimate
     - run 2026-12-22-release-1.1 (2703500), derived estimate, no ranges
     - ranges trial 1 (7b3ec0c), derived estimate
     - ranges trial 1 (7b3ec0c), rules estimate
     - ranges trial 2 (7b3ec0c, rules estimate in the flow), derived estimate
     - ranges trial 2 (7b3ec0c, rules estimate in the flow), rules estimate
     - run 2026-12-22-release-1.2, rules estimate
     - final sign-off run
   * - short arcs, median delay error (%)
     - -17.41
     - +4.93
     - -17.53
     - +4.77
     - -18.45
     - +4.02
     - -7.94
     - -8.73
     - +3.94
     - +3.18
     - -11.08
     - +3.95
     - -9.58
     - -11.08
     - +4.88
   * - short arcs, median wire capacitance error (%)
     - -18.28
     - -0.60
     - -18.15
     - -0.45
     - -18.72
     - -1.29
     - +1.86
     - +2.09
     - -2.04
     - -2.24
     - +2.08
     - -2.00
     - +2.57
     - +2.08
     - -0.66
   * - short arcs, count
     - 171723
     - 171723
     - 169717
     - 169717
     - 172969
     - 172969
     - 161429
     - 161931
     - 161931
     - 162068
     - 162068
     - 161625
     - 161625
     - 162068
     - 162047
   * - long arcs, median delay error (%)
     - +19.22
     - +60.65
     - +18.24
     - +56.89
     - +23.52
     - +77.24
     - -15.21
     - -13.80
     - +73.86
     - +5.73
     - -5.02
     - +7.11
     - -4.20
     - -5.02
     - +7.47
   * - long arcs, median wire capacitance error (%)
     - -16.58
     - +1.46
     - -10.34
     - +9.22
     - -5.40
     - +15.36
     - +1.89
     - +1.76
     - +16.58
     - +25.23
     - +8.40
     - +29.14
     - +8.99
     - +8.40
     - +22.55
   * - long arcs, count
     - 317
     - 317
     - 313
     - 313
     - 338
     - 338
     - 338
     - 364
     - 364
     - 174
     - 174
     - 177
     - 177
     - 174
     - 162

.. generated wires end

.. generated slack begin

.. list-table:: Median setup slack over the 500 worst routed endpoints, limit -25 ps (generated by checks/correlation/tables.py)
   :header-rows: 1

   * - figure
     - run 2026-12-21-signoff-2 (11e154b), layer-average estimate
     - run 2026-12-21-signoff-2 (11e154b), derived estimate
     - channel grid trial, layer-average estimate
     - channel grid trial, derived estimate (held out)
     - run 2026-12-21-signoff-3, layer-average estimate
     - run 2026-12-21-signoff-3, derived estimate (held out)
     - run 2026-12-21-signoff-3, rules estimate
     - run 2026-12-21-release-1.0, rules estimate
     - run 2026-12-22-release-1.1 (2703500), derived estimate, no ranges
     - ranges trial 1 (7b3ec0c), derived estimate
     - ranges trial 1 (7b3ec0c), rules estimate
     - ranges trial 2 (7b3ec0c, rules estimate in the flow), derived estimate
     - ranges trial 2 (7b3ec0c, rules estimate in the flow), rules estimate
     - run 2026-12-22-release-1.2, rules estimate
     - final sign-off run
   * - after the clock tree, estimated (ps)
     - 104.7
     - 69.4
     - 113.9
     - 84.1
     - 95.3
     - 70.1
     - 60.0
     - 107.3
     - 107.4
     - 104.6
     - 104.8
     - 90.9
     - 86.5
     - 104.8
     - 71.2
   * - after routing, extracted (ps)
     - 80.9
     - 80.9
     - 92.1
     - 92.1
     - 90.7
     - 90.7
     - 90.7
     - 114.3
     - 114.3
     - 113.9
     - 113.9
     - 99.5
     - 99.5
     - 113.9
     - 75.1
   * - after routing, estimated (ps)
     - 97.1
     - 70.0
     - 110.8
     - 81.3
     - 102.4
     - 76.4
     - 63.8
     - 97.1
     - 104.6
     - 104.4
     - 104.4
     - 82.1
     - 78.1
     - 104.4
     - 65.7
   * - median of routed less clock tree (ps)
     - -25.5
     - +7.6
     - -23.2
     - +5.2
     - -6.9
     - +17.5
     - +29.7
     - +3.5
     - -0.2
     - +5.0
     - +9.3
     - +6.1
     - +2.6
     - +9.3
     - +6.0

.. generated slack end

.. generated sources begin

The tables above are written by ``checks/correlation/tables.py``, which ``make correlation`` runs, from these figures:

- derivation on run 2026-12-21-signoff-2, from checks/correlation/derive.py in ``checks/correlation/2026-12-21-signoff-2.derivation.figures``. Layout 6_final.def of run 2026-12-21-signoff-2, sha256 7239f1bbfcd9. Estimate written to flow/tech/wire_estimate.tcl.
- run 2026-12-21-signoff-2 (11e154b), layer-average estimate, from checks/correlation/correlate.py in ``checks/correlation/2026-12-21-signoff-2.layers.figures``. Layout 6_final.def, sha256 7239f1bbfcd9. Post cts layout cts.def, sha256 4462b3463996. Wire estimate layer_average.tcl, sha256 b4fc04957d3a.
- run 2026-12-21-signoff-2 (11e154b), derived estimate, from checks/correlation/correlate.py in ``checks/correlation/2026-12-21-signoff-2.derived.figures``. Layout 6_final.def, sha256 7239f1bbfcd9. Post cts layout cts.def, sha256 4462b3463996. Wire estimate wire_estimate.tcl, sha256 08cc4943ccba.
- channel grid trial, layer-average estimate, from checks/correlation/correlate.py in ``checks/correlation/channel-grid-trial.layers.figures``. Layout 6_final.def, sha256 01e4b71dfb8f. Post cts layout cts.def, sha256 6d2e182a277e. Wire estimate layer_average.tcl, sha256 b4fc04957d3a.
- channel grid trial, derived estimate (held out), from checks/correlation/correlate.py in ``checks/correlation/channel-grid-trial.derived.figures``. Layout 6_final.def, sha256 01e4b71dfb8f. Post cts layout cts.def, sha256 6d2e182a277e. Wire estimate wire_estimate.tcl, sha256 08cc4943ccba.
- run 2026-12-21-signoff-3, layer-average estimate, from checks/correlation/correlate.py in ``checks/correlation/2026-12-21-signoff-3.layers.figures``. Layout 6_final.def, sha256 890819ace4f3. Post-CTS layout cts.def, sha256 294ebb9e522a. Wire estimate layer_average.tcl, sha256 b4fc04957d3a.
- run 2026-12-21-signoff-3, derived estimate (held out), from checks/correlation/correlate.py in ``checks/correlation/2026-12-21-signoff-3.derived.figures``. Layout 6_final.def, sha256 890819ace4f3. Post cts layout cts.def, sha256 294ebb9e522a. Wire estimate wire_estimate.tcl, sha256 08cc4943ccba.
- run 2026-12-21-signoff-3, rules estimate, from checks/correlation/correlate.py in ``checks/correlation/2026-12-21-signoff-3.rules.figures``. Layout 6_final.def, sha256 890819ace4f3. Post-CTS layout cts.def, sha256 294ebb9e522a. Wire estimate estimate_rules.tcl, sha256 9a35a7362445.
- run 2026-12-21-release-1.0, rules estimate, from checks/correlation/correlate.py in ``checks/correlation/2026-12-21-release-1.0.rules.figures``. Layout 6_final.def, sha256 1db3da2fb6a6. Post-CTS layout cts.def, sha256 e8e590041148. Wire estimate estimate_rules.tcl, sha256 9a35a7362445.
- run 2026-12-22-release-1.1 (2703500), derived estimate, no ranges, from checks/correlation/correlate.py in ``checks/correlation/2026-12-22-release-1.1.derived.figures``. Source build/partitioner/correlation/correlation.figures of run 2026-12-22-release-1.1 (make signoff at commit 2703500), copied with its column named. Layout 6_final.def, sha256 1db3da2fb6a6. Post-CTS layout cts.def, sha256 e8e590041148. Wire estimate wire_estimate.tcl, sha256 08cc4943ccba.
- ranges trial 1 (7b3ec0c), derived estimate, from checks/correlation/correlate.py in ``checks/correlation/2026-12-22-ranges-trial-1.derived.figures``. Layer ranges of the routed layout 521 nets. Layer ranges of the post-CTS layout 507 nets. Layout 6_final.def, sha256 c7a03ee5f809. Post-CTS layout cts.def, sha256 c5c482ef66a8. Wire estimate wire_estimate.tcl, sha256 08cc4943ccba.
- ranges trial 1 (7b3ec0c), rules estimate, from checks/correlation/correlate.py in ``checks/correlation/2026-12-22-ranges-trial-1.rules.figures``. Layer ranges of the routed layout 521 nets. Layer ranges of the post-CTS layout 507 nets. Layout 6_final.def, sha256 c7a03ee5f809. Post-CTS layout cts.def, sha256 c5c482ef66a8. Wire estimate estimate_rules.tcl, sha256 9a35a7362445.
- ranges trial 2 (7b3ec0c, rules estimate in the flow), derived estimate, from checks/correlation/correlate.py in ``checks/correlation/2026-12-22-ranges-trial-2.derived.figures``. Layer ranges of the routed layout 432 nets. Layer ranges of the post-CTS layout 432 nets. Layout 6_final.def, sha256 987753f45235. Post-CTS layout cts.def, sha256 482766e10193. Wire estimate wire_estimate.tcl, sha256 08cc4943ccba.
- ranges trial 2 (7b3ec0c, rules estimate in the flow), rules estimate, from checks/correlation/correlate.py in ``checks/correlation/2026-12-22-ranges-trial-2.rules.figures``. Layer ranges of the routed layout 432 nets. Layer ranges of the post-CTS layout 432 nets. Layout 6_final.def, sha256 987753f45235. Post-CTS layout cts.def, sha256 482766e10193. Wire estimate estimate_rules.tcl, sha256 9a35a7362445.
- run 2026-12-22-release-1.2, rules estimate, from checks/correlation/correlate.py in ``checks/correlation/2026-12-22-release-1.2.rules.figures``. Layer ranges of the routed layout 521 nets. Layer ranges of the post-CTS layout 507 nets. Layout 6_final.def, sha256 c7a03ee5f809. Post-CTS layout cts.def, sha256 c5c482ef66a8. Wire estimate estimate_rules.tcl, sha256 9a35a7362445.
- final sign-off run, from checks/correlation/correlate.py in ``build/partitioner/correlation/correlation.figures``. Layer ranges of the routed layout 822 nets. Layer ranges of the post-CTS layout 807 nets. Layout 6_final.def, sha256 755c415408dd. Post-CTS layout cts.def, sha256 988aa8eca4d3. Wire estimate wire_estimate.tcl, sha256 08cc4943ccba.

.. generated sources end

The check
---------

``make correlation`` runs checks/correlation/correlate.py on 6_final.def and cts.def of the build
and then rewrites the tables above. The check runs its sessions side by side: the layer check of
the technology setup, the kit's extraction of the routed layout and its timing in OpenROAD, and in
the router the routed layout without its signal wires and the post-CTS layout, each timed on the
estimate. A last session times the routed layout's estimate again in OpenROAD for the comparison of
the two timers, which is reported and not judged. The sessions in the router give the nets the layer
ranges that the flow wrote beside each layout (6_final.ranges and cts.ranges), through
tools/net_layers.tcl; a range that names a net the layout lacks fails the check. OpenROAD has no
ranges, so the comparison of the timers leaves the arcs of those nets out.

The wire delay of an arc is the late delay of the timer's wire edge from the driver pin to the load
pin, averaged over rise and fall. An arc is short and capacitance-dominated when the extracted
resistance from its driver to its load (Rw) is below the Liberty drive resistance of the driver
(Rd), and long and resistance-dominated otherwise. This follows the path delay
td = (Rd + Rw)(Cf + Cw) and its two scenarios in "Parasitic Interconnect Corner (RC Corner) - Part 2",
chapter 2. Arcs on clock nets, arcs on nets that case analysis holds constant, arcs driven by
block ports or tie cells, and arcs below 0.01 ps of extracted delay are left out.

The check fails when an input is missing, a session stops or runs out of its hour, a table or SPEF
line cannot be read, or an input changes while it runs. The wire estimate may hold only comments
and one ``set_wire_rc`` line each for signal and clock nets, with layers or positive values. Any
other line fails the check, because the timer would take it as well. The rules estimate is the one
exception: with ``CORRELATION_ESTIMATE_MODEL=rules`` its file is sourced as it stands, and the
comparison of the timers cannot run.

``make correlation-record RECORD=NAME RECORD_COLUMN=TITLE`` runs the same check on the build's
layout, or on the routed DEF that ``RECORD_LAYOUT`` names with cts.def beside it, and keeps its
figures as checks/correlation/NAME.figures for the tables. ``ESTIMATE`` and ``ESTIMATE_MODEL`` choose
the estimate; the two rules columns were written with ``ESTIMATE=tools/estimate_rules.tcl
ESTIMATE_MODEL=rules``.

``make correlation-cases`` runs tests/cases/correlation/run.sh. The good case is the build's own
layout. Each other case changes one input, written from the good one, and must fail in the way
given:

.. list-table::
   :header-rows: 1

   * - case
     - input
     - expected
   * - ``layer_capacitance``
     - M6 capacitance of layer_rc.tcl 20% high
     - layer part fails on M6 alone
   * - ``wire_resistance``
     - signal resistances of the wire estimate doubled
     - wire part fails, and the short arcs' median of 1 + error doubles within 10% (the long arcs lie
       on nets with a range, which take the layer values instead)
   * - ``range_resistance``
     - M6 and M7 resistance of layer_rc.tcl doubled, for the estimate
     - wire part fails on the long arcs, whose median of 1 + error doubles within 10%
   * - ``estimate_twice``
     - a second ``set_wire_rc -signal`` line in the wire estimate
     - check fails on the second line
   * - ``estimate_layer``
     - a ``set_layer_rc`` line added to the wire estimate
     - check fails on that line
   * - ``missing_estimate``
     - no wire estimate
     - check fails on the missing file
   * - ``slow_parasitics``
     - every capacitance of the extracted SPEF doubled
     - slack part fails, at least 25 ps below the good case
   * - ``truncated_parasitics``
     - the SPEF cut in half
     - check fails on the SPEF
   * - ``missing_layout``
     - no routed DEF
     - check fails on the missing file
   * - ``truncated_derivation``
     - the derivation given the SPEF cut in half
     - derivation fails and writes no estimate
   * - ``tables_missing_figure``
     - a kept record without the long arcs' median
     - the table writer fails and leaves the document unchanged
   * - ``unrouted_layout``
     - the post-CTS layout given as the routed one
     - check fails, since it has no routed net to take out
   * - ``estimate_model``
     - an estimate model other than values or rules
     - check fails on the setting
   * - ``rules_in_openroad``
     - the rules estimate with the comparison of the timers
     - check fails, since OpenROAD cannot read the rules estimate
   * - ``unknown_ranged_net``
     - a layer range for a net that the layout lacks
     - check fails on that net

On the build of run 2026-12-22-release-1.2 all 16 cases gave their expected result (16 of 16). The
good case passes for the first time, since the wire-delay figure now meets both classes; on release
1.1 it missed on the long arcs.

Not covered
-----------

The leaf clock nets are timed with the signal values, which overstate their capacitance. The
correlation covers setup at SS in functional mode only, not hold and not the fast corner. The derived
estimate was derived on run 2026-12-21-signoff-2, before the ranges, and scored on five layouts
outside its derivation; with the ranges it reaches only the nets without one, and its net capacitance
on the long arcs, whose estimate takes the range's layer resistance, is 25% high (the wire cap
column), which the driver's delay carries and the wire-delay figure does not. The long class now
holds only about 175 arcs, all on nets with a range. The rules estimate was scored on four routed
layouts and built one of them (trial 2). The figures of what the ranges did to wire length, global
routes and the paths from the memories come from sessions outside the committed scripts. The layouts
of runs 2026-12-21-signoff-2 and 2026-12-21-signoff-3 and the channel grid trial were built with the
layer-average estimate and are timed here with both; the RTL of the first of them lacks the copier
change of review row DR-24.

Run 2026-12-21-release-1.0 (``make signoff`` at commit ``18fc508``) is the first layout that the flow
placed, repaired and routed with the derived estimate, and run 2026-12-22-release-1.1 (commit
``2703500``) rebuilt it; on it the long arcs were +73.9% (364 arcs, 326 from memories). Run
2026-12-22-release-1.2 (``make signoff`` at commit ``3d6f3f6``) is the first release built with the
layer ranges, and the layout of trial 1 (DEF sha256 c7a03ee5f809). On it the short arcs are within
+3.2% at the median and the long arcs within +5.7% (174 arcs, 170 from memories), and the extracted
post-route slack of the 500 worst endpoints is 5.0 ps better than the post-CTS slack at the median.
The check passes, and the wire-delay row is off the pending list.
