Protocol models
===============

The migration protocol is checked with two Murphi models before the hazard tracker and the
migration copier are trusted. The messages model follows every message between the partitioner
and the memory side and keeps data per physical location. The pipeline model follows stage 1 to
the queue macro write one clock edge at a time, with the tables that stage 1 reads. Both run at
the smallest size at which requests collide: two lines in the migrating region, one copy entry
and one demand-write entry. The models are checked with rumur, whose C output is compiled with
``-O2 -mcx16`` and run on two threads. ``make model`` runs ``model/run.sh``, which builds and
runs both models, then runs each bad case in tests/cases/model/ and requires its counterexample.
It needs the Debian packages rumur and gcc, and it writes its files under build/model/.

Messages model
--------------

Two frames of two locations stand for the memory. The old color maps line l to position l and the
new color to position 1 - l, as two colors whose pivots share columns do, so the lines trade
places. The frame keeps the source and destination apart. Every location holds a value that
names its line and write version, so data moved to the wrong line is seen as well as stale data.

Stage 1 is one atomic step that decides the mapping from the pointers, allocates a demand-write
entry for a write at or above the issue pointer and writes the command into its channel queue.
A request of another instance is faulted. A faulted write still allocates its entry and is still
tracked, and the memory side returns its completion without performing it. The copier allocates
the line at the issue pointer, issues the copy read under the old mapping, takes the return into
its slot, and issues the copy write under the new mapping with the lowest free copy write
identifier. The copy entry and its slot are released at that step, and the identifier at the
copy write's completion. Completions mark the window, and the done pointer advances over marked
lines. The region entry is switched when the done pointer reaches the exclusive end.

Each channel has a queue in the partitioner, a credit counter and a controller on the memory
side. A command needs a credit to leave its queue, and the controller returns one credit for each
command that it performs. The controller performs any command that has no older command to its
address, and holds a copy write until its data has arrived. Copy write data travels as its own
message and may arrive before or after the command.

A core reset drops every command, return, completion, credit and data message on both sides,
frees every tracker entry, slot and identifier, clears the window and sets the issue pointer to
the done pointer. The migration registers and the memory keep their values, and the controllers
return their credits again.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - lines in the region, frames
     - 2, 2
   * - copy entries (slots), copy write identifiers, demand-write entries
     - 1, 2, 1
   * - completion window
     - 2 lines
   * - channels, channel queue depth, controller depth and credits
     - 2, 1, 2
   * - writes of each line by its owner
     - 2
   * - core resets, migrations, start line
     - 1, 1, 0

The model leaves out the two ports and the pipeline latency (the pipeline model covers both), the
four beats of a line (one return stands for them), ring accesses and ``tables_ready``, a reset of
both domains together, stray returns (none can exist, since the reset clears both sides), and
credit counter saturation. With two lines the window never limits the copier.

Pipeline model
--------------

Every rule but one acts between clock edges: the arbiter reads a command from a channel queue,
a copy read returns, a copy write or demand write completes, software starts the migration, or
the ring writes the region entry. The clock edge rule does the work of one cycle. Each port may
present a new request at stage 1 in the same step, so same-cycle pairs on both ports are
reached. A request sits in stage 1 until it is admitted. It is compared against the tracker
entries, the pointers, the other port and the copier, and it is admitted only when the write FIFO
and both channel queues have room by the rule given in Instance address partitioner, section
Channel queues.

Stages 2 to 5 form a shift register on each port. Stage 2 does the owner check and color select
with the captured region entry. The copier has a lane of its own, and its command reaches the
write FIFO one cycle after its allocation, the shortest the copier's mapper could take. The FIFO
takes up to three commands a cycle in the order port 0, port 1, copier, and writes one a cycle
into the queue macro.

