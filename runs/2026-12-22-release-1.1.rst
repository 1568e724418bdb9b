2026-12-22 release 1.1
======================

``make signoff`` on a clean checkout of commit ``2703500``, the release candidate: the flow from the
technology setup to GDS and the views, the whole sign-off run with ``--record``, and the project's own
checks of the same layout. Then ``signoff run signoff/partitioner.toml --release`` on the same build,
into a folder of its own. ``make signoff`` took 49 minutes on 8 threads: the flow to GDS about 7, the
sign-off run 27 and the own checks 15.

The release differs from release 1.0 in the limits, the checks and the views, and not in the RTL,
the constraints or the flow. The limits now list only the two RAMs under the added memory power
(2.2 mW each) and let the register files count at their own Liberty power (5.5 mW each), where they
had listed the register files at 0.0 mW, which the sign-off power check refuses. The pending rows
``partitioner:power`` and ``partitioner:ir`` of release 1.0 came from that value in the limits and
were not a fault of the command; both are gone. The flow rebuilt the
layout of release 1.0 exactly (6_final.def sha256 1db3da2fb6a6 in both), so every layout figure is
unchanged.

.. image:: ../doc/images/layout.png
   :alt: the routed block of this run, the same layout as release 1.0

Sign-off
--------

``make signoff`` gave ``SIGNOFF PASS partitioner: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``::

    PASS  slack        36 of 36 items passed, 484 s
            setup/func/SS  0.049843 ns, u_copier.s3_pivot[1]$_DFFE_PP_/QN to u_copier.s4_offset[61]$_DFFE_PP_/D
    PASS  power        4 of 4 items passed, 1295 s
            total          83.53 mW on the run test=workload, mode func, corner TT
    PASS  ir           2 of 2 items passed, 1625 s
            drop/VDD       2.3284 % (at most 2.5), 16.3 mV at u_map1.u_region_table.u_ram (196.366, 51.408)
            drop/VSS       1.9076 % (at most 2.5), 13.4 mV at u_queues.u_queue3.u_ram_clock_buffer (174.582, 40.5)
    PASS  drc          3 of 3 items passed, 1312 s
            note: the deck ran on 55 of the die's 273 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 940 s
    PASS  rtl          7 of 7 items passed, 1081 s
            note: not a full proof: 5 of 34642 compare points rest on 20000 random cycles
                  (u_tracker.channel_room_q[0], u_tracker.channel_room_q[1], u_tracker.channel_room_q[2] and 2 more)

``signoff run --release`` on the same build gave ``SIGNOFF PASS partitioner: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`` in 24 minutes. Its ``record`` check compared
the 17 figures of runs/signoff.csv, which the ``make signoff`` run had written, and passed. The
release bars allow no pending row of the sign-off command, and none is left.

Power and drop
--------------

Of the 83.5 mW, the twelve memories take 64.4 mW: 55.6 mW of their own Liberty power and 8.8 mW added
for the four RAMs. The sign-off ``ir`` check feeds each rail over its M9 pin shapes, which are the 9
VDD and 10 VSS straps over the whole height of the die.

.. list-table::
   :header-rows: 1

   * - rail
     - sign-off ``ir`` (this run)
     - the project's check on the same layout (run 2026-12-21-release-1.0)
     - the project's check, M8 and M9 at the command's 0.401 ohm a square
   * - VDD
     - 16.3 mV (2.33%)
     - 14.4 mV (2.05%)
     - 16.3 mV (2.33%)
   * - VSS
     - 13.4 mV (1.91%)
     - 13.2 mV (1.88%)
     - 13.4 mV (1.91%)

The two analyses feed the same straps and load the same 83.5 mW, so the difference lies in the grid's
resistance. The project's check took M8 and M9 at 0.338 and 0.356 ohm a square, from the technology
setup's fit of the kit's extraction rules (8.4 and 8.9 mohm/um on 40 nm), where the sign-off command
takes 0.401 ohm a square on both. With the command's value the project's check read exactly the
command's drop at the same nodes, a run made outside the committed scripts. The VDD worst node sits
in the east region table, ``u_map1.u_region_table.u_ram`` at x 196.4 um, 15 um east of the last VDD
M9 strap (x 180.1 to 181.7 um), so its current runs sideways on M8, whose resistance the command
takes 19% higher. On run 2026-12-21-signoff-2 the two analyses agreed within 2% because the drop then
sat in the lower halves of the M7 bands and came from the lower layers, where their values agree. The
VSS worst node, at the clock buffer of ``u_queue3``, is fed through a nearer strap, and moved by
0.2 mV.

The drop is 1.2 mV under the limit on VDD. The grid is unchanged, since nothing in this release moves
the layout. With the sign-off command now judging the drop, the project's IR check (checks/ir) and
its cases were retired from ``make signoff``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - channels
     - pass: 36 channels, 1,080 of 3,167 M7 tracks usable, 14,402 M7 shapes of the block and none in a
       channel
   * - equivalence-final
     - equivalent, with a checked certificate over all 596 outputs and 1,784 memory pins
   * - scan-shift, reset-x
     - pass: 16 chains (15 of 705 or 706 flops, one of 178); no control output unknown after reset
   * - cells
     - pass: none outside the lists, SLVT 1.68%, 2,690 hold buffers
   * - figures
     - pass: ``clk`` insertion 174.3 to 195.3 ps at SS, skew 20.4 ps over the registers and 21.0 ps with
       the memories
   * - correlation
     - fail on wire delay (long arcs +73.9%, short arcs +3.9%); layers within 0.88% and slack -0.2 ps
       pass
   * - views-check
     - pass, 8 of 8 parts: the shift models at every scan port within 0.462 ps at SS and 0.223 ps at FF
       of the flat block, against 1.5 ps

The correlation check now times the estimate in the router, as the placement and clock-tree stages
do, on the routed layout without its signal wires, and leaves out the arcs on nets that case analysis
holds constant. On this layout the short-arc figure moved from +4.14% to +3.94% with it, and the long
one stayed at +73.86%. Timed in both, the router and OpenROAD agreed at the median, and within -0.3%
and +0.2% at the 0.1% and 99.9% quantiles of 176,272 arcs.

The fourth estimate, the router's own estimate from the kit's extraction rules, was scored with
``make correlation-record`` on the release 1.0 layout (-8.7% short, -13.8% long) and on run
2026-12-21-signoff-3 (-7.9% and -15.2%). It misses the long class, so the flow keeps the derived
estimate and the wire-delay row stays on the pending list (doc/correlation.rst).

``make correlation-cases`` and ``make views-cases`` ran on this build after the release run: 13 of
the 14 correlation cases failed as expected, the good case missing on the long arcs as before, and the
views cases passed the good views and failed all 21 bad ones on their parts, the two bad shift views
among them (``scan_out[3] has no arc`` at SS, ``scan_in[5] setup to clk differs by -3.0 ps`` at FF).
The CI target passed on a clean clone of ``2703500`` in 24.1 minutes, beside this run.

The sign-off ``rtl`` check compares the RTL with the netlist at 34,642 points, 5 of which
(``u_tracker.channel_room_q``) rest on random cycles. The project's proof of the routed netlist
(``make equivalence-final``) compares at the outputs and memory pins with the registers free, and
ended EQUIVALENT with no point open, skipped or broken. It covers the function of those five
registers at every output and memory pin they reach, though not register by register, and with
``scan_en`` held at 0.
