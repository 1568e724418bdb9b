Design review
=============

The plan of the partitioner was reviewed against the customer's requirements before any design
work, by working concrete cases through it. A second review of the plan added the cases DR-11 to
DR-16. Each finding below was shown with a failing case, and the plan was changed for each one.
The last column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Two colors whose pivots both lie in the low line-index bits map line 1 under the new color
       onto the location of line 64 under the old one. Copying in line order overwrites line 64
       before it is copied.
     - high
     - The region entry holds a frame for the top row bits, and a migration moves the region to
       a new color and a spare frame, so source and destination never overlap.
     - message model; bench run ``test=migrate``, check ``shared_pivots``
   * - DR-2
     - A write passes stage 1 one cycle before a migration starts and allocates no entry; the
       copy read of its line reaches the queue ahead of it and copies stale data.
     - high
     - At the start the copier bubbles stage 1 on both ports and allocates nothing until every
       earlier request is in its queue macro.
     - pipeline model; bench run ``test=migrate``, checks ``migration_map`` and ``copy_source``
   * - DR-3
     - At the end line the copier writes the new region entry and goes idle, while a request
       that captured the old entry is still in stage 1 or 2 and writes to the old location.
     - high
     - Every region table write replaces the captured entry of matching requests in stages 1
       and 2 of both pipelines; the copier keeps its state until both tables are written.
     - pipeline model; bench runs ``test=migrate`` (end-line writes with stage 1 held by
       a credit stall) and ``test=tables`` (check ``entry_switch``, owner change under traffic)
   * - DR-4
     - Port 0, port 1 and the copier send commands to one queue macro in one cycle, and the
       macro has one write port.
     - high
     - A write FIFO in front of each queue macro takes three commands a cycle in a fixed order
       and writes one; stage 1 admits only while every FIFO and queue has room for all commands
       in flight.
     - bench run ``test=bus_group``, checks ``port_order`` and ``data``
   * - DR-5
     - A copy entry that lived until the copy write's completion gave one line per 12.8 cycles
       against the required six.
     - medium
     - The entry is released once its copy write is in its queue macro; a done pointer moved
       by completions decides the mapping, and lines between the pointers are held.
     - message model; ``FIGURE copy_cycles_per_line`` of the bench's ``test=workload``
   * - DR-6
     - Both ports present one line in one cycle; each matches the other and both hang.
     - high
     - Fixed priority with port 0 first; two reads never hold each other.
     - pipeline model; bench run ``test=collide``, check ``collision_order``
   * - DR-7
     - After a core reset alone, returns, completions and credits of commands sent before the
       reset land on reused slots and entries or push a credit counter past its maximum.
     - high
     - ``rst_n`` resets the controllers too; counters restart at zero; a return that nothing
       waits for is dropped and logged; counters saturate.
     - bench run ``test=core_reset``, checks ``error_log``, ``credit_count`` and
       ``first_request``
   * - DR-8
     - A core reset during a migration cleared the pointers while the region still migrated,
       so reads used the old color for lines already copied.
     - high
     - The migration registers survive a reset of either domain alone; the copier resumes at
       the done pointer with an empty window.
     - message model; bench run ``test=core_reset``, checks ``resume`` and ``audit``
   * - DR-9
     - Counting edges through the stage table gave eight cycles from the port to the queue
       macro write, against a bound of seven.
     - medium
     - Stage 2 drives the hash table address straight from the color select.
     - bench run ``test=tables``, check ``latency``; placed timing of stage 2 at SS
   * - DR-10
     - Each table macro is narrower than its M7 band, so every M5 strap over it runs inside
       the band, where via stacks would take the top's tracks.
     - medium
     - No block metal on M7 inside the bands; M6 straps feed the band sideways from M7 straps
       outside it; the abstract shows the bands free.
     - floorplan check ``m7_bands``; sign-off ``ir``, which still fails at 8.2% on VDD and 10.6%
       on VSS (run 2026-12-21-signoff-2), in the lower halves of the bands
   * - DR-11
     - A copy entry and its slot are reused while the earlier copy write still waits in a deep
       queue. The later copy's beats and completion carry the same slot and entry, so the
       memory side can write the wrong data and the done pointer can pass an unwritten line.
     - high
     - Each copy write holds one of 64 copy write identifiers from its queue write to its
       completion; the data bus and the completion name the identifier.
     - message model; bench run ``test=copy_ids``, check ``copy_id_reuse``
   * - DR-12
     - A full-region migration cannot end: an inclusive end line switches the region before the
       last line is copied, and an exclusive end of 2\ :sup:`25` does not fit a 25-bit pointer.
     - high
     - The pointers are 26 bits, the end is exclusive and fixed at 2\ :sup:`25`, and software
       gives a start line, which tests set close to the end.
     - every migration of the bench starts close to the end and finishes there
       (``test=migrate``, ``test=workload``)
   * - DR-13
     - A non-owner write into the migrating region allocates a demand-write entry at stage 1
       before the owner check; if the memory side returns no completion for a faulted command,
       the entry is never released and the copier and the port hang.
     - high
     - The memory side returns exactly one completion for every tracked command, faulted ones
       included.
     - message model; bench run ``test=migrate`` (non-owner tracked writes above the
       issue pointer)
   * - DR-14
     - Port 0 polls a line with reads while the write that ends the polling waits on port 1;
       with fixed priority port 1 loses in every cycle.
     - high
     - After port 1 loses a same-line collision it goes first at its next admission.
     - pipeline model; bench run ``test=collide``, check ``starvation``
   * - DR-15
     - A core reset between the writes of the two table copies leaves the ports mapping one
       region differently; a ring reset can change the data that the core still captures.
     - high
     - The bridge captures each ring write once in registers that survive either reset alone
       and writes both copies in one bubble; the ring slave's address and data registers have
       no reset.
     - bench run ``test=ring_reset``
   * - DR-16
     - Overlapping resets clear a half-finished migration while the tables keep the region's
       old color, so reads of copied lines return stale data without an error.
     - high
     - A ``tables_ready`` bit, cleared with the migration registers, faults every request until
       software has reloaded the tables and set it.
     - bench run ``test=both_reset``
   * - DR-17
     - With the destination of a request unknown before stage 3, an eight-entry write FIFO
       admits at two requests a cycle only while it is empty, so sustained throughput falls
       below two requests a cycle.
     - medium
     - The write FIFO is 16 entries deep, so nine entries are kept for commands in flight.
     - ``FIGURE requests_per_cycle`` of the bench's ``test=workload``
   * - DR-18
     - Reads of the copier's issue line on alternating ports, admitted one after another, make
       the copier yield in every cycle in which it could allocate, so the migration never
       advances (found by the pipeline model).
     - high
     - Once the copier has yielded its issue line, stage 1 holds requests to that line until the
       copier has allocated it.
     - pipeline model, invariant that the copier loses at most one cycle to requests on its line,
       and bad case ``no_copier_flag``; bench run ``test=copy_hold``, check ``hot_issue_line``
   * - DR-19
     - If port 1 counts as having lost a collision in a cycle in which both ports were held, a
       tracked write of port 1 makes it win every later release, and port 0 starves (found by the
       pipeline model).
     - medium
     - Port 1 has lost a collision only in a cycle in which port 0 was admitted.
     - pipeline model, bad case ``flag_without_admission``; bench run ``test=collide``
