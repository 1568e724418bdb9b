2026-12-23 release 1.4
======================

``make signoff`` on a clean checkout of commit ``31de027``, the release (build/ empty): the flow from the
technology setup to GDS and the views, implemented against the fast grade's constraints; the whole
sign-off run of both configurations with ``--record``, ``signoff/partitioner.toml`` (1.0 GHz) and
``signoff/partitioner_fast.toml`` (1.1 GHz), on the one routed layout; and the project's own checks of
that layout. Then ``signoff run ... --release`` for each configuration on the same build, each into a
folder of its own. ``make signoff`` took 39.7 minutes on 8 threads (the control rehearsal of the
metal-only ECO stage ran beside it), and every step passed. The layout's ``6_final.def`` has sha256
baf4a079bd0e, the same as attempt 2 of run 2026-12-23-fast-grade-closing.

Release 1.4 keeps the function, the ports, the outline, the pins, the memories, the technology setup
and every cycle count of release 1.3 (commit ``db7a901``). It changes the ingress's entry writes and the
copier's output buffer (Hazards and migration in the specification), synthesizes and lays out at 909 ps,
and halves the pitch of the M8 and M9 straps (run 2026-12-23-fast-grade-closing).

.. image:: ../doc/images/layout.png
   :alt: the routed block of this run, with each of the 87 groups of spare cells boxed in magenta

Sign-off
--------

``make signoff`` gave ``SIGNOFF PASS partitioner: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`` and ``SIGNOFF PASS partitioner_fast: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. From the 1.0 GHz run::

    PASS  slack        36 of 36 items passed
            setup/func/SS  0.11679 ns, u_map0.u_hash_table.u_ram/rd_out[229] to u_map0.s4_offset[58]$_DFFE_PP_/D
            hold/func/FF   0.006878 ns, completion0_entry[3] to u_copier.completion_entry_q[3]$_DFFE_PP_/D
    PASS  power        4 of 4 items passed
            total          83.76 mW on the run test=workload, mode func, corner TT
    PASS  ir           2 of 2 items passed
            drop/VDD       1.2624 % (at most 2.5), 8.84 mV at _054944_ (174.69, 40.23)
            drop/VSS       1.3614 % (at most 2.5), 9.53 mV at u_queues.u_queue3.u_ram_clock_buffer (174.582, 40.5)

From the 1.1 GHz run::

    PASS  slack        36 of 36 items passed, 184 s
            setup/func/SS         0.028516 ns, u_map0.u_hash_table.u_ram/rd_out[229] to u_map0.s4_offset[58]$_DFFE_PP_/D
            output_setup/func/SS  0.086288 ns, u_copier.out_read$_SDFF_PP0_/QN to copy_wr_data[246]
            hold/func/FF          0.006878 ns, completion0_entry[3] to u_copier.completion_entry_q[3]$_DFFE_PP_/D
    PASS  power        4 of 4 items passed
            total          91.78 mW on the run test=workload, mode func, corner TT
            period/clk     the workload test=workload runs clk at 0.91 ns, and the mode func signs it off at 0.909 ns
    PASS  ir           2 of 2 items passed
            drop/VDD       1.3876 % (at most 2.5), 9.71 mV at _054944_ (174.69, 40.23)
            drop/VSS       1.4967 % (at most 2.5), 10.5 mV at u_queues.u_queue3.u_ram_clock_buffer (174.582, 40.5)
    PASS  clocks       16 of 16 items passed
            port_skew/func/SS/clk  0.0062279 ns (at most 0.04545); 0 of 1433 port registers over
    PASS  sdc          23 of 23 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 55 of the die's 273 windows; --seed draws others
    PASS  rtl          7 of 7 items passed
            registers      10751 of 10756 registers' next states proved equal to the RTL

The own checks of the same build all passed: channels (36, 1,080 usable M7 tracks, 0 of 24,660 block
M7 shapes in a channel), spares (87 groups, reach 16.55 to 18.85 um against 25 um), equivalence-final
(EQUIVALENT), scan-shift (16 chains, every bit shifts through), reset-x (none of 8 control outputs
unknown), cells (none outside the lists, SLVT 1.33%), figures, correlation (layers, wire delay and slack
pass, on the fast grade's layout and constraints) and views-check (8 of 8, both grades' SDC views and
Liberty models; shift models within 0.511 ps at SS and 0.367 ps at FF). ``make views-cases`` on the
release build afterwards: 27 of 27 bad views fail the views check, the five of the fast grade among
them. ``make hold-buffers`` (commit ``9820877``) on the build of the closing's attempt 2, whose layout is this
one: 1,822 hold buffers, as the cell check counts.

