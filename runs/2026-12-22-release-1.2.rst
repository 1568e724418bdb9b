2026-12-22 release 1.2
======================

``make signoff`` on a clean checkout of commit ``3d6f3f6``, the release candidate: the flow from the
technology setup to GDS and the views, the whole sign-off run with ``--record``, and the project's own
checks of the same layout. Then ``signoff run signoff/partitioner.toml --release`` on the same build,
into a folder of its own. ``make signoff`` took 55 minutes on 8 threads, and every step passed.

The release keeps the RTL, the constraints, the outline, the grid and the wire estimate of release
1.1 (commit ``2703500``). What changed is the flow's treatment of the long nets: after global
placement, the placement stage gives every net that can be resistance-dominated the routing layers
M6 and M7, which the router keeps to from there to detailed routing (Correlation of estimates with
extraction, Layer ranges). The layout is new (6_final.def sha256 c7a03ee5f809, against 1db3da2fb6a6),
and it is the layout of trial 1 of that report, which the same flow built before the release run.

.. image:: ../doc/images/layout.png
   :alt: the routed block of this run

Sign-off
--------

``make signoff`` gave ``SIGNOFF PASS partitioner: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``::

    PASS  slack        36 of 36 items passed, 480 s
            setup/func/SS  0.023403 ns, u_copier.issue_q[0]$_DFFE_PP_/QN to u_copier.issue_q[24]$_DFFE_PP_/D
            hold/func/FF   0.007894 ns, copy_rd_beat[1] to u_copier.return_beat[1]$_DFFE_PP_/D
    PASS  power        4 of 4 items passed, 1351 s
            total          83.57 mW on the run test=workload, mode func, corner TT
    PASS  ir           2 of 2 items passed, 1703 s
            drop/VDD       2.3291 % (at most 2.5), 16.3 mV at u_map1.u_region_table.u_ram (196.366, 51.408)
            drop/VSS       1.9104 % (at most 2.5), 13.4 mV at u_queues.u_queue3.u_ram_clock_buffer (174.582, 40.5)
    PASS  drc          3 of 3 items passed, 1212 s
            note: the deck ran on 55 of the die's 273 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 882 s
    PASS  rtl          7 of 7 items passed, 1109 s
            note: not a full proof: 5 of 34642 compare points rest on 20000 random cycles
                  (u_tracker.channel_room_q[0], u_tracker.channel_room_q[1], u_tracker.channel_room_q[2] and 2 more)

``signoff run --release`` on the same build gave ``SIGNOFF PASS partitioner: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`` in 26 minutes. Its ``record`` check compared
the 17 figures of runs/signoff.csv, which the ``make signoff`` run had written, and passed. The
release bars allow no pending row of the sign-off command, and none is left.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 2026-12-22-release-1.1)
     - release 1.2 (this run)
   * - setup, func, SS (ps)
     - +49.8
     - +23.4
   * - hold, func, FF and SS (ps)
     - +10.4 and +32.5
     - +7.9 and +28.3
   * - setup and hold, shift, SS and FF (ps)
     - +745 and +10.4
     - +738 and +7.9
   * - power at TT (mW)
     - 83.53
     - 83.57
   * - static drop, VDD and VSS
     - 2.33% (16.3 mV) and 1.91% (13.4 mV)
     - 2.33% (16.3 mV) and 1.91% (13.4 mV), at the same nodes
   * - routing, DRC, LVS
     - clean, 0 router markers
     - clean, 0 router markers
   * - M7 channels
     - 36, none holding block metal (14,402 M7 shapes of the block)
     - 36, none holding block metal (21,846 M7 shapes of the block)
   * - cells outside the lists, SLVT share, hold buffers
     - none, 1.68%, 2,690
     - none, 1.74%, 2,181
   * - ``clk`` insertion at SS, skew over the registers and with the memories (ps)
     - 174.3 to 195.3, 20.4 and 21.0
     - 174.8 to 197.2, 19.8 and 22.4
   * - cell area (um\ :sup:`2`), wire length (um)
     - 8,190.6 and 458,467
     - 8,172.7 and 458,471
   * - wire of the ranged nets on M6 and M7
     - 39%
     - 98%
   * - wire-delay correlation, short and long arcs
     - +3.9% and +73.9% (364 long arcs)
     - +3.2% and +5.7% (174 long arcs)
   * - post-route less post-CTS slack, 500 worst endpoints
     - -0.2 ps
     - +5.0 ps
   * - shift models against the flat block, worst at SS and FF
     - 0.462 and 0.223 ps
     - 0.489 and 0.295 ps