A region table write (the copier's end update or a ring write of the owner) happens at a clock
edge. The captured entries of requests admitted at that edge are replaced, and the next cycle is
a bubble at stage 1 of both ports, since the table port was taken. The migration start loads the
copier registers at an edge, also with a bubble after it, and marks every request admitted up to
that edge. The copier allocates nothing while a marked request is short of the queue macro.

.. list-table::
   :header-rows: 1

   * - item
     - safety run
     - liveness run
   * - lines in the region, ports
     - 2, 2
     - 2, 2
   * - copy entries, copy write identifiers, demand-write entries
     - 1, 1, 1
     - 1, 1, 1
   * - write FIFO depth, channel queue depth (two channels)
     - 5, 5
     - 4, 4
   * - copier lane, ring writes, migrations
     - 1 cycle, 1, 1
     - 1 cycle, 1, 1

The liveness run is the same model with smaller queues, because rumur proves liveness on one
thread after the search. At a FIFO of 4 the room rule never lets three commands meet in the FIFO,
so that cover is removed from the liveness run. The model leaves out stage 0 and the ingress
buffer, data values, resets, other regions, faults other than the owner check, copy beats and
hash rows. Copy read returns and completions may come one cycle after the macro write, far sooner
than the memory side can answer, which only adds interleavings.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - model
     - kind
   * - a demand read returns the value of the last write admitted before it
     - messages
     - assertion
   * - writes to one line are performed in the order of admission
     - messages
     - assertion
   * - every line below the done pointer holds its data at the new location whenever no
       command is queued
     - messages
     - invariant
   * - after the migration every line holds its data at the new location
     - messages
     - invariant
   * - a copy read return, completion or copy write data message arrives only where one is
       awaited, and at most one completion is outstanding for each identifier
     - messages
     - assertions
   * - no channel queue overflows, no command reaches a full controller, no credit passes the
       controller depth
     - messages
     - assertions
   * - the migration can always end, and every line can always be read again
     - messages
     - liveness
   * - commands to one location reach the queue macro in stage 1 order where one of them writes
     - pipeline
     - assertion
   * - the write FIFO and the channel queues never overflow
     - pipeline
     - assertions
   * - no request leaves stage 2 with an entry older than the table
     - pipeline
     - assertion
   * - no request is mapped to the old location after the copier has taken its line
     - pipeline
     - assertion
   * - each port loses at most one same-line collision in a row (counted in cycles in which it
       could otherwise go and the other port went)
     - pipeline
     - invariant
   * - the copier loses at most one cycle in a row to requests on its issue line (counted in
       cycles in which it could otherwise allocate the line)
     - pipeline
     - invariant
   * - the pointers stay ordered within the window, the copier within its slots and identifiers
     - both
     - invariant
   * - port 0 and port 1 can always empty stage 1, and the migration can always end
     - pipeline
     - liveness

Rumur's liveness is the property that from every reachable state a state with the property can be
reached. It assumes no fairness, so it shows deadlock and livelock but not starvation, and the
bounded waits above stand in for starvation of the ports and the copier. The clock edge rule is
always enabled, so deadlock in the pipeline model shows through the liveness properties. In the
messages model a state with no enabled rule is an error as well. Cover properties confirm that
the checked runs reach a copy slot reused while an earlier copy write is outstanding, a faulted
tracked write, a core reset during the migration, the migration end, a same-line pair on both
ports, three commands into the FIFO in one cycle, an entry replaced in stage 2, a request held by
the pointers and a request held by the copier flag.

Results
-------

The figures below are from one run of ``model/run.sh`` with rumur 2025.02.02 and gcc 12.4 on
two threads, on a shared machine.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time (s)
     - result
   * - messages
     - 5,076,345
     - 22,958,044
     - 151
     - no error
   * - pipeline, safety
     - 6,592,753
     - 36,111,096
     - 213
     - no error
   * - pipeline, liveness
     - 1,180,510
     - 5,549,756
     - 105
     - no error

The copier flag added 13 percent to the states of the pipeline safety run (5,853,498 before) and
22 percent to the liveness run (966,864 before). The safety runs take half and seven tenths of
the five-minute limit of a run, and the bad cases ``faulted_write_no_completion`` (5,119,824
states, 186 s) and ``pair_holds_both`` (903,575 states, 118 s) take nearly as long as their own
models, since they must finish the search before the liveness proof fails. The runner fails a
run that passes the limit, as it did for two earlier forms of ``room_for_none``, one that
reserved room for one new command and one that let requests to every line arrive, neither of
which reached a full queue within the limit. The present form lets only reads of line 0 arrive.
The whole of ``model/run.sh`` took 16 minutes 46 seconds and ended with 16 passed and 0 failed.

Decisions
---------

The models had to settle these points, which the specification leaves open.

1. Port 1 has lost a same-line collision only in a cycle in which port 0 was admitted. If a
   collision in which both ports are held (for instance by a tracker entry) also sets the flag,
   port 0 can starve, as the first pipeline run showed: a tracked write of port 1 holds an
   entry, the next port 1 request to the line waits beside port 0 and sets the flag, and port 1
   wins at every release.
2. The same-line rule holds the losing port even when the winner is held for a reason of its
   own, so that the order given in Interface of the partitioner, section Ordering where requests
   meet (port 0 first), is kept.
3. When both ports present writes that need a demand-write entry in one cycle and one entry is
   free, port 0 takes it.
4. The room check of stage 1 stalls both ports and the copier together.
5. The copier yields to a request on its issue line, admitted or held, only in a cycle in
   which it could otherwise allocate the line (room, no bubble, no copy write waiting, a free
   copy entry, room in the window and no entry on the line). That cycle sets the copier flag.
   While the flag is set, stage 1 holds every request to the issue line and the copier does not
   yield. The flag is cleared when the copier allocates and while no migration runs.
6. The copier issues at most one command a cycle, a copy write before a new allocation, and
   none in a stage 1 bubble.
7. A table write takes effect at a clock edge. The entries captured at that edge are replaced,
   and stage 1 admits nothing in the next cycle. The copier's end update goes before a ring write
   in the same cycle, and the copier goes idle at the edge that writes the table.
8. The migration start takes effect at an edge, and the requests admitted up to that edge are
   the ones that must reach the queue macro before the copier allocates.
9. The copier's command may reach the write FIFO one cycle after its allocation, so the copier
   lane is faster than the ports by three cycles and the order into the queues holds only for
   commands to one location. A demand read of the old location and the copy write of the same
   line never meet.
10. A copy write takes the lowest free identifier, and its data message carries the identifier,
    not the slot.

Counterexamples
---------------

Each bad case in tests/cases/model/ is a sed script that changes one or two lines of a model, and
the runner requires the named failure. Each should become the directed bench test named here.

.. list-table::
   :header-rows: 1

   * - case
     - change
     - failure
     - bench test
   * - ``early_id_release``
     - the copy write identifier is freed with the copy entry
     - completion for a free copy write identifier
     - ``copy_id_reuse``: start a migration, return the copy read of line 0, hold the completion
       of its copy write, return the copy read of line 1, check that its copy write carries
       another identifier and that ``MIGRATE_DONE`` stays 0 until the first completion
   * - ``equal_frames``
     - the new color keeps the old frame
     - demand read returns stale data
     - ``shared_pivot_migration``: migrate a region between two colors whose pivots share
       columns, to a spare frame, and read back every line
   * - ``reset_keeps_issue``
     - a core reset leaves the issue pointer where it was
     - deadlock
     - ``reset_mid_migration``: with two copy writes issued and one completed, pulse ``rst_n``,
       check ``MIGRATE_ISSUE`` equals ``MIGRATE_DONE``, return credits, finish and read every
       line
   * - ``faulted_write_no_completion``
     - the memory side sends no completion for a faulted command
     - the migration can never end
     - ``faulted_tracked_write``: during a migration, write a line above the issue pointer from
       another instance, check the fault and tracked bits and the identifier, return the
       completion and check that the migration ends
   * - ``controller_reorders``
     - the memory side lets a demand write pass an older one to its address
     - writes to one line performed out of order
     - none in the bench: this is an obligation of the memory side, and the channel controller
       model should assert it
   * - ``entry_mapping_in_migration``
     - stage 2 maps by the region entry and ignores the stage 1 decision
     - request mapped to the old location after its line was copied
     - ``read_below_done``: during a migration, read a line below ``MIGRATE_DONE`` and check
       that its command carries the new channel, row and frame
   * - ``room_for_none``
     - stage 1 admits without the room check
     - channel queue overflow
     - ``one_bus_burst``: both ports at full rate into one command bus while the copier runs,
       checking every command and the order in each channel
   * - ``no_start_drain``
     - the copier allocates right after the start
     - commands to one line out of stage 1 order
     - ``write_at_start``: write line 0 in the cycles around the start and check on the command
       bus that the write precedes the copy read of line 0
   * - ``no_entry_replacement``
     - a table write leaves stage 2 alone
     - request leaves stage 2 with an entry older than the table
     - ``owner_change_in_flight``: write the region owner over the ring while a request of the
       region is in stage 2 and check the fault bit of its command
   * - ``no_priority_flag``
     - port 0 always wins a same-line pair
     - port 1 loses two collisions in a row
     - ``pair_read_stream``: reads on port 0 to line X every cycle, one write to X on port 1,
       and port 1's write is issued by the second collision
   * - ``pair_holds_both``
     - a same-line pair holds both ports
     - port 0 can never empty stage 1
     - ``pair_once``: one read on port 0 and one write on port 1 to one line in one cycle, both
       issued, port 0 first
   * - ``flag_without_admission``
     - the flag is set whenever port 1 is held by a pair
     - port 0 loses two collisions in a row
     - ``pair_tracked_writes``: during a migration, tracked writes to line X on port 1 and a
       read of X on port 0, with completions returned, and the read is issued after at most one
       of the writes
   * - ``no_copier_flag``
     - the copier never sets its flag
     - the copier loses two cycles in a row to requests on its line
     - ``hot_line_migration``: during a migration, read the line at the issue pointer on port 0
       and port 1 in alternate cycles, check that the migration ends, and assert that the copier
       is granted in the first cycle in which it is ready after ``copier_first`` is set

The copier's wait was once a listed miss. An earlier form of the specification settled every
meeting of a request and the copier on the issue line in favour of the request, so a stream of
requests to one line could hold a migration for as long as the stream lasted. The copier flag of
Instance address partitioner, section Hazards and migration, bounds the wait, and the hazard
tracker has it. Without the flag, the model's counterexample is a read of line 0 on port 1 and
then on port 0 in the next cycle, which makes the copier yield twice.

Not checked
-----------

These checks have not been seen to fail on a bad input: the write FIFO overflow, the invariants
on lines below the done pointer and after the migration, the pointer and slot invariants, the
assertions on a second completion, a second copy read return, a copy write without its data, a
return for a slot that waits for none, a copy completion outside the window, a command to a full
controller and a credit beyond the controller depth, and the liveness properties "every line
can be read", "port 1 admits" and the pipeline's "migration ends". The write FIFO did not
overflow even without the room check, because the channel queue fills first.

- Sizes of the block: 32 copy entries, 64 identifiers, a window of 128 lines, 16 queues of 32
  commands and a write FIFO of 16.
- Fairness between the ports for demand-write entries (decision 3) and any starvation that needs
  a fairness assumption.
- A reset of both domains together, ring accesses other than one owner write, ``tables_ready``
  and the error log.
- The order of copy beats and back pressure on the copy write data port.
- More than two writes to a line in the messages model, and a start line other than 0.
