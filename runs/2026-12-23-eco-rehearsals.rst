2026-12-23 metal-only ECO rehearsals on the first candidate of release 1.3
==========================================================================

These rehearsals ran on the first candidate of release 1.3 (commit ``dc50769``), which release 1.3 at
commit ``db7a901`` supersedes; the rehearsals on the release are run 2026-12-23-release-1.3-rehearsals.

``make eco-rehearsals ECO_BASE=<release build>`` on a clean checkout of commit ``7381304``, with the
release 1.3 layout as the base: the build of ``make signoff`` at commit ``dff5917`` on this machine
(``SIGNOFF PASS``, 28 passed; the flow's inputs are those of the release commit ``dc50769``, and
6_final.def is the release's, sha256 0671f15a085b). For each of the three
changes of tests/cases/eco it ran the stage (``make metal-eco``: synthesis of the changed RTL list, the
functional patch, the layout half), the proof of a difference from the release's synthesis
(``make eco-differs``), the proof against the changed RTL (``make eco-proof-jobs``) and the sign-off
command on the rehearsal's configuration (``make eco-signoff``: ``--only
frozen,equiv,rtl,timing,drc,lvs,routing`` at 4 cores, each into its own ``--out``), and then the stage's
bad cases (``make eco-cases``). The rehearsal layouts are tests of the stage: the release stays the layout
with its spares unused.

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
     - 4, within 2.4 to 11.9 um of their pins
     - 12
     - 134.3 um
     - +100.9 / +34.9 ps
     - 14 of 14 pass
   * - ``flop``
     - the spare scan flop as ``u_tracker.copier_waited`` and 3 gates (NOR2 for its D, NAND2 and INVx1
       for the wait term), which take the place of ``u_tracker.copier_waiting`` at its 3 functional loads
     - 4, within 3.3 to 15.7 um
     - 10
     - 139.6 um
     - +191.6 / +48.4 ps
     - 14 of 14 pass
   * - ``control``
     - 24 gates (5 XOR2, 3 XNOR2, 7 NAND2, 4 NOR2, 3 AOI21, 2 INVx1) at two internal points (10 loads)
     - none: the layout stopped
     - -
     - -
     - -
     - not run

The slack through the patch is the stage's own timing on its extraction: the worst setup slack at SS and
hold slack at FF over the paths through the patch's nets (``eco.report``). The stage's layout half took
69.1 s (one_gate) and 83.8 s (flop); the functional patch about a minute more each (56.2 s and
78.1 s), the changed RTL's synthesis about a minute.

Patches
-------

The functional patch (flow/lib/eco_patch.py, Flow reference, Metal-only ECO) found, in each case, the
changed compare points of the new synthesis against the routed netlist, and where the change enters the
logic:

- ``one_gate``: 1 changed point (``u_copier.settle[0]``), 13,229 proved or matched unchanged; the patch
  rebuilds that register's next state: 4 gates on the one load of its D net.
- ``flop``: 373 changed points (the admission and request registers that the room term reaches) and one
  new register. The patch finds the internal point: the three functional loads of
  ``u_tracker.copier_waiting``'s inverted output (an AO33 twice and a NOR2, over which synthesis spread
  the room select) take the complement of ``copier_waiting || copier_waited``, and the 373 points then
  match without a patch of their own; the scan input on the same net stays. (A development version of
  the stage without internal points, not a recorded run, patched each point at its pin with 1,522
  gates.)
- ``control``: 5 changed points (``u_copier.settle[4:0]``); two internal points in the count's
  next-state logic (4 loads on two nets, and 6 loads on a third), whose cones hold the 8-bit compare of
  the old frame. Synthesis onto the spare types alone mapped them to 24 gates (the stage's own
  cut-by-cut mapping gave 39 in a development run, not recorded).

In each case the patched netlist was rebuilt and proved equal to the new synthesis at all 13,230 compare
points (13,231 with the new register) before the patch was written. The stage repeats exactly: the one-gate
rehearsal made again at commit ``5a87124`` (for the bad cases) gave the same eco.def (sha256
7e837743ee70) as in this run.

Proofs
------

- Against the changed RTL (``make eco-proof-jobs``): ``one_gate`` and ``flop`` EQUIVALENT (exit 0), the
  checker's certificate accepted, registers free, ``scan_en`` held at 0. The flop case is proved on
  ``eco_named.v``, where the used spare flop carries its register's name; on ``eco.v`` itself the proof
  ended INCONCLUSIVE ("no relation between the registers was found").
