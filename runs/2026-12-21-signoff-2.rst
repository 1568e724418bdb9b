2026-12-21 second sign-off run
==============================

``make signoff`` at commit ``11e154b``: the flow from synthesis to GDS with the changes that the
first run called for (run 2026-12-21-first-signoff), the whole sign-off run with ``--record``, and
then the project's own checks of the routed block. The stages after synthesis took about 5
minutes on 8 threads, the sign-off run 21 minutes and the own checks 11 minutes.

Sign-off
--------

The verdict was ``SIGNOFF FAIL partitioner (not signed off): 27 passed; failed: ir``::

    PASS  electrical   13 of 13 items passed, 355 s
    PASS  slack        36 of 36 items passed, 361 s
    PASS  lvs          7 of 7 items passed, 532 s
    PASS  routing      6 of 6 items passed, 694 s
    PASS  gatesim      20 of 20 items passed, 911 s
    PASS  drc          3 of 3 items passed, 1002 s
    PASS  clocks       16 of 16 items passed, 1235 s
    FAIL  ir           0 of 2 items passed, 1272 s
            fail drop/VDD: 8.2287 % (at most 2.5), 57.6 mV at u_queues.u_queue3.u_ram (181.516, 25.584)
            fail drop/VSS: 10.623 % (at most 2.5), 74.4 mV at u_queues.u_queue0.u_ram (21.19, 25.2)

.. list-table::
   :header-rows: 1

   * - figure
     - run 2026-12-21-first-signoff (``01b80ac``)
     - this run (``11e154b``)
   * - setup slack, worst of both modes and three corners
     - +64.0 ps
     - +12.7 ps (SS, func)
   * - hold slack
     - +0.7 ps
     - +9.0 ps (FF)
   * - slew, DRC, structure, crossings
     - failed
     - passed
   * - IR drop, VDD and VSS
     - 19.6%, 22.4%
     - 8.2%, 10.6%
   * - cell area, without taps and fillers
     - 8,087.7 um\ :sup:`2`
     - 8,121.2 um\ :sup:`2` (58,601 cells)
   * - signal wire, vias
     - 444,860 um
     - 445,135 um, 684,777
   * - clock latency and skew at SS (sign-off)
     - not recorded
     - 193.2 ps, 18.2 ps; clock slew 34.3 ps at TT
   * - power at TT
     - 134.9 mW
     - 134.9 mW, of which 115.6 mW in the memories

The worst setup path runs from ``u_map1.s3_valid`` through the tracker's room count into
``u_tracker.channel_room_q[3]``, mostly in cell delay. The worst hold endpoint is
``u_copier.s3_line[6]`` at FF. The lower halves of both bands still drop 40 to 73 mV: they hold a
region table, a channel queue and logic, 10 to 33 um from the nearest M7 strap of the feed zones,
and the reservation keeps all supply metal off M7 inside the bands. The south band's register files,
which dropped 68 mV before the change, now drop under 25 mV under their own meshes.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence of 6_final.v with the RTL, ``scan_en`` at 0
     - EQUIVALENT
   * - scan shift through the 16 chains of 6_final.v
     - passed: 10,746 flops, every checked bit right
   * - control outputs after reset, four states
     - passed: none of the eight valid and ready outputs unknown
   * - cell lists
     - passed: no cell outside the lists; 566 clock-tree cells, 2,068 hold buffers; SLVT 2.77% of
       58,601 cells
   * - layout figures, SS
     - utilization 58.05%; ``clk`` insertion 178.5 to 221.0 ps (mean 186.8), skew 42.5 ps over all
       10,588 sinks, 19.0 ps over the registers and 21.0 ps over the memories' 20 clock pins, which
       come 27 ps after the registers; ``ring_clk`` 69.6 to 72.7 ps
   * - layout figures, FF
     - ``clk`` insertion 101.8 to 124.1 ps, skew 22.4 ps
   * - correlation, layers
     - passed: worst 0.88%, M2 to M7 against the kit's extraction
   * - correlation, wire delay
     - failed: short arcs -17.4%, long arcs +19.2% at the median, against 10%
   * - correlation, slack
     - failed: post-route slack 25.5 ps worse than post-CTS at the median, against 25 ps

The wire-delay miss comes from the single wire R and C of the placement estimate: short nets route
on M2 and M3, with more resistance and more capacitance per micron than the average of M2 to M5 and
some detour, and the long nets, most of them memory outputs, route on M4 to M6 with less. An
estimate from global routes (a trial outside the committed check) gave +27.4% and +18.6%. The slack
miss is 0.5 ps over the limit: the routed layout lost 23.8 ps of median slack against the post-CTS
estimate, of which about 7.6 ps the placement estimate of the routed layout already shows.

Not checked
-----------

The DRC deck ran on 55 of the die's 273 windows. The memories' timing and power rest on typical
views only, so their paths and the IR drop are estimates. The correlation covers setup at SS in
func mode only.
