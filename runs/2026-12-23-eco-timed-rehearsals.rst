2026-12-23 metal-only ECO rehearsals with a timed spare assignment
==================================================================

The three rehearsals of the metal-only ECO stage, run again on the release 1.3 layout after the stage
learnt to time its patch: the build of run 2026-12-23-release-1.3 (``make signoff`` on a clean checkout of
``db7a901``, 6_final.def sha256 79108fc77fd0) is the base. Each change ran the targets that ``make
eco-rehearsals`` runs for it (``make metal-eco eco-differs eco-proof-jobs eco-signoff
ECO_CHANGE=tests/cases/eco/NAME ECO_BASE=<release build> ECO_SIGNOFF_CORES=4``), the three side by side,
each on its own checkout of commit ``bc27a83`` (the control case's working tree differed from it only in
documents) with an empty ``build/eco`` and its own sign-off ``--out``; then ``make eco-cases`` ran on the one-gate rehearsal. The rehearsal layouts are tests of the
stage: the release stays the layout with its spares unused.

This record replaces the control rehearsal's result of run 2026-12-23-release-1.3-rehearsals (commit
``04bd4fc``), where its patch missed setup at SS by 63.0 ps at sign-off and four spare inputs broke the
slew limit.

What changed in the stage
-------------------------

The control patch's worst path (that record, Control rehearsal) ran from the bridge's write decode
through a table write data net (an ``OAI221xp5`` that reached 651 ps once it also drove a far XOR2
spare) and seven levels of spares, among them a ``BUFx2`` that only joined two roots of one function.
Commits ``bda6d63``, ``866f6bd``, ``ca447a7``, ``869d328`` and ``bc27a83`` changed the stage at those
causes (Flow reference, Metal-only ECO):

- The stage writes the base's latest arrival and earliest required time of every pin at SS on its
  extraction (``base_timing.tsv``, a session of 4 s).
- The patch cone is mapped for speed, with the arrival at each routed net that it reads as an input
  delay and the required time at the pins that each root takes as an output delay. Roots of one
  function share one output of the cone, which takes the buffer off.
- Where XOR2 and XNOR2 are shared between the two types, the inverter goes on the earlier input.
- The assignment's refinement runs in four rounds. After each, the assignment is connected in a trial
  of the router, timed at SS on the base's extraction with the touched nets estimated, and taken back.
  Nets of the patch short of a 50 ps margin, or above a slew of 150 ps, gain weight for the next round,
  and the round with the best worst slack (less any slew over the target) stands.
- The changed RTL's synthesis now waits for the technology setup's dont-use list, which a build that
  held only the ECO lacked (commit ``869d328``; the flop rehearsal's first start at ``ca447a7`` stopped
  on it).

Attempts on the control patch
-----------------------------

Each line is one layout of the control patch on the release base: the stage's own timing through the
patch on its extraction (``eco.report``), and the sign-off figures where the sign-off ran. Lines 2 to 5
were development builds of the stage (working trees after ``b0cc687`` that were not committed as run),
in a folder of their own. They are listed because they decided the design of the change, and none of
them is a result.

