2026-12-24 ECO rehearsals on release 1.5
========================================

The three rehearsals of the metal-only ECO stage (``make metal-eco eco-differs eco-proof-jobs
eco-signoff ECO_CHANGE=tests/cases/eco/NAME``) and its bad cases (``make eco-cases``) on a build whose
``6_final.def`` is release 1.5's (sha256 755c415408dd), with the stage of commit ``d0415a9``. The cases'
copies of the copier carry the release's reset mend.

On this layout the stage first failed in three ways, each mended at its cause in ``d0415a9`` and
``91e8f95`` (their commit messages give the detail):

- control: the patch closed a combinational loop through ``_034784_``, a net behind an inverter on a
  node whose loads the patch moved. The patch now reads no net in the logic fanout of a moved pin.
- control: then no free XNOR2 lay within 25 um of gate p5. The estimate of the spares near one place
  took a disk where the layout measures a Manhattan distance, so nine XOR-type gates were mapped where
  eight spares lay within reach. The estimate now counts the grid's groups, the excess XOR-type gates
  are rebuilt from and-or gates, and the assignment may move an earlier gate to free a spare.
- flop: no substitution at all of copier_waiting's loads was found, because the check walked the
  node's fanout into an unchanged register's scan input. The check now starts at the node's readers.

.. list-table::
   :header-rows: 1

   * - case
     - patch
     - layout
     - proofs
     - sign-off configuration (1.0 GHz)
   * - one_gate
     - 5 gates (AOI22, NOR2, 3 INVx1)
     - 13 nets, 105.0 um of wire
     - EQUIVALENT to the changed RTL; differs at ``u_copier.settle[0]`` with a witness
     - 14 of 14; setup +150.9 ps at SS and hold +66.3 ps at FF through the patch
   * - flop
     - the spare flop as ``u_tracker.copier_waited``, NAND2, INV, NOR2
     - 8 nets, 43.2 um of wire
     - EQUIVALENT; differs at 159 points with a witness
     - 14 of 14 (frozen 7 of 7, the spare flop under except)
   * - control
     - 38 gates (4 XOR2, 4 XNOR2), 3 internal points
     - 110 nets (35 neighbours), 795.4 um of wire
     - EQUIVALENT; differs at 5 ``u_copier.settle`` points with a witness
     - **13 of 14, slack fails**: ``setup/func/SS: -0.044402 ns ... u_bridge.address_q[12]$_DFF_P_/QN to
       u_copier.settle[0]$_SDFFE_PP0P_/D; 4 of 22822 endpoints miss``

``make eco-cases`` ended ``4 of 4 bad cases failed as they should``. One_gate was signed off with the stage of
commit ``91e8f95``; the final stage's one_gate patch is byte-identical, so its sign-off was not run again.

The control patch misses because this layout, built at 909 ps, brings the compare's eight inputs in
at 543 to 613 ps from weak OAI221xp5 drivers near (68.5, 92.3), and only one group's XOR2 and XNOR2
spares lie within about 5 um of them; the rest are 14 to 22 um away. The stage's own timing read
-167.8 ps at 909 ps. A trial that rebuilt one more XOR-type gate from and-or gates did not help (it read -153 ps with
378 ps of slew) and was dropped. The control case on release 1.4's layout (commit
``31de027``, run 2026-12-23-release-1.4) passed its sign-off configuration; on release 1.5 it does not.
