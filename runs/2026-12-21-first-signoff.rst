2026-12-21 first routed block and first sign-off run
====================================================

The flow of commit ``01b80ac`` took the block from synthesis to GDS for the first time: scan chains
stitched after global placement, clock trees, hold repair at SS and FF, global and detailed routing
on M2 to M7, fillers, extraction and the stream. The whole sign-off run (``signoff run
signoff/partitioner.toml``, every check, both modes, SS, TT and FF on extracted parasitics) then
ran on that layout. Each stage ran on 8 threads; the stages after synthesis took about 5 minutes
together and the sign-off run 27 minutes.

First route
-----------

The first detailed route left 233 markers, all at the pins of two of the eight register files in
the south band (u_queues.u_queue1 and u_copier.u_buffer2)::

    Violations left: 82 Metal Spacing on M4, 53 Lef58SpacingEndOfLine on M4, 24 Cut Spacing on V3,
      24 Short on M4, 22 Lef58EolKeepOut on M4, 8 Corner Spacing on M4, 6 Cut Spacing on V4, ...
      15 at ( 120.41 8.65 ) - ( 120.47 9.89 ): pins or wires hemmed in by obstructions or supply wires
      13 at ( 38.39 10.09 ) - ( 38.44 11.34 ): pins or wires hemmed in by obstructions or supply wires

A register file's pins are 24 nm squares on M4 at its edge, followed by a free gap of 76 nm before
its M4 obstruction, with its M4 supply stripes 24 nm beside the gap. Where an M5 track fell on a
pin's inner half (u_queue1's pin ``rdata_out[3]`` took a via at x = 38.364 um, the pin's inner
end), the router grew the via's M4 patch into the gap, against the obstruction and the stripes. At
the other six register files the tracks fell at or outside the pins' outer end. Moving the
memories so that their pin edges met the M5 tracks made it worse (640 markers), since the site grid
cannot put the pins of a mirrored register file on a track, and ``-spread_off_track`` and
``-via_in_pin_top_layer M4`` changed nothing. An M5 obstruction over the strip from 12 nm to 100 nm
inside each register file's pin edge leaves the router only the pins' outer end, and the route
closed with no marker.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack (36 items), clocks, corners, sdc, constrained, exceptions, parasitics
     - passed: setup slack +64.0 ps, hold slack +0.74 ps
   * - routing, lvs, placement, grid, macros, size, power
     - passed: 444,860 um of signal wire, 134.9 mW
   * - design, bench, gatesim (20 items), coverage, mutants, equiv, rtl
     - passed; rtl rests 5 of 34,618 compare points on random cycles
   * - structure
     - failed: ``cmd0_data[63]`` to ``cmd3_data[63]`` are constant, not listed
   * - crossings
     - failed: 85 crossings of the ring handshake with no entry
   * - electrical
     - failed: 12 pins over the 320 ps slew limit at SS, worst ``rebuffer1565/A`` 326.6 ps
   * - drc
     - failed on 55 of 273 windows: M4.S.2 (46), M6.W.2 (97), V7.M7.EN.1 (17)
   * - ir
     - failed: 19.6% on VDD (137 mV) and 22.4% on VSS, at ``u_queues.u_queue3.u_ram``
   * - record
     - error: no row in runs/signoff.csv yet

Causes and fixes
----------------

- structure: bit 63 of the command word is specified as zero, so the four outputs are listed as
  constant with that reason.
- crossings: the handshake's synchronizers, the ring reset and the data held stable under the
  request and the acknowledge are listed as synchronizer, reset and qualified crossings.
- electrical: the pins over the limit are the inverters of the ``scan_en`` tree, which the
  repairs after placement passed over because ``scan_en`` is under case analysis. The clock-tree
  and routing stages now repair with ``scan_en`` free of its case analysis, which also gives the
  scan inputs hold repair. A later run showed one hold buffer over the limit on a long wire, so each
  of those stages ends with an electrical repair after hold repair.
- drc, M4.S.2: the markers lay between the register files' own LEF pins and supply stripes, which
  stand 24 nm apart. The stream wrote the memories' LEF views, since they have no layout; it now
  keeps only their outlines, as a block without the memories' layouts is streamed.
- drc, M6.W.2 and V7.M7.EN.1: the stacks from M5 to M8 had an M6 landing as tall as the 1.6 um M8
  strap, against M6's 640 nm limit. The stacks keep four cut rows now.
- ir: the drop was worst in the lower halves of the two bands, where the M5 straps are fed sideways
  by M6 from outside the band.

IR drop, one change at a time
-----------------------------

Each row is a sign-off ``ir`` run on a routed layout of the change named, at the typical corner
(0.7 V) with 5 mW for each memory and 135 mW in all.

.. list-table::
   :header-rows: 1

   * - change
     - VDD
     - VSS
     - worst place
   * - first run: M6 feeds of 0.288 um, one pair every 10.8 um
     - 19.6%
     - 22.4%
     - u_queue3, east band
   * - feeds of 0.576 um, six pairs in each 21.6 um period of the M8 straps
     - 15.8%
     - 18.1%
     - u_queue3, east band
   * - M7 straps in the feed zones tie the feeds to M8
     - 9.8%
     - 11.9%
     - u_buffer2, south band

A map of the drop in 10 um squares after the second change showed 60 to 100 mV over the lower
bands but little over the M6 feeds themselves: the current reached the feeds only through the few
M5 straps of the 10.8 um feed zone, each from two stacks. With M7 straps in the zones the bands fell
to 25 to 40 mV, and the worst place moved to the register files of the south band (68 mV), each of
which was fed by one M5 strap pair and two stacks over it. The memories outside the bands now get a
mesh of their own on M5, M6 and M7 up to the M8 straps; the result is in the record of the next run.

Not checked
-----------

The DRC deck ran on 55 of the die's 273 windows, as the sign-off command draws them, so faults in
the other windows are not known. The memories have typical Liberty views only, so paths that touch
them and their share of power and IR drop are estimates.