Setup at SS fell by 26.4 ps. The worst path is now the copier's 26-bit issue counter, from
``issue_q[0]`` to ``issue_q[24]``, a path of logic with no net that holds a range. Its clock arrives at
the same times as on release 1.1 (198.8 and 1165.5 ps against 198.3 and 1165.3 ps), and its logic takes
60 ps longer: the repairs of the placement and clock-tree stages took another course once the ranges
were given (the placed netlist already differs by one cell), and the routing stage's last sizing,
which had gained 24 ps on release 1.1, found nothing to resize on this layout, with the ranges and
without them (Correlation of estimates with extraction, What the ranges did).

Hold at FF fell by 2.5 ps, on input paths from the copy read return and port 1's request data. The
routed layout of release 1.1 missed hold by 8.2 ps, and the ECO stage repaired it with its 12 ps
margin; this one left the routing stage with +10.0 ps by the flow's extracted timing, above the ECO
stage's 5 ps target, so no repair round ran, and sign-off reads 7.9 ps where the routing stage's hold
repair on global-route estimates aimed at 10 ps. Both
slacks are met at every corner in both modes.

The drop and the power are unchanged within a few tenths, the drop still 1.2 mV under its limit at the
east region table, which the grid feeds from the same straps, and the clock trees within 2 ps. The ranged nets take
98% of their wire on M6 and M7 (M6 61%, M7 37%), and the global routes ended without overflow (usage
after the clock tree M5 15.0%, M6 22.8%, M7 13.4%, against 15.4%, 22.4% and 11.9%).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - channels
     - pass: 36 channels, 1,080 of 3,167 M7 tracks usable, 21,846 M7 shapes of the block and none in a
       channel
   * - equivalence-final
     - equivalent, with a checked certificate over all 596 outputs and 1,784 memory pins, registers
       free, ``scan_en`` held at 0
   * - scan-shift, reset-x
     - pass: 16 chains (15 of 705 or 706 flops, one of 178); no control output unknown after reset
   * - cells
     - pass: none outside the lists, SLVT 1.74%, 2,181 hold buffers
   * - figures
     - pass: ``clk`` insertion 174.8 to 197.2 ps at SS, skew 19.8 ps over the registers and 22.4 ps with
       the memories
   * - correlation
     - pass: layers within 0.88%, wire delay +3.2% on 162,068 short arcs and +5.7% on 174 long arcs,
       slack +5.0 ps
   * - views-check
     - pass, 8 of 8 parts: the shift models at every scan port within 0.489 ps at SS and 0.295 ps at FF
       of the flat block, against 1.5 ps

The correlation check gave the nets the layer ranges that the flow wrote beside the routed and the
post-CTS layout (521 and 507 nets). With them the flow's estimate meets both classes of the wire-delay
figure, and the row ``correlation_wire_delay`` is off the pending list. The comparison of the two timers
left out the 1,989 arcs of the 521 ranged nets, which OpenROAD cannot give a range; on the rest the
router's delay is OpenROAD's at the median and within -0.3% and +0.1% at the 0.1% and 99.9% quantiles.

The fifth estimate, the rules estimate with the layer ranges, was scored on this layout with
``make correlation-record`` (-11.1% short and -5.0% long, slack +9.3 ps, the same as on trial 1) and on trial 2 (-9.6% and -4.2%). Its worse class errs more
than the derived estimate's on both, so the flow keeps the derived estimate (doc/correlation.rst).

``make correlation-cases`` and ``make views-cases`` ran on this build after the release run: all 16
correlation cases gave their expected result, the good case passing for the first time and the two new
cases (``range_resistance``, ``unknown_ranged_net``) failing as they should, and the views cases passed
the good views and failed all 21 bad ones on their parts (22 of 22). The CI target passed on a clean
clone of ``3d6f3f6`` in 21.8 minutes, beside this run.

The sign-off ``rtl`` check compares the RTL with the netlist at 34,642 points, 5 of which
(``u_tracker.channel_room_q``) rest on random cycles. The project's proof of the routed netlist
(``make equivalence-final``) compares at the outputs and memory pins with the registers free, and
ended EQUIVALENT with no point open, skipped or broken. It covers the function of those five
registers at every output and memory pin they reach, though not register by register, and with
``scan_en`` held at 0.
