One-gate change: settling count
===============================

After the start bubble, the migration copier issues no copy read until its settling count has run down
from ``SETTLE_CYCLES`` to zero. The count covers the demand writes admitted just before the bubble: such a
write is pushed four cycles after the bubble and waits at most 16 cycles in its write fifo. This case
raises ``SETTLE_CYCLES`` from 20 to 21 in ``migration_copier.sv``, so that the count also covers the cycle
in which that write goes into its queue macro.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Register
     - Next state in the RTL
     - Next state in the case
   * - ``u_copier.settle[0]``
     - 0 on the start grant
     - 1 on the start grant

The load value changes in bit 0 alone (20 is ``10100``, 21 is ``10101``). The decrement, the other four
bits and the zero test that enables copy reads keep their logic. In the patch the start grant (the
tracker's ``start_bubble`` register) is ORed into the D input of one flop below the reset term: an AOI21 or
OAI21 spare with an inverter.

The change stands for an off-by-one in a wait count, where the reasoning behind the count leaves out one
cycle of the path it covers. Such a fault is found late, by a review of the count against the queue's
timing or by a bench run that fills a write fifo exactly at the start of a migration, and it is fixed by
changing one constant. The released RTL is not known to have this fault.

The settling count is fed by the start grant, the core reset and its own bits, and is read only by the
zero test. The path from the issue counter is not touched.
