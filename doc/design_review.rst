Design review
=============

The plan of the partitioner was reviewed against the customer's requirements before any design
work, by working concrete cases through it. A second review of the plan added the cases DR-11 to
DR-16. A review of the M7 reservation as channels, after the first routed layouts, added DR-20 to
DR-23, and the measured life of a copy entry added DR-24. A review of the fast grade (1.1 GHz) added
DR-30 to DR-34, and a review of the RTL change for that grade, from the requirements and the changed
specification, added DR-35 to DR-40. Three reset defects of release 1.4, each shown with a failing
case against the RTL, added DR-41 to DR-43. Each finding below was shown with a
failing case, and the plan was changed for each one. The last column names the test or run that
covers it.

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
     - Superseded by DR-20 to DR-23. The fix kept all block metal off M7 in the two bands and fed
       them sideways on M6 from M7 straps outside; run 2026-12-21-signoff-2 then dropped 8.23% on
       VDD (57.6 mV) and 10.62% on VSS (74.4 mV) against 2.5%, in the lower halves of the bands,
       up to 33 um from a stack. The reservation is now a row of narrow channels between the strap
       pairs, so no part of the block is fed sideways.
     - floorplan check ``channels``; the sign-off ``ir`` check at 2.5% on each rail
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
       and bad case ``no_copier_flag``; bench run ``test=copy_hold``, check ``hot_issue_line`` at the
       specified bound of one lost cycle a line (bench cases ``no_copier_flag`` and
       ``copier_waits_after_yield`` fail it)
   * - DR-19
     - If port 1 counts as having lost a collision in a cycle in which both ports were held, a
       tracked write of port 1 makes it win every later release, and port 0 starves (found by the
       pipeline model).
     - medium
     - Port 1 has lost a collision only in a cycle in which port 0 was admitted.
     - pipeline model, bad case ``flag_without_admission``; bench run ``test=collide``
   * - DR-20
     - The top's M7 must stand 0.072 um from a wide obstruction, because the technology LEF sets
       ``USEMINSPACING OBS OFF``. A channel of 29 pitches then leaves 27 tracks that the top can
       use, and 37 such channels give 999 tracks, short of the third of the M7 tracks (1,056).
     - high
     - Each channel keeps 32 M7 pitches (2.048 um) free of block metal and counts its inner 30
       tracks as usable.
     - ``checks/channels.py`` on the placed layout (floorplan check ``channels``) and on the routed
       one (``make channels``), counting on the design's own track grid; bad case
       ``channel_short`` (one pitch short) fails it
   * - DR-21
     - The core grid has 37 M5 strap pairs and so only 36 gaps; 36 channels of 29 tracks give 1,044,
       short of 1,056 before DR-20 is even counted.
     - high
     - 36 channels of 30 usable tracks, 1,080 in all.
     - the same check, which prints the count (36 channels, 1,080 of 3,167 tracks, at least 1,056)
   * - DR-22
     - A ceiling on die area alone passes another outline of the same area, which moves the edges,
       the track count and every channel.
     - low
     - Goals on die width and height as well as area hold the frozen outline.
     - sign-off ``goals``
   * - DR-23
     - The channels follow this block's grid phase (core margin 2.16 um, strap offset 0.3 um). A block
       that inherits the technology setup with another core margin, or the platform's own strap
       spacing, puts its straps inside a channel, where the grid generator drops their stacks.
     - medium
     - The technology setup defines the channels and the M5 strap pitch and phase from the die's west
       edge; each block's grid takes the strap offset from it, and ``m7_check_straps`` fails a
       strap within 0.5 um of a channel.
     - technology self-test, M7 trial on a core margin of 2.7 um, with the bad case of the straps at
       the platform's offset; Technology setup document
   * - DR-24
     - A copy entry lived about 234 cycles at 48 tracker entries (9.75 cycles a copied line against
       the 8.3 that a bare 200-cycle round trip gives), and about 8 of the 34 extra cycles were the
       beats waiting for the copy write to pass stages 2 to 5, because the new channel came from the
       copy write's own stage 4.
     - low
     - The copy read's pass hashes the line under the new row too and the slot keeps that channel,
       so the beats leave once the copy write is granted.
     - bench run ``test=workload``, ``FIGURE copy_cycles_per_line`` (9.59), the copy-life table of
       ``make copy-life`` (entry life 227.9 cycles), and checks ``copy_beats`` and ``copy_id_reuse``
   * - DR-30
     - At 909 ps every slack of release 1.3 falls by 88.3 ps, and its worst paths fail: the request
       ports into the ingress entries, whose enables ``request_valid`` gated, ``copy_wr_ready``, which
       drove about 550 enables of the copier's output register and skid entry, ``channel_free_q``, the
       stage 3 decode into ``s4_offset`` and the tracker. Keeping the RTL text unchanged forbade the
       fixes.
     - high
     - The grade keeps the function, the ports and every cycle count, not the RTL text. The ingress
       entries are written on the registered ready, and the copier's beats leave through a two-entry
       output buffer that is written without ``copy_wr_ready``; synthesis and every layout stage run at
       909 ps.
     - run 2026-12-23-fast-grade-read (release 1.3 at 909 ps: -37.8 ps, 106 endpoints), the locked
       bench after each change, sign-off ``slack`` of ``partitioner_fast``
   * - DR-31
     - Power rises to about 91.8 mW at 1.1 GHz, so the east region table's supply pin, 16.3 mV (2.33%)
       at 1.0 GHz and 15 um east of the last VDD strap, would pass 2.5%. Changing the M5 strap pitch or
       phase would change the technology setup that other blocks inherit.
     - medium
     - The M8 and M9 strap pairs are placed every 10.8 um instead of 21.6 um, keeping the existing
       straps; the M5 pitch and phase and the M7 channels are unchanged.
     - sign-off ``ir`` of ``partitioner_fast``; technology self-test
   * - DR-32
     - The size limit reads 1.5 times 100,000 cells, so a synthesis pushed for 909 ps could grow unseen.
     - medium
     - The synthesized count of the fast grade is reported against release 1.3's 50,727.
     - the release record's before-and-after table
   * - DR-33
     - The fast limits bound every ``set_max_delay`` at 0.909 ns, and the shift constraints kept 1000 ps
       on the crossings; an uncertainty of 27.3 ps fails a file that sets 3% of 909 ps.
     - low
     - The crossings are bounded at 909 ps in both modes' constraints, which the 1.0 GHz limits also
       accept, and the fast grade sets 27.27 ps.
     - sign-off ``sdc`` of both configurations
   * - DR-34
     - The power check runs the workload within 1% of the constraints' period, which the 1.0 ns design
       description fails at 909 ps.
     - low
     - The fast configuration has its own design description with ``clk`` at 0.909 ns.
     - sign-off ``power`` of ``partitioner_fast``
   * - DR-35
     - In the two-entry output buffer ``copy_wr_ready`` still starts a read when the buffer and the beat
       being read fill both entries, so the port reaches the copy buffers' read enables (four macros)
       and the sender's registers within 381.7 ps at 1.1 GHz. The first text of the change said that it
       moved only the read pointer and count.
     - medium
     - The specification names every load of ``copy_wr_ready``; the paths are timed at both grades.
       A three-entry buffer that kept the port off the read enables read ahead under back-pressure and
       failed the bench (run 2026-12-23-fast-grade-closing).
     - sign-off ``slack`` of ``partitioner_fast`` (``copy_wr_ready`` to a read enable +42.6 ps at SS)
   * - DR-36
     - The copy write outputs leave through a select on the buffer's read pointer, which drives 273
       selects, while the port tables said they came from the output register.
     - medium
     - The specification and the integration notes say so, and the output path is timed.
     - sign-off ``slack`` of ``partitioner_fast`` (``output_setup``, worst +86.3 ps at SS from
       ``out_read``)
   * - DR-37
     - The bench does not check the beat rate within a copy write: a change that halves it (a read only
       while the buffer is empty) leaves the copy rate unchanged, since the beats do not limit it, and
       passes every run.
     - medium
     - The bench requires the next beat of a copy write in each cycle with ``copy_wr_ready`` high after
       a taken beat, and a gap of at least one cycle after a copy write sent at one beat a cycle. The
       specification says that the gap holds while ``copy_wr_ready`` stays high.
     - check ``beat_rate`` in every bench run that sends copy writes; bench cases
       ``beat_read_when_empty`` and ``copy_write_without_gap`` (bench run ``test=workload``)
   * - DR-38
     - The specification said that the beats start in the cycle after the copy write's grant and leave
       every cycle at full rate. The first beat is offered four cycles after the grant at the earliest,
       and the next copy write's first beat leaves at least a cycle after the last one before it.
     - low
     - The specification states both.
     - the copy-life table of ``make copy-life``; bench run ``test=workload``
   * - DR-39
     - The interface did not say that a copy beat once shown is held until it passes.
     - low
     - The interface description says so.
     - check ``copy_beats`` in every bench run
   * - DR-40
     - A free ingress entry now follows the port's data in every cycle with ``request_ready`` high, while
       the bench drives zero data when ``request_valid`` is low, so the workload's activity understates
       that toggling in the power figure.
     - low
     - None in the RTL; the README lists it as a weakness of the power figure.
     - sign-off ``power`` (understated)
   * - DR-41
     - A core reset that begins between the hazard tracker's grant of a copier table access and the
       access itself (the region read at the start, either hash row read, or the end update) turns
       the access into the bridge's last ring access: the copier's request was gated by the core
       reset, so the bridge's table port switched to its own captured write, address and data. After a
       migration command, ``REGION[3]`` or ``HASH[3]`` became 0x00000001 with no error logged.
     - high
     - The copier's table request follows its phase alone, which a core reset keeps, so a granted
       access is performed with its own fields or, a hash access whose second cycle falls in the
       reset, not at all.
     - bench run ``test=core_reset``, checks ``table_kept`` and ``migration_lines``; bench case
       ``copier_table_request_in_reset``
   * - DR-42
     - A request port takes a transfer at the second edge of a core reset, when the ingress has been in
       reset since the first, and the request is lost: ``request_ready`` was the registered ready,
       which the reset cleared one edge late.
     - medium
     - ``request_ready`` is the registered ready gated by the core reset, so it is low from the second
       edge on.
     - bench run ``test=core_reset``, check ``reset_ready``; bench case
       ``ready_at_second_reset_edge``
   * - DR-43
     - After a ring reset of one ``ring_clk`` cycle that cut a read, the core's acknowledge of that read,
       still in the acknowledge synchronizer's first stage, completes the next read taken in the first
       cycle after the reset, which is answered with the cut read's data and no error bit.
     - high
     - A ring reset that cuts an access keeps the node busy for the two ring cycles after it, by when
       the stale acknowledge has reached the synchronizer's output, which counts as busy.
     - bench run ``test=ring_reset``, check ``cut_read``; bench case ``no_drain_after_cut_read``
