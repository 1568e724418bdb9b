Tracker sizing from the trial synthesis
=======================================

The first synthesis of the whole RTL, at commit ``efa529b`` with ``TRACKER_ENTRIES`` = 64, gave
53,227 cells against the planned 50,000. The parameter was then set within its accepted range of
40 to 64 to bring the block nearest the plan. Each setting was synthesized with the project's
synthesis script and settings at the SS corner, the parameter being the only change.

.. list-table::
   :header-rows: 1

   * - ``TRACKER_ENTRIES``
     - cells
     - registers
     - cell area (um2)
     - timing estimate at 1000 ps
   * - 64
     - 53,227
     - 11,280
     - 12,947.9
     - met, 2 ps to spare
   * - 56
     - 52,086
     - 10,996
     - 12,770.9
     - met, 0 ps to spare
   * - 48
     - 49,764
     - 10,712
     - 12,531.1
     - met, 0 ps to spare
   * - 40
     - 47,583
     - 10,428
     - 12,295.4
     - met, 5 ps to spare

Eight entries are worth about 1,100 cells, most of them the compare of each entry against both
ports and the copier. The setting of 48 lies 236 cells from the plan, and the others lie more
than 2,000 away, so 48 was chosen. It leaves 24 copy entries and 24 demand-write entries, and the
copy rate falls in proportion to the copy entries, which the requirements accept over this range.
The channel queues hold 19,200 of the cells, mostly the four 16-entry write FIFOs with three write
lanes, so the planned size itself was not changed.
