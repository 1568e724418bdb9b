2026-12-21 hold buffers barred from placement
=============================================

In run 2026-12-21-first-placement the placed netlist held 1,304 ``HB1xp67_ASAP7_75t_R`` cells: 500
input and 586 output port buffers that the placer's repair had sized down to it, and 218 buffers
that it had inserted. These cells are the technology setup's hold buffers, slow by design. On the
path from ``req1_valid`` to ``u_ingress1.ready_q`` one of them took 77.5 ps of the 783.3 ps arrival.

::

     3   77.5  665.5 ^ rebuffer4342/Y (HB1xp67_ASAP7_75t_R)

The hold buffers serve hold repair behind the clock tree, and the placement stage now bars them
(``HOLD_BUFFERS`` in flow/settings.tcl). Both settings were placed with three seeds from the same
floorplan (commit efa529b, 8 threads).

.. list-table::
   :header-rows: 1

   * - hold buffers
     - seed
     - setup WNS (ps)
     - endpoints under 25 ps
     - area (um\ :sup:`2`)
     - HB cells
   * - allowed
     - 1
     - +47.4
     - 0
     - 8,365.2
     - 1,304
   * - allowed
     - 2
     - -2.6
     - 1
     - 8,354.4
     - 1,303
   * - allowed
     - 3
     - -1.4
     - 13
     - 8,380.1
     - 1,324
   * - barred
     - 1
     - +19.2
     - 2
     - 8,391.1
     - 0
   * - barred
     - 2
     - +46.8
     - 0
     - 8,399.2
     - 0
   * - barred
     - 3
     - +66.7
     - 0
     - 8,408.1
     - 0

Barred, the mean WNS over the three seeds rises from +14.5 to +44.2 ps for 0.4% more area. The
seed moves WNS by up to 50 ps either way, so a single draw ranks no setting; the flow keeps seed 1.

With seed 1 the worst path is now the copier's compaction offsets, ``u_copier.s3_pivot[2]`` to
``u_copier.s4_offset[67]``: 19 cells and 906.5 ps of arrival, of which four weak cells with fan-outs
of 7 to 11 take 280 ps (``XOR2xp5`` 87.1 ps and ``XNOR2xp5`` 84.5 ps at slews of 145 and 157 ps).
Timing repair is not part of the placement stage, so these were not sized up. Two endpoints lie
under the 25 ps margin, both on this path group, and the goal of -50 ps is met.

Not checked: the seeds were compared at placement only, without a clock tree.