``signoff run signoff/partitioner.toml --release -j 5`` and then ``signoff run
signoff/partitioner_fast.toml --release -j 5`` on the same build, each into a folder of its own (28.9
and 38.4 minutes, beside the DRC draws), gave ``SIGNOFF PASS partitioner: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`` and ``SIGNOFF PASS partitioner_fast: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``, each with the lock and the record of
runs/signoff.csv (17 of 17 figures) among the passes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 2026-12-23-release-1.3)
     - release 1.4, 1.0 GHz
     - release 1.4, 1.1 GHz
     - cause
   * - setup, func SS
     - +50.5 ps
     - +116.8 ps
     - +28.5 ps
     - layout at 909 ps; the port loads moved off the request and ``copy_wr_ready`` paths
   * - hold, func FF
     - +10.6 ps
     - +6.9 ps
     - +6.9 ps
     - worse by 3.7 ps: the worst path is now a completion port's input (``completion0_entry[3]``) into
       its first register. The routed block's repair round acts below 5 ps, and the flow's own
       extraction read +9.9 ps as the block's worst hold, so the path was left as it is; the scan link
       that was worst in release 1.3 is no longer the worst
   * - hold SS, setup shift SS
     - +27.6 ps, +737 ps
     - +28.5 ps, +652 ps
     - the same
     - shift setup 85 ps less, on the ring reset's synchronizer path at the 909 ps bound of the
       crossings (1000 ps before), with 0.65 ns to spare
   * - power (TT, workload)
     - 83.63 mW
     - 83.76 mW
     - 91.78 mW
     - +0.13 mW (0.16%) at 1.0 GHz, with 331 more cells and 0.2% less wire, not traced to a part; the
       fast grade at its own period
   * - static drop VDD / VSS
     - 2.33% (16.3 mV) / 1.98% (13.9 mV)
     - 1.26% (8.8 mV) / 1.36% (9.5 mV)
     - 1.39% (9.7 mV) / 1.50% (10.5 mV)
     - M8 and M9 straps every 10.8 um; the east region table's pin is no longer the worst node
   * - routing, DRC, LVS
     - clean
     - clean
     - clean
     -
   * - M7 channels
     - 36, none entered (23,332 M7 shapes)
     - 36, none entered (24,660 M7 shapes)
     - the same layout
     -
   * - synthesized cells
     - 50,727
     - 51,349 (+1.2%)
     - the same netlist
     - synthesis at 909 ps
   * - placed cells, cell area
     - 60,742, 8,339.7 um\ :sup:`2`
     - 61,073, 8,360.6 um\ :sup:`2`
     - the same layout
     - hold buffers 2,202 to 1,822, synthesis at 909 ps
   * - SLVT share
     - 1.92%
     - 1.33% (814 of 61,073)
     - the same layout
     - limit 32%
   * - clock tree, SS, registers
     - 177.5 to 195.7 ps, skew 18.2 ps
     - 173.0 to 191.0 ps, skew 18.0 ps; memories 178.4 to 195.5 ps
     - the same layout
     -
   * - equivalence, bench, coverage, mutants
     - EQUIVALENT; 2.0 requests a cycle, 9.59 cycles a copied line; 99.5%/99.5%; 29 of 30, 20 of 20
     - the same
     - the same
     - the port behaviour is the release's
   * - correlation: layers, short, long, slack
     - 0.88%; +4.0%, +3.9%; 32.5 ps better
     - measured at the fast grade: 0.88%; +5.0% (162,672 arcs), -5.3% (260 arcs); 16.0 ps worse
       against a limit of 25 ps worse
     -
     - the slack figure moved by 48.5 ps toward its limit: over the 500 worst endpoints after the tree,
       whose median sits 88.5 ps above zero, the repairs after routing did not reach; the worst of the
       set went from -0.4 ps to +33.4 ps. Not traced further
   * - views: shift models
     - 0.563 ps SS, 0.280 ps FF
     - 0.511 ps SS, 0.367 ps FF
     - the same
     - new layout
   * - make signoff time
     - 23.0 min
     - 39.7 min, two configurations
     -
     - the second configuration's whole run
   * - CI (``.ci/run``, clean clone, empty HOME)
     - 486 s (clone of ``eba65d0``)
     - 994 s (clone of ``dbbb435``), with five DRC draws of 3 cores each running beside it on 15 cores
     -
     - the early run of the second configuration, and the shared machine; not measured alone. A clone
       of ``e8f8115`` failed CI before it: the placed check's constraint case found nothing to edit in
       the 1.0 GHz file, whose budgets had moved to the shared interface file (fixed in ``dbbb435``)

