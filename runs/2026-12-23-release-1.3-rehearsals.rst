2026-12-23 metal-only ECO rehearsals on release 1.3
===================================================

The control rehearsal's result here is superseded: with the timed assignment of commit ``bc27a83`` it
is signed off (run 2026-12-23-eco-timed-rehearsals). This record stays as the run that found its miss.

``make eco-rehearsals ECO_BASE=<release build>`` at commit ``04bd4fc`` (the stage's inputs committed; the
working tree differed only in documents and run records), with the release 1.3 layout as the base: the
build of run 2026-12-23-release-1.3 (``make signoff`` on a clean checkout of ``db7a901``, 6_final.def
sha256 79108fc77fd0). For each of the three changes of tests/cases/eco it ran the stage (``make
metal-eco``: synthesis of the changed RTL list, the functional patch, the layout half), the proof of a
difference from the release's synthesis (``make eco-differs``), the proof against the changed RTL (``make
eco-proof-jobs``) and the sign-off command on the rehearsal's configuration (``make eco-signoff``:
``--only frozen,equiv,rtl,timing,drc,lvs,routing`` at 4 cores, each into its own ``--out``), and then the
stage's bad cases (``make eco-cases``). The rehearsal layouts are tests of the stage: the release stays
the layout with its spares unused.

Two earlier passes of the same target on this base are not the record: the first (at ``fa1e1fd``) showed
the one-gate rehearsal's routing check failing on three router markers that the stage had not looked
at, which commit ``3585b0b`` made the stage clear or fail on; the second (at ``3585b0b``) signed off
one_gate and flop and showed the control patch 371 ps short at SS, which led to commit ``04bd4fc``; a
third stopped when the machine's build disk filled. One_gate and flop used the same spares and gave the same
nets, wire and slacks as in the second pass.

Summary
-------

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 10 10 14 14

   * - Change
     - Patch
     - Spares used
     - Nets rerouted
     - Wire added
     - Slack through the patch, setup SS / hold FF
     - Sign-off
   * - ``one_gate``
     - 4 gates (2 INVx1, OAI21, AOI21) at the D pin of ``u_copier.settle[0]``
     - 4, within 5.6 to 9.0 um of their pins' centroids
     - 33 (12 touched, 21 neighbours)
     - 73.2 um
     - +131.3 / +37.9 ps
     - 14 of 14 pass
   * - ``flop``
     - the spare scan flop as ``u_tracker.copier_waited`` and 3 gates (NOR2 for its D, NAND2 and INVx1
       for the wait term), which take the place of ``u_tracker.copier_waiting`` at its 3 functional loads
     - 4, within 3.8 to 11.1 um
     - 9
     - 48.5 um
     - +237.6 / +35.4 ps
     - 14 of 14 pass
   * - ``control``
     - 28 gates (4 XOR2, 4 XNOR2, 7 NAND2, 4 NOR2, 3 AOI21, 5 INVx1, a BUFx2) at three internal points
       (8 loads)
     - 28, within 2.4 to 20.9 um
     - 60
     - 613.9 um
     - **-96.9** / +34.7 ps
     - fails ``slack`` and ``electrical``; 12 of the other checks pass

The slack through the patch is the stage's own timing on its extraction: the worst setup slack at SS and
hold slack at FF over the paths through the patch's nets (``eco.report``). The layout half took 131.1 s
(one_gate, two routing passes), 91.2 s (flop) and 87.6 s (control); the functional patch about a minute
more each (49.4 s, 74.6 s and 65.8 s), the changed RTL's synthesis about a minute. Every untouched net
and component of the base is unchanged in each ECO DEF (61,262, 61,286 and 61,259 nets compared).

Patches and layout
------------------

- ``one_gate``: 1 changed point (``u_copier.settle[0]``); the patch rebuilds that register's next state,
  4 gates on the one load of its D net. The router ended its first pass with three M2 end-of-line markers
  between two touched nets beside the AOI21 spare, and a further call left them; the 21 held nets with a
  shape within 0.3 um of the markers were then routed with the touched ones, and the second pass routed
  clean. Those 21 nets count as rerouted.
- ``flop``: 373 changed points and one new register; one internal point (the three functional loads of
  ``u_tracker.copier_waiting``'s inverted output take the complement of ``copier_waiting ||
  copier_waited``), after which the points match without a patch of their own.
- ``control``: 5 changed points (``u_copier.settle[4:0]``); three internal points in the count's
  next-state logic, whose cones hold the 8-bit compare of the old frame. The eight compare gates map as
  four XOR2 and four XNOR2 (commit ``fb52dc0``), and every gate found a free spare within reach on the
  denser plan. Internal points are taken only where the moved loads reach changed points alone (commit
  ``04bd4fc``); before that, one of them put the compare on the path to ``u_copier.phase[0]``, 371.4 ps
  short. The assignment's refinement made 7 moves and cut the patch's nets from 868.9 to 757.1 um of half
  perimeters.

In each case the patched netlist was rebuilt and proved equal to the new synthesis at all 13,230 compare
points (13,231 with the new register) before the patch was written.

Proofs
------

- Against the changed RTL (``make eco-proof-jobs``): one_gate, flop and control EQUIVALENT (exit 0), the
  checker's certificate accepted, registers free, ``scan_en`` held at 0; the flop case on ``eco_named.v``,
  where the used spare flop carries its register's name.