- Against the unchanged design (``make eco-differs``, the release's synthesis, which the release's own
  proof showed equal to the unchanged RTL): ``one_gate`` differs at ``u_copier.settle[0]`` alone, with the
  witness start grant 1, core reset 0, count 6 (the netlist loads 1 into bit 0, the release 0); ``flop``
  differs at 76 points in simulation, the first ``u_map0.s1_entry[22]``, whose witness has the new
  register (the used spare flop, which the release lacks) set. The witness file lists the first 48 of
  the assignment's inputs; the proof evaluates the two netlists again on the whole assignment. The case that must fail, the release's own
  netlist, shows no difference.

Sign-off
--------

Both signed-off rehearsals gave ``SIGNOFF PARTIAL`` (``--only``), with all 14 checks of the groups run
passing. From the flop rehearsal's output::

    PASS  frozen       7 of 7 items passed, 164 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed, 189 s
    PASS  lvs          7 of 7 items passed, 281 s
    PASS  slack        36 of 36 items passed, 419 s
    PASS  rtl          7 of 7 items passed, 522 s
            note: not a full proof: 5 of 34645 compare points rest on 20000 random cycles (u_tracker.channel_room_q[0], u_tracker.channel_room_q[1], u_tracker.channel_room_q[2] and 2 more)
    PASS  routing      6 of 6 items passed, 596 s
    PASS  drc          3 of 3 items passed, 1066 s
            note: the deck ran on 55 of the die's 273 windows; --seed draws others
    SIGNOFF PARTIAL eco_flop (not signed off): 14 passed; not run: lock, design, bench, coverage, ...

Its report's figures: 0 cells added, removed, resized or moved, 10 nets rerouted, 0 DRC violations; setup
+35.74 ps at SS (``u_map0.u_hash_table.u_ram/rd_out[224]`` to ``u_map0.s4_offset[57]``, the release's
worst path) and hold +5.96 ps at FF (``scan_in[8]`` to ``u_map0.s4_offset[2]``/SI). The frozen items are
base_layers, placement, pins, pin_order, outline, clock_tree and the ``except`` list (the used spare
flop, a new sink of the tree; the item ``listed`` found no name under ``except`` that matches no change).

The one-gate rehearsal gave the same 14 passes, frozen 6 of 6 with no ``except``, 12 nets rerouted and no
cell added, removed, resized or moved. Its worst setup path at SS is the copier's issue counter
(``u_copier.issue_q[2]`` to ``issue_q[25]``, +34.97 ps, 0.7 ps under the release's worst path), which the
patch's nets do not join; the rerouted nets lie in the copier, and the cause of the 0.7 ps was not traced
further. Hold at FF is +5.89 ps on the release's path (+5.95 ps there).

Control rehearsal: stopped
--------------------------

The patch was found and proved (the patched netlist equal to the new synthesis at all 13,230 compare points)
in 62.7 s. The layout half then assigned gates to spares until the third XOR2 of the compare::

    Error: spare_eco.tcl: no free spare XOR2xp5_ASAP7_75t_R within 25.0 um of p3 at (58.91, 92.61);
           the nearest free one, spare_03_06_12, is 25.76 um away

and stopped there, as the stage is meant to when a patch cannot be mapped. Nothing was written to the
rehearsal's database, and its proofs and sign-off did not run. Mapping again with the over-used types made
dearer (three more mappings: 27, 29 and 50 gates) moved the shortage to AOI21, NOR2 and XNOR2, and then to
the inverters and NAND2.

At the compare's inputs (the old frame bits of ``u_copier.entry_q`` and the table write data) two XOR2
spares lie within the plan's 25 um, and the stage turns XOR2 gates beyond two into XNOR2 with an
inverter only while XNOR2 spares remain; this patch already used three XNOR2. An 8-bit compare needs eight
XOR-like gates near its inputs. Turning more of them into two-gate forms (NOR2 with AOI21, NAND2 with
OAI21) was tried in a development run (not recorded) and ran out of NOR2 at the same place. The rehearsal
stays open: what would serve is a denser share of XOR-capable spares in the plan (base layers, so a change
of release).

Bad cases
---------

``make eco-cases`` (in the run of ``make eco-rehearsals``; then again at commit ``5a87124``, which adds
the patch proof's cases), on the one-gate rehearsal:

- ``spares_exhausted`` (eight XOR2 gates at one place): the stage stops with "no free spare
  XOR2xp5_ASAP7_75t_R within 25.0 um of x4 at (116.13, 56.97)";
- ``held_special`` (the base against the scratch layout, whose held nets are special): the comparison
  fails, 61,840 of 62,076 untouched nets with changed wiring;
- ``differs_none`` (the release's own netlist against its synthesis): no difference, so the proof of a
  difference fails;
- ``wrong_patch`` (the one-gate patch with its AOI21 turned into an OAI21): the patch proof leaves
  ``u_copier.settle[0]`` apart, while the stage's own patch passes the same proof. The run at ``5a87124``
  ended "eco-cases: 4 of 4 bad cases failed as they should".
