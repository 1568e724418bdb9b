Control change: settling after a frame rewrite
==============================================

While a region migrates, the copier maps its copy reads under the old color and frame of the region's
entry, which it keeps in ``entry_q``. A region table write to the migrating region reloads that copy. This
case adds a condition to the settling count of ``migration_copier.sv``: a write of the migrating region
whose old frame (bits 26 to 19 of the entry) differs from the kept one loads the count with
``SETTLE_CYCLES`` again, so that no copy read is issued while demand writes mapped under the old frame can
still be on their way to the write fifos.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Register
     - Next state in the RTL
     - Next state in the case
   * - ``u_copier.settle[4:0]``
     - 20 on the start grant, else one less down to zero
     - also 20 on a region write to the migrating region that changes its old frame

The new term is an 8-bit compare of ``table_write_data[26:19]`` with ``entry_q[26:19]``, ANDed with the
region write term that already enables ``entry_q``, and a load of the count in five flops. That is about
15 to 25 gates (the synthesized cone grows from 8 to 24 cells of its own).

The change stands for a missing term in a release condition: the copier waits for the traffic in flight
at the start of a migration but not for the traffic in flight when the entry changes under it. A fault of
this kind is found late, by a review of the table writes allowed during a migration or by a random bench
run that rewrites the migrating region. The released RTL is not known to have this fault.

The inputs of the new term come from registers and from the table write data of the bridge. None of them
lies on the issue counter's path, and the zero test that enables copy reads keeps its logic.
