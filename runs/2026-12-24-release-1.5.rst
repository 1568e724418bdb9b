2026-12-24 release 1.5
======================

``make signoff`` on a clean checkout of commit ``93d1980``, the release (build/ empty): the flow from the
technology setup to GDS and the views, against the fast grade's constraints, the whole sign-off run of
both configurations with ``--record`` on the one routed layout, and the project's own checks of that
layout. Then ``signoff run ... --release`` for each configuration on the same build, each into a folder
of its own. ``make signoff`` took 38.1 minutes on 8 threads, with DRC draws and ECO rehearsals running
beside it, and every step passed. The layout's ``6_final.def`` has sha256 755c415408dd, the same as the
build on which the DRC draws and the ECO rehearsals below ran.

Release 1.5 mends three reset defects of release 1.4 (design review DR-41 to DR-43) and keeps the
ports, outline, pins, memories, technology setup, flow settings and every cycle count of normal
operation. The RTL changed at commit ``cf5fae2``, whose reason is the bench checks of commit
``5d5ee69``, each failing on release 1.4's RTL:

.. list-table::
   :header-rows: 1

   * - check (bench run)
     - on release 1.4 (``31de027``)
     - mend
   * - ``table_kept``, ``migration_lines`` (``test=core_reset``)
     - ``register 0003 reads 00000001, expected 00800003``; ``HASH[3]`` word 0 reads 00000001
     - the copier's table request follows its phase alone
   * - ``reset_ready`` (``test=core_reset``)
     - ``request ready is 11 at edge 2 of a core reset``
     - ``request_ready`` gated by the core reset
   * - ``cut_read`` (``test=ring_reset``)
     - ``read of region 1c right after a one-cycle ring reset that cut a read of region 03 returns
       00800003 without error``
     - the node stays busy for two ring cycles after a ring reset that cut an access

Each mend has a bench case that undoes it, and ``make bench-cases`` caught 9 of 9.

.. image:: ../doc/images/layout.png
   :alt: the routed block of this run, with each of the 87 groups of spare cells boxed in magenta

Sign-off
--------

``make signoff`` gave ``SIGNOFF PASS partitioner: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`` and ``SIGNOFF PASS partitioner_fast: 28 passed`` with the same list, and the
two ``--release`` runs ``SIGNOFF PASS ... 29 passed`` each, record 17 of 17 (a first 1.0 GHz
``--release`` run was stopped before its verdict and run again). From the 1.0 GHz run::

    PASS  slack        36 of 36 items passed
            setup/func/SS  0.10132 ns, req1_valid to u_ingress1.ready_q$_SDFF_PP0_/D
            hold/func/FF   0.009902 ns, u_bridge.gen_stage[5].word_q[2]$_DFF_P_/QN to u_bridge.data_q[30]$_DFF_P_/SI
    PASS  power        total 83.61 mW on the run test=workload, mode func, corner TT
    PASS  ir           drop/VDD 1.283 %, 8.98 mV; drop/VSS 1.3207 %, 9.24 mV
    PASS  mutants      all 29 of 30 caught; control 19 of 20 caught
            note: survivor 91 (control): rtl/ring_slave.sv:76: bit 0 of the value after 'drain_q <= drain_q - 2'd1;' stuck at 0
    PASS  rtl          10755 of 10758 registers' next states proved equal to the RTL
            note: not a full proof: 3 of 34654 compare points rest on 20000 random cycles (u_tracker.channel_room_q[0], [3], [4])

From the 1.1 GHz run::

    PASS  slack        setup/func/SS         0.013054 ns, req1_valid to u_ingress1.ready_q$_SDFF_PP0_/D
                       output_setup/func/SS  0.084517 ns, u_ingress1.ready_q$_SDFF_PP0_/QN to req1_ready
                       hold/func/FF          0.009902 ns (the same path)
    PASS  power        total 91.62 mW on the run test=workload, mode func, corner TT
    PASS  ir           drop/VDD 1.4104 %, 9.87 mV; drop/VSS 1.4509 %, 10.2 mV
    PASS  clocks       port_skew/func/SS/clk 0.010882 ns (at most 0.04545)

