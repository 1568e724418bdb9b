Interface of the partitioner
============================

This is what is seen at the ports and registers of ``partitioner``, fully enough to verify the
block from. The units and pipeline behind it are described in the specification
(doc/specification.rst).

Ports
-----

All ports but the ring's are synchronous to ``clk``, and the ring's to ``ring_clk``. A valid
signal is active high, and a transfer takes place in a cycle with valid and ready both high. A
source may withdraw or change a request that has not been taken.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - north
     - core clock, synchronous core reset (active low)
   * - ``req0_valid``, ``req0_data``
     - in
     - 1, 64
     - north
     - request port 0
   * - ``req0_ready``
     - out
     - 1
     - north
     - port 0 can take a request (registered)
   * - ``req1_valid``, ``req1_data``, ``req1_ready``
     - in, in, out
     - 1, 64, 1
     - north
     - request port 1
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1, 1
     - north
     - ring clock, synchronous ring reset (active low)
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 64
     - north
     - ring flit in
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 64
     - north
     - ring flit out
   * - ``cmd0_valid`` to ``cmd3_valid``, ``cmd0_data`` to ``cmd3_data``
     - out
     - 1, 64 each
     - south
     - command bus b, for channels 4b to 4b+3
   * - ``credit_return``
     - in
     - 16
     - south
     - each cycle with bit c high returns one credit to channel c
   * - ``completion0_valid`` to ``completion3_valid``, ``completion0_entry`` to
       ``completion3_entry``
     - in
     - 1, 7 each
     - south
     - completion of a tracked command, naming its completion identifier
   * - ``copy_rd_valid``, ``copy_rd_slot``, ``copy_rd_beat``, ``copy_rd_data``
     - in
     - 1, 5, 2, 256
     - south
     - copy read return: one beat of a slot
   * - ``copy_wr_valid``, ``copy_wr_channel``, ``copy_wr_id``, ``copy_wr_beat``,
       ``copy_wr_data``
     - out
     - 1, 4, 6, 2, 256
     - south
     - copy write data: one beat for a copy write identifier
   * - ``copy_wr_ready``
     - in
     - 1
     - south
     - the memory side takes a copy write beat
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 16
     - west
     - scan enable, chain inputs
   * - ``scan_out``
     - out
     - 16
     - east
     - chain outputs (tied low in the RTL, stitched in layout)

The four completion ports are equal: any completion may arrive on any of them, several in one
cycle, and the memory side uses each for the commands of one bus.

Requests
--------

.. list-table::
   :header-rows: 1

   * - ``req*_data`` bits
     - field
   * - 39:0
     - byte address of a 128-byte line (bits 6:0 zero)
   * - 43:40
     - instance
   * - 59:44
     - tag
   * - 61:60
     - type: 0 read, 1 write, 2 and 3 reserved
   * - 63:62
     - zero

The ready outputs are registered. With no hazard and room in the queues, each port takes a
request in every cycle, two requests a cycle together. A request is written into its channel
queue at the seventh rising edge after the edge that accepted it, at the latest, when no other
command contends for its queue and no hazard holds it. With a credit available and no other
command waiting for the bus, the command is then sampled on its bus at the tenth rising edge after
the accepting edge at the latest. The address map, the command word and the fault rules are in
the specification.

Commands on the buses
---------------------

``cmdB_valid`` is high for one cycle with each command, at most one a cycle on each bus, and only
for a channel that holds a credit. The command word is given in the specification. The memory
side has no ready signal: credits are its flow control.

Copy data
---------

A copy read command carries its slot in tag bits 4:0. The memory side returns its line as four
beats on the copy read return, each with the slot and beat number, in any order and interleaved
with other slots. A beat for a slot that has no copy read outstanding is dropped and recorded
in the error log.

For each copy write the partitioner sends four beats, in beat order, on the copy write data port,
with the global channel and the copy write identifier of the copy write command. A beat passes in
a cycle with ``copy_wr_valid`` and ``copy_wr_ready`` high, and a beat once shown is held unchanged
until it passes. While ``copy_wr_ready`` stays high, the four beats of a copy write pass in
consecutive cycles, and at least one cycle without a beat separates the last beat of a copy write
from the first beat of the next. After a cycle with ``copy_wr_ready`` low, those two beats can pass
in consecutive cycles. The beats and the command can arrive at the memory side in either order.

Obligations of the memory side
------------------------------

- Commands to one address within a channel are performed in the order of the bus.
- A copy write is held until its four beats have arrived.
- Exactly one completion is returned for every command with the tracked flag, faulted ones
  included, naming the command's completion identifier. A faulted command is not performed.
- The channel controllers are reset together with ``rst_n``. After the reset each returns its
  initial credits (at most 16 for each channel) by pulses of ``credit_return``.
- A copy read return, a completion or a credit that nothing waits for is dropped by the
  partitioner and recorded in the error log, and credit counters never pass 16.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - both ports, one line, one cycle, at least one write
     - port 0 goes first and port 1 follows, unless port 1 lost such a collision and has not been
       admitted since, when port 1 goes first; the queue then holds them in that order
   * - both ports, one line, one cycle, two reads
     - both go on; their order is free
   * - two requests to one line on one port
     - in the order of acceptance
   * - demand read into the migrating region, line below the done pointer
     - new mapping, without delay
   * - demand request, line from the done pointer up to the issue pointer
     - held until the done pointer passes the line, then new mapping
   * - demand read at or above the issue pointer
     - old mapping; a copy of the line issued later reads after it
   * - demand write at or above the issue pointer
     - old mapping and a demand-write entry; the copier copies the line only after the write's
       completion, so the copy carries the written data
   * - demand request and the copier's allocation for one line in one cycle
     - the request goes first
   * - port 0, port 1 and the copier into one queue macro in one cycle
     - all three are kept, in the order port 0, port 1, copier
   * - ring write of a region entry under traffic
     - requests admitted at stage 1 after the write's bubble, and requests in stages 1 and 2
       of the same region, use the new entry; earlier ones use the old entry
   * - ring write of a hash row under traffic
     - requests that read the row before the write use the old row; software must not rewrite a
       row in use
   * - migration start under traffic
     - requests that passed stage 1 before the start are in their queues before the copier
       issues its first copy read
   * - migration end under traffic
     - requests admitted after the region update use the new entry, as for a ring write