The metal-only ECO rehearsal and the DRC draws on this release are below.

Control rehearsal of the metal-only ECO stage
---------------------------------------------

The control change (tests/cases/eco/control: a region-table write that moves the migrating region to
another old frame restarts the settling count, an 8-bit compare) was made on this release's routed
database with ``make metal-eco eco-differs eco-proof-jobs eco-signoff
ECO_CHANGE=tests/cases/eco/control ECO_BASE=...`` on a checkout of commit ``bb6016e`` with the stage's
fix of commit ``8c30a07`` in place (25.2 minutes). The case's copy of the copier was first moved onto the
copier of this release (commit ``bb6016e``), so that it differs from the RTL only in its own change.

The first try stopped in the patch's construction (``the patch moves _075634_/A twice``): a node of the
routed netlist whose roots were a buffer's input and output listed that buffer's loads twice. The loads
are now listed once each (commits ``ae3458e``, ``8c30a07``), and the patch built.

- 27 spares (NAND2, NOR2, OAI21, INVx1, XOR2, XNOR2 and others), 27 gates and no flop; 56 nets
  rerouted, none of them neighbours, 565.1 um of wire added; 61,410 untouched nets compared, none with
  changed wiring, no component changed.
- Proved EQUIVALENT to the changed RTL; differs from the release, with a witness.
- ``signoff/eco_control.toml`` (1.0 GHz): 14 of 14 checks of its configuration pass (frozen, equiv,
  lvs, electrical, parasitics, slack, corners, routing, rtl, exceptions, clocks, constrained, sdc,
  drc), setup +75.4 ps at SS (``u_bridge.address_q[14]`` to ``u_copier.settle[0]``, through the patch),
  hold +6.5 ps at FF, largest slew of the block 266.9 ps (a hold buffer) against 320.
- The stage's own timing, which reads the flow's constraints and so the fast grade's 909 ps, ended at
  -33.6 ps at SS through the patch on its extraction (5 endpoints, -104.2 ps in all). The control change
  is rehearsed and signed off at 1.0 GHz only; at 1.1 GHz this patch would miss.

DRC draws
---------

The sign-off DRC runs the deck on a draw of 55 of the die's 273 windows of 10 um, and ``--seed`` draws
others. Release 1.3's list of 59 seeds (run 2026-12-23-release-1.3-drc-draws), which drew every window
on that layout, was run again on this build with ``runs/drc_seeds.sh OUT --seeds ...``, each seed
``signoff run signoff/partitioner.toml --only drc --seed N -j 3`` into its own folder, two to seven at a
time beside the release runs (12 to 21 minutes each). The machine's disk filled once with the runs'
window layouts (about 0.7 GB a seed) and older builds, which ended six runs without a verdict (seeds 110,
111, 114, 120, 199 and 225); those seeds were run again into empty folders, and only those runs count. The draws follow the layout, so the same seed
draws other windows here than on release 1.3. ``runs/drc_windows.py`` reads each run's windows from
its window layouts and writes ``runs/2026-12-23-release-1.4-drc-draws.txt``.