.. list-table::
   :header-rows: 1
   :widths: 4 48 16 32

   * - #
     - Stage
     - Setup SS, stage
     - Sign-off
   * - 1
     - release record: mapping for area, refinement on net length (commit ``04bd4fc``)
     - -96.9 ps
     - setup -63.0 ps, 4 pins over the slew limit
   * - 2
     - as 1, refinement on a linear delay model of the spares (drive resistance times load)
     - -97.0 ps
     - not run; the model put the worst path elsewhere, not kept
   * - 3
     - mapping for area with the cone's timing as constraints
     - -186.1 ps
     - not run: the mapping built a chain of ten spares behind the late data, which met only by
       synthesis's own estimate of wires
   * - 4
     - mapping for speed with the constraints, shared roots, the linear model
     - -6.1 ps
     - not run; the model's estimate was 130 ps off in either direction with its scale, not kept
   * - 5
     - mapping for speed, rounds timed in trials with a slew target of 200 ps
     - -19.7 ps
     - slack passed (block's worst setup +9.3 ps), electrical failed: one tap at 326.4 ps against 320
   * - 6
     - as 5 at commit ``ca447a7`` (the committed form of 5), the three rehearsals signed off
     - -19.7 ps
     - control: 13 of 14 pass, electrical failed as in 5 (``spare_04_06_18/A`` 0.3264 ns); one_gate
       and flop 14 of 14
   * - 7
     - as 5, the slew target at 150 ps (and at 120 ps in another development build: +37.8 ps, the
       same worst slew); commit ``bc27a83``, this record
     - +38.3 ps
     - 14 of 14 pass

Two more development trials were not routed: the inverter of the XOR2/XNOR2 sharing on the input with
the weaker driver (-19.3 ps routed, trial slew 289 ps, no better than the earlier input), and a free
spare buffer put on each tap whose trial slew stayed over the target (the nearest buffers lay 8.5 to
21.0 um from the drivers, and the trial read -72.2 ps and 395 ps of slew). Both were taken out.

The slew target was set on the control case. In the trials the touched nets are estimated; at a target
of 200 ps they read the failing tap (``_047524_``, from ``OAI221xp5`` ``_087419_``) at 240 to 290 ps,
where the routed extraction and the sign-off read 326 ps. At 150 ps its weight grew in more rounds and
the patch moved that tap's XNOR2 nearer.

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
     - Slack through the patch, setup SS / hold FF (stage)
     - Sign-off
   * - ``one_gate``
     - 4 gates (2 INVx1, 2 AOI21) at the D pin of ``u_copier.settle[0]``
     - 4, within 2.1 to 8.3 um of their pins' centroids
     - 32 (11 touched, 21 neighbours)
     - 77.4 um
     - +129.8 / +37.7 ps
     - 14 of 14 pass
   * - ``flop``
     - the spare scan flop as ``u_tracker.copier_waited`` and 3 gates (NOR2, NAND2, INVx1) at the 3
       functional loads of ``u_tracker.copier_waiting``
     - 4, within 3.8 to 11.1 um
     - 9
     - 48.4 um
     - +241.2 / +38.8 ps
     - 14 of 14 pass
   * - ``control``
     - 29 gates (4 XOR2, 4 XNOR2, 8 NAND2, 4 NOR2, 2 AOI21, 7 INVx1) at three internal points (8 loads)
     - 29, within 0.4 to 21.9 um
     - 82 (61 touched, 21 neighbours)
     - 575.6 um
     - +38.3 / +35.1 ps
     - 14 of 14 pass

The layout half took 125.0 s (one_gate), 82.5 s (flop) and 130.1 s (control), the refinement's trials
included; the functional patch 51.6 s, 74.7 s and 55.3 s; each whole make call 1,455 s, 1,419 s and
1,423 s, the sign-off run about 20 minutes of it. Every untouched net and component of the base is
unchanged in each ECO DEF (61,263, 61,286 and 61,238 untouched nets compared, 340,049 components).

Control: the refinement
-----------------------

From ``spare_patch.log`` (trial timing at SS with the touched nets estimated)::

    greedy assignment: the patch's nets 778.4 um, worst slack -24.357231 ps at SS, worst slew 304.2 ps
    round 1: 3 moves, the patch's nets 766.1 um, worst slack -23.434685 ps at SS, worst slew 304.2 ps
    round 2: 12 moves, the patch's nets 715.3 um, worst slack 30.746895 ps at SS, worst slew 289.1 ps
    round 3: 3 moves, the patch's nets 719.5 um, worst slack 32.667793 ps at SS, worst slew 288.4 ps
    round 4: 3 moves, the patch's nets 714.8 um, worst slack 32.667793 ps at SS, worst slew 289.1 ps
    refinement: round 3 stands (3 moves), the patch's nets 778.4 um to 719.5 um (half perimeters)

The patch maps to 29 gates (the area mapping gave 28 with the buffer). The sign-off's worst path through
it, to ``u_copier.settle[1]``, runs from the write decode through the table write data's ``OAI221xp5``
``_087270_`` (161.5 ps into 5.5 fF), then XOR2, NAND2, NOR2 and NAND2 (the compare's tree), AOI21 and an
inverter into the register's own AOI221: 1,050.0 ps. That is six spares, as on the release record's
path, but none of them drives more than 3.5 fF: on the stage's extraction (``eco.patch_max.rpt``) the
XOR2 takes 83.6 ps where it took 125.7 ps, and the first NAND2 58.2 ps where it took 120.8 ps.

Proofs
------

- Against the changed RTL (``make eco-proof-jobs``): one_gate, flop and control ``Verdict: EQUIVALENT
  (exit 0)``, the checker's certificate accepted, registers free, ``scan_en`` held at 0; the flop case on
  ``eco_named.v``.
- Against the unchanged design (``make eco-differs``): each ``verdict: differs``, control at the five
  ``u_copier.settle`` bits of 13,230 shared compare points, each with a witness.
- In each case the patched netlist was rebuilt and proved equal to the new synthesis at every compare
  point before the patch was written.

Sign-off
--------

Each configuration gave ``SIGNOFF PARTIAL eco_NAME (not signed off): 14 passed`` (``--only``), with
frozen, equiv, lvs, electrical, parasitics, corners, slack, routing, rtl, exceptions, clocks,
constrained, sdc and drc passing. From the control rehearsal's output::

    PASS  frozen       6 of 6 items passed, 254 s
    PASS  equiv        6 of 6 items passed, 295 s
    PASS  lvs          7 of 7 items passed, 349 s
    PASS  electrical   13 of 13 items passed, 464 s
    PASS  slack        36 of 36 items passed, 470 s
    PASS  routing      6 of 6 items passed, 608 s
    PASS  rtl          7 of 7 items passed, 739 s
    PASS  drc          3 of 3 items passed, 1171 s
    figures: ... setup_slack_ns=0.050416 hold_slack_ns=0.01066 ...

Its worst setup at SS is the release's own path (+50.42 ps); through the patch the sign-off timing
reads +61.1 ps at ``u_copier.settle[1]`` (from ``u_bridge.address_q[14]``), and its largest slew at a
spare input is 0.2823 ns at ``spare_03_05_17/A`` against the 0.32 ns limit. One_gate's worst setup is
+50.43 ps and flop's +50.78 ps, both on the release's worst path; hold at FF +10.65 to +10.66 ps, the
release's. The flop rehearsal's frozen items include the ``except`` list (the used spare flop, a new
sink of the tree), 7 of 7.

Bad cases
---------

``make eco-cases`` on the one-gate rehearsal ended "eco-cases: 4 of 4 bad cases failed as they should":
``spares_exhausted`` stops with "no free spare XOR2xp5_ASAP7_75t_R within 25.0 um of x4 at (116.21,
56.97); the nearest free one, spare_06_05_17, is 29.05 um away"; ``held_special`` finds 61,026 of 61,263
untouched nets with changed wiring; ``differs_none`` finds no difference in the release's own netlist;
``wrong_patch`` fails the patch proof while the stage's own patch passes it.

Weaknesses
----------

The trials time the patch on estimated wires, which read the worst tap 35 to 90 ps of slew lower than
its routed extraction did; the slew target of 150 ps was set on the control case, and a later patch
with many taps on weak drivers can still route over the limit, which the sign-off's electrical check
then fails. The stage's own timing after routing (+38.3 ps) read 23 ps below the sign-off's through the
same patch. Seven of the eight table write data drivers of the compare are ``OAI221xp5`` cells (the
eighth an inverter), and their taps to spares in other groups are what limits the patch; a spare buffer placed nearer than the grid's
pitch would serve them, which the plan does not have.
