2026-12-24 ECO rehearsals with path moves and taps
==================================================

The control rehearsal of run 2026-12-24-eco-rehearsals missed setup at SS by 44.4 ps through its
patch on release 1.5's layout. This run mends the stage at its causes and makes the three rehearsals
again on a build whose ``6_final.def`` is release 1.5's (sha256 755c415408dd), with the stage of commit
``df79f5e`` (one_gate was signed off with ``b6b30db``, whose layout of that case is byte-identical).

Cause
-----

The compare's eight data inputs come from weak OAI221xp5 drivers and rebuffering inverters near
(68 to 70, 92 to 94) um, and only group 03_06 holds XOR2 and XNOR2 spares within about 5 um. The patch
therefore hung 14 to 22 um of wire on those drivers (313 to 328 ps of slew, 157 to 168 ps of driver
delay). The timed rounds minimise weighted wire, not the path, so the failing path ran 69, 85, 62,
81, 82 and 74 um in x, about 85 um of wire. For three bits the cone read a rebuffering inverter's
output, 40 to 55 ps after its input.

Fix
---

Three changes of the stage (doc/flow.rst, the metal-only ECO stage):

- ``eba6287``: path moves and taps after the rounds. Each patch gate on a trial's worst path tries the
  nearest free spares of its type and swaps with other patch gates, and an existing net by which the
  path enters the patch may take a spare buffer near its driver. A change stays only where a trial
  raises the standing, within ``ECO_PATH_TRIALS`` trials.
- ``362c77c``: where the base has a node in both phases, the cone reads the phase that arrives first.
- ``b6b30db``: the moves and taps stop once the worst slack has the margin with the slew within the
  target, so that a patch that meets its targets keeps the rounds' spares.

Stage's own timing of control at 909 ps, routed, for each attempt:

.. list-table::
   :header-rows: 1

   * - stage
     - setup through the patch
     - note
   * - as before (``7e4756d``)
     - -167.8 ps
     - sign-off -44.4 ps at 1.0 GHz
   * - path moves and taps alone
     - -142.3 ps
     -
   * - path moves and the earlier phase, no taps
     - -81.4 ps
     - slew 327.6 ps at a spare input, over 320
   * - taps on every input of the worst path's gates
     - -52.9 ps
     - one tap on an early register net, dropped
   * - the three changes
     - -53.3 ps
     - kept; sign-off +62.1 ps at 1.0 GHz
   * - with XOR and XNOR spares shared in pairs
     - -100.0 ps
     - slew 321.5 ps, dropped

Result
------

.. list-table::
   :header-rows: 1

   * - case
     - patch
     - own timing at 909 ps (setup SS / hold FF)
     - sign-off configuration (1.0 GHz)
   * - one_gate
     - 4 spares (AOI22, NAND2, 2 INVx1), 13 nets, 110.4 um
     - +22.0 / +37.1 ps
     - 14 of 14; setup +101.4 ps (a base path)
   * - flop
     - 5 spares (the spare flop, NOR2, NAND2, 2 INVx1), 10 nets, 62.7 um
     - +31.4 / +30.2 ps
     - 14 of 14 (frozen 7 of 7, the spare flop under except); setup +100.3 ps
   * - control
     - 38 spares (37 gates and a BUFx2 tap), 75 nets, 767.1 um
     - -53.3 / +22.2 ps
     - 14 of 14; ``setup/func/SS 0.062131 ns ... u_copier.phase[2]$_DFFE_PP_/QN to
       u_copier.settle[0]$_SDFFE_PP0P_/D``; worst slew ``spare_03_05_17/B 0.2718 ns (at most 0.32)``

Each patch is EQUIVALENT to its changed RTL and differs from the release with a witness (control at
the five ``u_copier.settle`` points, one_gate at ``settle[0]``, flop at 159 points). ``make eco-cases``
ended ``4 of 4 bad cases failed as they should``. Each sign-off configuration ends ``SIGNOFF PARTIAL
eco_NAME (not signed off): 14 passed``, the checks that an ECO configuration holds.

Not met and not run
-------------------

Control still misses by 53.3 ps at 909 ps in the stage's own timing, so the same change on the fast
grade would need more than this patch; the rehearsals are signed off at 1.0 GHz only. The trials
read 1 to 46 ps better than the routed extraction (-52.6 against -53.3 ps here, -95.9 against
-142.3 ps for the moves alone). The moves and taps follow the worst-slack path only, not the net of
the worst slew, which two dropped attempts broke. The control patch uses nine INVx1 where the
estimate of the spares near one place allows eight. The gain of each change alone was not routed
and signed off apart.