- Against the unchanged design (``make eco-differs``, the release's synthesis): one_gate differs at
  ``u_copier.settle[0]`` alone, flop at 76 points (the first ``u_map0.s1_entry[22]``), control at the five
  ``u_copier.settle`` bits, each with a witness. The case that must fail, the release's own netlist, shows
  no difference.

Sign-off
--------

One_gate and flop gave ``SIGNOFF PARTIAL`` (``--only``) with all 14 checks of the groups run passing
(frozen, equiv, lvs, routing, electrical, parasitics, slack, corners, rtl, exceptions, clocks,
constrained, sdc, drc). From the one-gate rehearsal's output::

    PASS  frozen       6 of 6 items passed, 150 s
    PASS  equiv        6 of 6 items passed, 172 s
    PASS  lvs          7 of 7 items passed, 272 s
    PASS  routing      6 of 6 items passed, 428 s
    PASS  slack        36 of 36 items passed, 518 s
    PASS  rtl          7 of 7 items passed, 560 s
    PASS  drc          3 of 3 items passed, 1056 s
    SIGNOFF PARTIAL eco_one_gate (not signed off): 14 passed; not run: lock, design, bench, ...

Their reports' figures: 0 cells added, removed, resized or moved; 28 and 9 nets rerouted by the check's
count; 0 DRC violations; setup +50.43 and +50.78 ps at SS on the release's worst path (``req0_valid`` to
``u_ingress0.entry_data``), hold +10.65 ps at FF on the release's. The flop rehearsal's frozen items
include the ``except`` list (the used spare flop, a new sink of the tree), 7 of 7.

Control rehearsal: made, not signed off
---------------------------------------

The control rehearsal's sign-off run gave ``SIGNOFF FAIL`` with two checks failing, both through its
patch::

    PASS  frozen       6 of 6 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 261 s
    PASS  lvs          7 of 7 items passed, 314 s
    FAIL  electrical   11 of 13 items passed, 407 s
            fail slew/func/SS: 4 pins over; worst spare_04_05_9/A2 0.3552 ns (at most 0.32), spare_04_06_4/A 0.3552 ns (at most 0.32)
            fail slew/shift/SS: 4 pins over; worst spare_04_05_9/A2 0.3552 ns (at most 0.32), spare_04_06_4/A 0.3552 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 411 s
            fail setup/func/SS: -0.063045 ns (at least 0), u_bridge.address_q[14]$_DFF_P_/QN to u_copier.settle[4]$_SDFFE_PP0P_/D; 5 of 22814 endpoints miss, by 0.1736 ns in all
    PASS  rtl          7 of 7 items passed, 524 s
    PASS  routing      6 of 6 items passed, 579 s
    PASS  drc          3 of 3 items passed, 1187 s
    SIGNOFF FAIL eco_control (not signed off): 12 passed; failed: slack, electrical; not run: ...

The stage's own timing of the same path reads -96.9 ps. The path (``eco.patch_max.rpt``) runs from
``u_bridge.address_q[14]`` through the bridge's write decode (AND4, AND3, OA21, an inverter and a
``BUFx3`` that drives 33 loads) into an ``OAI221xp5`` of the table write data, which now also drives the
XOR2 spare and arrives there at 651 ps; then the patch: XOR2 (126 ps), NAND2 (121 ps), NOR2, AOI21,
AOI21, the BUFx2 and the register's own AOI221, 1,202 ps against 1,106 ps required. The XOR2 and the
NAND2 each drive the wire to the next group with 150 ps of slew; the slew misses (355 ps against 320 ps)
are at inputs of two other patch gates, at the ends of such wires. The cause is the drive of the spares and of the routed cell that now feeds a far spare: RVT
``xp5`` gates at SS cannot carry five levels and four group-to-group wires in the 455 ps that the late
table write data leaves. Three changes of the stage or plan went at it (the denser plan, internal points
kept to the changed registers' cones, the refinement); a fourth, buffers from the plan near the routed
drivers, was tried in a development build and not kept (-101.9 ps: no free buffer lay near enough to
that driver). The rehearsal stays open; faster or larger spares are a change of the base layers.

Bad cases
---------

``make eco-cases`` on the one-gate rehearsal, in this run:

- ``spares_exhausted`` (eight XOR2 gates at one place): the stage stops with "no free spare
  XOR2xp5_ASAP7_75t_R within 25.0 um of x4 at (116.21, 56.97); the nearest free one, spare_06_05_17, is
  29.05 um away", so four XOR2 spares lie within reach there;
- ``held_special`` (the base against the scratch layout, whose held nets are special): the comparison
  fails, 61,025 of 61,262 untouched nets with changed wiring;
- ``differs_none`` (the release's own netlist against its synthesis): no difference, so the proof of a
  difference fails;
- ``wrong_patch`` (the one-gate patch of the first candidate with its AOI21 turned into an OAI21): the
  patch proof fails, while the stage's own patch passes it.

The run ended "eco-cases: 4 of 4 bad cases failed as they should" and "eco-rehearsals: failed: control".
The stage's failure on router markers was seen once, on the one-gate rehearsal in a development build
before the neighbour passes were written: "the touched nets' routing left 3 router markers (pass 1,
build/eco/one_gate/spare_route.drc.rpt)", and the make target stopped there.