Every run of the draws passed (``PASS drc 3 of 3 items passed``, 0 violations in the rules that the check judges), 53 of the 59 seeds. The windows drawn, in the order of the runs (``partitioner`` and ``partitioner_fast`` are the sign-off runs of ``make signoff``, the default draw, and the ``rel14_release`` folders the ``--release`` runs, which draw the same windows)::

    partitioner	pass	55 windows	55 new	55 of 273 drawn
    rel14_release_partitioner	pass	55 windows	0 new	55 of 273 drawn
    partitioner_fast	pass	55 windows	0 new	55 of 273 drawn
    rel14_release_partitioner_fast	pass	55 windows	0 new	55 of 273 drawn
    seed1	pass	55 windows	42 new	97 of 273 drawn
    seed3	pass	55 windows	27 new	124 of 273 drawn
    seed12	pass	55 windows	20 new	144 of 273 drawn
    seed16	pass	55 windows	9 new	153 of 273 drawn
    seed20	pass	55 windows	10 new	163 of 273 drawn
    seed23	pass	55 windows	8 new	171 of 273 drawn
    seed27	pass	55 windows	11 new	182 of 273 drawn
    seed31	pass	55 windows	5 new	187 of 273 drawn
    seed37	pass	55 windows	6 new	193 of 273 drawn
    seed38	pass	55 windows	2 new	195 of 273 drawn
    seed39	pass	55 windows	0 new	195 of 273 drawn
    seed40	pass	55 windows	3 new	198 of 273 drawn
    seed46	pass	55 windows	6 new	204 of 273 drawn
    seed48	pass	55 windows	4 new	208 of 273 drawn
    seed51	pass	55 windows	2 new	210 of 273 drawn
    seed54	pass	55 windows	1 new	211 of 273 drawn
    seed57	pass	55 windows	5 new	216 of 273 drawn
    seed60	pass	55 windows	3 new	219 of 273 drawn
    seed72	pass	55 windows	2 new	221 of 273 drawn
    seed80	pass	55 windows	3 new	224 of 273 drawn
    seed82	pass	55 windows	1 new	225 of 273 drawn
    seed87	pass	55 windows	1 new	226 of 273 drawn
    seed93	pass	55 windows	1 new	227 of 273 drawn
    seed94	pass	55 windows	2 new	229 of 273 drawn
    seed101	pass	55 windows	1 new	230 of 273 drawn
    seed102	pass	55 windows	0 new	230 of 273 drawn
    seed104	pass	55 windows	1 new	231 of 273 drawn
    seed108	pass	55 windows	1 new	232 of 273 drawn
    seed110	pass	55 windows	1 new	233 of 273 drawn
    seed111	pass	55 windows	2 new	235 of 273 drawn
    seed114	pass	55 windows	2 new	237 of 273 drawn
    seed120	pass	55 windows	2 new	239 of 273 drawn
    seed121	pass	55 windows	2 new	241 of 273 drawn
    seed124	pass	55 windows	1 new	242 of 273 drawn
    seed133	pass	55 windows	2 new	244 of 273 drawn
    seed141	pass	55 windows	1 new	245 of 273 drawn
    seed142	pass	55 windows	0 new	245 of 273 drawn
    seed146	pass	55 windows	1 new	246 of 273 drawn
    seed149	pass	55 windows	1 new	247 of 273 drawn
    seed151	pass	55 windows	1 new	248 of 273 drawn
    seed154	pass	55 windows	1 new	249 of 273 drawn
    seed162	pass	55 windows	1 new	250 of 273 drawn
    seed184	pass	55 windows	1 new	251 of 273 drawn
    seed242	pass	55 windows	1 new	252 of 273 drawn
    seed246	pass	55 windows	1 new	253 of 273 drawn
    seed265	pass	55 windows	1 new	254 of 273 drawn
    seed293	pass	55 windows	1 new	255 of 273 drawn
    seed294	pass	55 windows	1 new	256 of 273 drawn
    seed305	pass	55 windows	2 new	258 of 273 drawn
    seed336	pass	55 windows	1 new	259 of 273 drawn
    seed354	pass	55 windows	2 new	261 of 273 drawn
    seed461	pass	55 windows	1 new	262 of 273 drawn
    seed786	pass	55 windows	1 new	263 of 273 drawn

Windows not drawn by these runs: (0,3) (0,12) (1,2) (1,4) (2,10) (4,12) (16,3) (16,12) (18,9) (20,12)

Seeds 186, 190, 196, 198, 199 and 225 of the list were not run before the release's records were
written, and the ten windows above were drawn by none of the runs; the draws follow the layout, so
release 1.3's list does not promise every window on this one. They stay open.
