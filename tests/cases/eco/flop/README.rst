Flop change: longer hold for the copier
=======================================

When the copier is refused for lack of room in the write fifos or channel queues, the hazard tracker sets
``copier_waiting``, and in the next cycle requests are admitted only where there is room for the copier
too. A stream of requests into one bus group therefore cannot hold off the copier. The hold lasts one
cycle after each refusal. This case adds the register ``copier_waited`` to ``hazard_tracker.sv``, a
one-cycle delay of ``copier_waiting``, and holds requests while either is set.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Register
     - Next state in the RTL
     - Next state in the case
   * - ``u_tracker.copier_waited``
     - (new)
     - ``copier_waiting``, cleared by the core reset
   * - ``u_tracker.*`` fed by ``room``
     - room select by ``copier_waiting``
     - room select by ``copier_waiting`` or ``copier_waited``

The new register has two inputs (``copier_waiting`` and the core reset), so the patch takes the spare scan
flop, an AND2 or NOR2 for the reset, and one gate that widens the select of ``room``. The registers whose
next state changes through ``room`` are those that follow the admission: ``entry_valid`` and
``port1_first`` in the tracker, and stages 1 and 2 of the two map pipelines.

The change stands for a one-cycle gap in a hold: the copier's request drops for a cycle between two of its
requests (for a copy write taken in between, or the settling count), and a request admitted in that cycle
can take the room that the copier waited for. Such a gap is found late, by a bench run under a
saturating request stream, and is closed by a registered delay of the flag. The released RTL is not known
to have this fault.

``copier_waiting`` and ``copier_waited`` are launched from flops, and the select of ``room`` gains one
input. The issue counter's path is not touched.