The own checks of the same build all passed: channels (36, 1,080 usable M7 tracks, 0 of 42,254 block
M7 shapes in a channel), spares (reach 16.69 to 19.49 um against 25 um), equivalence-final
(EQUIVALENT), scan-shift (16 chains, every bit shifts through), reset-x (none of 8 control outputs
unknown), cells (none outside the lists, SLVT 1.25%, 775 of 62,230), figures, correlation and
views-check (8 of 8 parts; shift models within 0.496 ps at SS and 0.393 ps at FF).

Against release 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (``31de027``)
     - release 1.5 (``93d1980``)
   * - setup at SS, 1.0 / 1.1 GHz
     - +116.8 / +28.5 ps
     - +101.3 / +13.1 ps, at ``u_ingress1.ready_q``
   * - hold at FF
     - +6.9 ps
     - +9.9 ps, on a scan link
   * - power at TT, 1.0 / 1.1 GHz
     - 83.76 / 91.78 mW
     - 83.61 / 91.62 mW
   * - static drop VDD / VSS, 1.0 GHz
     - 1.26% / 1.36%
     - 1.28% / 1.32%
   * - synthesized cells
     - 51,349
     - 52,132 (+1.5%)
   * - placed cells, cell area, utilization
     - 61,073, 8,360.6 um\ :sup:`2`, 59.0%
     - 62,230, 8,412.5 um\ :sup:`2`, 59.2%
   * - hold buffers
     - 1,822
     - 2,910: 940 on port paths and port buffers, 948 on memory inputs, 1,020 on scan links and
       the scan enable, 2 between registers (``make hold-buffers``)
   * - clock tree at SS
     - registers 173.0 to 191.0 ps, skew 18.0 ps; memories 178.4 to 195.5 ps
     - registers 177.2 to 206.5 ps, skew 29.4 ps; memories 194.8 to 219.8 ps; 565 tree cells
   * - correlation: short, long, slack
     - +5.0%, -5.3%; 16.0 ps worse
     - +4.9% (162,047 arcs), +7.5% (162 arcs); 6.0 ps better
   * - bench: requests, copy rate
     - 2.0000, 9.59
     - 2.0000, 9.59
   * - coverage, mutants
     - 99.5% / 99.5%; 29 of 30, 20 of 20
     - 99.5% / 99.5%; 29 of 30, 19 of 20

The RTL added a few gates, yet the layout took another course from synthesis on: the
netlist has 783 more cells, the tree spreads 11 ps wider, and the hold repair added 1,088 buffers,
most of them on port paths and scan links. These causes were not traced further; every figure
stays within its limit. The worst setup path at 909 ps is now the request port's valid into the
ingress's registered ready, whose load grew by the ready's gate; it meets with 13.1 ps.

The new control mutant survivor shortens the ring slave's drain from two ring cycles to one. The
second cycle matters only where the core takes longer than about one ring cycle to acknowledge an
access that a ring reset cut, which the bench cannot bring about at the specified clocks without
overlapping the two resets (a trial that held the core in reset across the cut cleared the
migration registers, as both resets together must). With the second cycle gone the node serves the
access correctly instead of refusing it, which the interface allows, so no check can require it.

DRC draws
---------

``runs/drc_seeds.sh`` ran seeds 1, 35, 25, 33, 21, 53, 5 and 19 on the build of the same layout, each
``signoff run signoff/partitioner.toml --only drc --seed N`` into its own folder, after
``runs/drc_screen.sh`` had screened seeds 1 to 60 (those 60 draw 229 of the 273 windows; the eight
are the first of the greedy cover). All eight passed with 0 violations. With the release run's own
draw they reached 188 of the 273 windows (``runs/2026-12-24-release-1.5-drc-draws.txt``, written by
``runs/drc_windows.py``). The 85 others lie mostly in the west columns 0 to 2 and the east columns 18
to 20 over the tables, and in the south rows 0 to 3 and the north row 12; they were not checked.

Not run
-------

The scan shift simulation runs without delays. Gate-level simulation of the three new checks runs
only as part of the sign-off ``gatesim`` check (20 of 20 runs passed on both netlists).