Ring
----

The ring uses positional addressing: a flit names the number of nodes that it must still pass.
A flit is 64 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - hop count
   * - 9:8
     - operation: 0 read, 1 write, 2 response, 3 reserved
   * - 10
     - error (response)
   * - 11
     - zero
   * - 27:12
     - register word address
   * - 31:28
     - sequence number, returned in the response
   * - 63:32
     - data: write data, or read data in a response

A read or write flit with a hop count of zero is for this node. The node takes it off the ring,
performs the access, and sends a response flit with the same address and sequence number and a
hop count of zero. Every other flit, responses included, is forwarded in the next ``ring_clk``
cycle, with the hop count of a read or write decreased by one. A response waits for a cycle in
which no flit is forwarded. The ring master has one access outstanding on the ring at a time. An
access is in progress from the cycle its flit is taken until its response is sent. A read or write
for this node that arrives while an access is in progress is answered by an error response, which
carries zero data and the address and sequence number of that read or write. While such an error
response waits for its cycle, a further access for the node that finds it busy is dropped.

Registers
---------

Registers are 32-bit words at word addresses.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x0000 + r
     - ``REGION[r]``
     - read/write
     - region entry r (256 entries); a write changes both copies in one cycle
   * - 0x0200 + 8h + w
     - ``HASH[h][w]``
     - read/write
     - bits 32w+31 to 32w of hash row h (64 rows); words 0 to 6 are staged, and a write of word
       7 writes the staged words and word 7 into both copies in one cycle. One staging register
       serves every row, reads of words 0 to 6 return the table, and the staged words keep their
       values through every reset
   * - 0x0400
     - ``CONTROL``
     - read/write
     - bit 0 ``tables_ready``: while clear, every request is faulted
   * - 0x0401
     - ``MIGRATE_TARGET``
     - read/write
     - bits 7:0 region, 13:8 new color, 21:14 new frame
   * - 0x0402
     - ``MIGRATE_START``
     - read/write
     - bits 25:0 start line, zero for a whole region, at most 2\ :sup:`25`
   * - 0x0403
     - ``MIGRATE_COMMAND``
     - write
     - writing 1 to bit 0 starts a migration of the target
   * - 0x0404
     - ``MIGRATE_STATUS``
     - read
     - bit 0 active
   * - 0x0405
     - ``MIGRATE_DONE``
     - read
     - bits 25:0 done pointer
   * - 0x0406
     - ``MIGRATE_ISSUE``
     - read
     - bits 25:0 issue pointer
   * - 0x0408
     - ``ERROR_LOG``
     - read, write 1 to clear
     - sticky bits: 0 stray copy read return, 1 stray completion, 2 credit beyond 16, 3 ring
       access to an unmapped address, 4 migration start while one is active

An access to an unmapped address, read or write, is answered with zero data and the error bit
set. In the registers from 0x0400 up, bits that a register does not define read zero and ignore
writes. A write to a read-only register is ignored, a read of ``MIGRATE_COMMAND`` returns zero,
neither sets the error bit, and a write response carries zero data. ``MIGRATE_START`` values
above 2\ :sup:`25` are reserved. The region table and hash table are read from port 0's copy. A
migration start while one is active is ignored. Software writes the region entry's new color and
migrating state before the start, for its own records.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - seen at the ports
   * - ``rst_n`` sampled low (for at least four cycles)
     - counting the first rising edge that samples it low as edge 1, ``req0_ready`` and
       ``req1_ready`` are low at edge 2 and every later edge until ready rises again, and every
       ``cmd*_valid`` and ``copy_wr_valid`` are low from edge 3 on (a command or copy write beat
       sampled at edge 2 is the last, and is dropped with the controllers' reset); requests,
       returns, completions and credits from edge 2 on are ignored; the ring keeps running and
       ring accesses to the core wait or finish
   * - ``rst_n`` sampled high again
     - ready rises within four cycles; a request in the first cycle with ready high is taken;
       credit counters are zero until the controllers return credits; a running migration
       resumes at its done pointer; a ring access that was in flight finishes
   * - ``ring_rst_n`` sampled low
     - from the second rising edge of ``ring_clk`` on, ``ring_out_valid`` is low and ring flits
       are dropped; requests keep flowing; a ring write already captured by the core is
       completed, any other is not done, and no response is sent for it
   * - ``ring_rst_n`` sampled high again
     - a flit in the first cycle after is taken; while the core still finishes an access that
       the reset cut, an access for this node is answered by an error response, and the node stays
       busy until the core's acknowledge of the cut access can no longer reach it, which is at most
       the first two cycles after the reset
   * - both resets low in one core cycle (after synchronization)
     - the migration registers, ``tables_ready``, the captured write and the ``MIGRATE_TARGET``
       and ``MIGRATE_START`` registers are cleared; table contents are kept. Both resets must be
       low together at power-up, since these registers have no other reset
