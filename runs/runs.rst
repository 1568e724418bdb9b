Runs
====

Each recorded run of the layout flow has a row here. Timing is at the slow corner (SS, 0.63 V,
100 C) in functional mode, with scan flops, clock gates, 5% derates and the clock uncertainties in:
up to placement on estimated wires and ideal clocks, and for routed runs the sign-off command's
worst setup and hold slack over both modes and all corners on extracted parasitics. Area is that of
the standard cells, taps and port buffers, without fillers; the memories add 6,062 um\ :sup:`2`.
Cells are logic cells, without taps. Overflow is the density overflow at the end of global placement
for placed runs, and the overflow of global routing for routed ones, where global routing stops with
an error on any overflow. DRC count is the router's markers and, after the slash, the markers of the
sign-off deck in the rules that stock blocks keep clean. Runs that decided something have a record
of their own.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC count
     - area (um\ :sup:`2`)
     - cells
   * - `2026-12-21-first-placement <2026-12-21-first-placement.rst>`_
     - efa529b
     - placement
     - +47.4
     - 0
     - +24.3
     - 0.098
     - not routed
     - 8,365
     - 58,405
   * - 2026-12-21-repeat (same netlist and DEFs as the first placement)
     - efa529b
     - placement
     - +47.4
     - 0
     - +24.3
     - 0.098
     - not routed
     - 8,365
     - 58,405
   * - `2026-12-21-tracker-sizing <2026-12-21-tracker-sizing.rst>`_
     - efa529b
     - synthesis, four settings of ``TRACKER_ENTRIES``
     - estimate met
     - n/a
     - n/a
     - n/a
     - not routed
     - 12,295 to 12,948 with the memories
     - 47,583 to 53,227
   * - `2026-12-21-hold-buffers-barred <2026-12-21-hold-buffers-barred.rst>`_
     - efa529b
     - placement
     - +19.2
     - 0
     - +23.6
     - 0.100
     - not routed
     - 8,391
     - 58,474
   * - `2026-12-21-tracker-48 <2026-12-21-tracker-48.rst>`_
     - 1b212ea
     - placement
     - +6.1
     - 0
     - +23.3
     - 0.100
     - not routed
     - 7,958
     - 55,241
   * - 2026-12-21-ci-clone
     - e60ee90
     - placement
     - -55.3
     - -55.3
     - +22.1
     - 0.099
     - not routed
     - 8,042
     - 55,871
   * - `2026-12-21-credit-error <2026-12-21-credit-error.rst>`_
     - b90ea0d
     - placement
     - +81.3
     - 0
     - +21.6
     - 0.099
     - not routed
     - 8,063
     - 55,949
   * - `2026-12-21-first-signoff <2026-12-21-first-signoff.rst>`_
     - 01b80ac
     - GDS and sign-off (failed: IR drop, DRC, slew, structure, crossings)
     - +64.0
     - 0
     - +0.7
     - 0
     - 0 / 160
     - 8,088
     - 57,283
   * - `2026-12-21-signoff-2 <2026-12-21-signoff-2.rst>`_
     - 11e154b
     - GDS and sign-off (failed: IR drop)
     - +12.7
     - 0
     - +9.0
     - 0
     - 0 / 0
     - 8,121
     - 58,081
   * - `2026-12-21-channel-grid <2026-12-21-channel-grid.rst>`_, three routed trials of the grid under the M7 channels
     - 4fe1483
     - routed, own IR check (not signed off)
     - +36.2 (flow)
     - 0
     - +6.7 (flow)
     - 0
     - 0 / not run
     - 8,248
     - 57,951
   * - `2026-12-21-signoff-3 <2026-12-21-signoff-3.rst>`_
     - 2413817
     - GDS and sign-off (failed: power, open: ir, both on the command's refusal of a zero memory power)
     - +21.7
     - 0
     - +6.6
     - 0
     - 0 / 0
     - 8,124
     - 58,486
   * - `2026-12-21-release-1.0 <2026-12-21-release-1.0.rst>`_
     - 18fc508
     - GDS, views and sign-off (open: power, ir, both 'tool:'; --release: failed on them)
     - +49.8
     - 0
     - +10.4
     - 0
     - 0 / 0
     - 8,191
     - 59,522
   * - `2026-12-22-release-1.1 <2026-12-22-release-1.1.rst>`_
     - 2703500
     - GDS, views and sign-off (pass; --release: pass)
     - +49.8
     - 0
     - +10.4
     - 0
     - 0 / 0
     - 8,191
     - 59,522
   * - ranges trial 1 (Correlation of estimates with extraction, Layer ranges)
     - 7b3ec0c
     - routed; sign-off slack, ir and electrical only (pass); the layout of release 1.2
     - +23.4
     - 0
     - +7.9
     - 0
     - 0 / not run
     - 8,173
     - 59,056
   * - ranges trial 2 (Correlation of estimates with extraction, Layer ranges), the rules estimate in the flow
     - 7b3ec0c
     - routed (not signed off)
     - +26.7 (flow)
     - 0
     - +9.7 (flow)
     - 0
     - 0 / not run
     - 8,146
     - 58,837
   * - `2026-12-22-release-1.2 <2026-12-22-release-1.2.rst>`_
     - 3d6f3f6
     - GDS, views and sign-off (pass; --release: pass)
     - +23.4
     - 0
     - +7.9
     - 0
     - 0 / 0
     - 8,173
     - 59,056
   * - `2026-12-22-release-1.3 <2026-12-22-release-1.3.rst>`_
     - dc50769
     - GDS, views and sign-off (pass), with spare cells; first candidate of release 1.3, superseded
     - +35.7
     - 0
     - +6.0
     - 0
     - 0 / 0
     - 8,317
     - 60,834
   * - `2026-12-23-eco-rehearsals <2026-12-23-eco-rehearsals.rst>`_
     - 7381304
     - metal-only ECO on the first candidate's layout: one_gate and flop signed off (14 of 14 checks each),
       control stopped (no XOR2 spare within reach)
     - +35.0 (one_gate), +35.7 (flop)
     - 0
     - +5.9, +6.0
     - 0
     - 0 / 0
     - 8,317
     - 60,834
   * - `2026-12-23-drc-draws <2026-12-23-drc-draws.rst>`_
     - dff5917
     - sign-off DRC draws on the first candidate's layout, default and seeds 1 to 40 (all pass)
     - not timed
     - not timed
     - not timed
     - not run
     - 0 / 0
     - 8,317
     - 60,834
   * - `2026-12-23-release-1.3 <2026-12-23-release-1.3.rst>`_
     - db7a901
     - GDS, views and sign-off (pass; --release: pass), denser spare plan, setup repairs on failing
       paths only
     - +50.5
     - 0
     - +10.6
     - 0
     - 0 / 0
     - 8,340
     - 60,742
   * - `2026-12-23-release-1.3-rehearsals <2026-12-23-release-1.3-rehearsals.rst>`_
     - 04bd4fc
     - metal-only ECO on the release 1.3 layout: one_gate and flop signed off (14 of 14 checks each);
       control made and proved, failing slack and slew through its patch
     - +50.4 (one_gate), +50.8 (flop), -63.0 (control)
     - 0, 0, -173.6
     - +10.6
     - 0
     - 0 / 0
     - 8,340
     - 60,742
   * - `2026-12-23-release-1.3-drc-draws <2026-12-23-release-1.3-drc-draws.rst>`_
     - db7a901
     - sign-off DRC draws on the release 1.3 layout, the default and 59 seeds chosen from 1,000 screened
       draws (all pass): 273 of 273 windows
     - not timed
     - not timed
     - not timed
     - not run
     - 0 / 0
     - 8,340
     - 60,742
   * - `2026-12-23-eco-timed-rehearsals <2026-12-23-eco-timed-rehearsals.rst>`_
     - bc27a83
     - metal-only ECO on the release 1.3 layout with the timed spare assignment: one_gate, flop and
       control signed off (14 of 14 checks each)
     - +50.4 (one_gate), +50.8 (flop), +50.4 (control; +61.1 through its patch)
     - 0
     - +10.6
     - 0
     - 0 / 0
     - 8,340
     - 60,742
   * - `2026-12-23-fast-grade-read <2026-12-23-fast-grade-read.rst>`_
     - db7a901 (with the fast grade's constraints of bfd1191)
     - release 1.3's routed layout timed by sign-off at 909 ps; its placed layout on estimates
     - -37.8 (routed, SS); -36.2 (placed)
     - -629.3; -823.5
     - not judged
     - 0
     - not run
     - 8,340
     - 60,742
   * - `2026-12-23-fast-grade-closing <2026-12-23-fast-grade-closing.rst>`_, attempt 1
     - working files before 219e0ba (three-entry copier buffer)
     - routed, on the flow's extraction at 909 ps; bench failed, not signed off
     - -0.5 (flow)
     - -0.5 (flow)
     - +11.6 (flow)
     - 0
     - not run
     - 8,690 (flow's count)
     - 62,643 (flow's count)
   * - `2026-12-23-release-1.4 <2026-12-23-release-1.4.rst>`_ (and attempt 2 of the closing, the same DEF)
     - 31de027
     - release 1.4: signed off at 1.0 GHz and 1.1 GHz on one layout
     - +116.8 (1.0 GHz), +28.5 (1.1 GHz)
     - 0
     - +6.9
     - 0
     - 0 / 0
     - 8,361
     - 61,073
   * - `2026-12-24-release-1.5 <2026-12-24-release-1.5.rst>`_
     - 93d1980
     - release 1.5: the reset mends, signed off at 1.0 GHz and 1.1 GHz on one layout
     - +101.3 (1.0 GHz), +13.1 (1.1 GHz)
     - 0
     - +9.9
     - 0
     - 0 / 0
     - 8,413
     - 62,230
   * - `2026-12-24-eco-rehearsals <2026-12-24-eco-rehearsals.rst>`_
     - d0415a9
     - metal-only ECO rehearsals on release 1.5's layout: one_gate and flop pass, control misses setup
     - -44.4 (control, 1.0 GHz)
     - -0.111 ns (control)
     - +9.9
     - 0
     - 0 / 0
     -
     -
   * - `2026-12-24-bench-beat-rate <2026-12-24-bench-beat-rate.rst>`_
     - c3668fa
     - sign-off bench, coverage, mutants and gatesim with check beat_rate, on release 1.5's build
     -
     -
     -
     -
     -
     -
     -
   * - `2026-12-24-growth-trace <2026-12-24-growth-trace.rst>`_
     - 31de027
     - release 1.4 rebuilt to the routed layout (the same 6_final.def as run 2026-12-23-release-1.4) and compared with release 1.5; its clock tree built again without timing gave 2,697 hold buffers
     -
     -
     -
     -
     -
     -
     -
   * - `2026-12-24-eco-path-moves <2026-12-24-eco-path-moves.rst>`_
     - df79f5e
     - metal-only ECO rehearsals on release 1.5's layout with path moves and taps: one_gate, flop and control pass
     - +62.1 (control, 1.0 GHz)
     - 0
     - +9.9
     - 0
     - 0 / 0
     -
     -
   * - `2026-12-24-drc-draws <2026-12-24-drc-draws.rst>`_
     - 93d1980
     - sign-off DRC of 34 more seeds on release 1.5's layout: 253 of 273 windows drawn over 43 runs, all clean
     -
     -
     -
     -
     - 0 / 0
     -
     -
