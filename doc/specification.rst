Instance address partitioner
============================

The partitioner sits between the crossbar and one 16-channel LPDDR5X memory side of the
inference GPU. It accepts two request streams, maps each request through the color of its
region to a channel, bank group, bank, row and column, and issues it as a command on one of
four command buses. A migration copier moves one region at a time from its old color and frame
to a new color and frame while traffic continues, and a hazard tracker keeps demand traffic and
the copier from passing each other on the same line. The tables are loaded over a register ring
on its own clock. The chip holds two partitioners, one for each memory side.

The block is implemented flat on ASAP7 as one level, ``partitioner``, with the top module of the
same name. The core clock ``clk`` runs at 1.0 GHz at the SS corner (0.63 V, 100 C) and the ring
clock ``ring_clk`` at 100 MHz, asynchronous to it. A fast grade of the same block runs ``clk`` at
1.1 GHz (909 ps) at SS. Both grades share one routed layout, which is implemented against the fast
grade's constraints and signed off at each grade. Ports, registers and the obligations of the
memory side are given in the interface description (doc/interface.rst).

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - function
     - storage
   * - ``request_ingress``
     - ``u_ingress0``, ``u_ingress1``
     - valid/ready port, two-entry buffer written on the registered ready, registered ready
     - flops
   * - ``map_pipeline``
     - ``u_map0``, ``u_map1``
     - region lookup, owner check, color and frame select, hash, compaction, command build
     - region table, hash table
   * - ``address_hash``
     - one in each map pipeline, one in the copier
     - eight parity outputs over 28 address bits from a 224-bit matrix
     - none
   * - ``bit_compactor``
     - one in each map pipeline, one in the copier
     - removes the eight pivot bits from the line index and packs the other 17
     - none
   * - ``hazard_tracker``
     - ``u_tracker``
     - ``TRACKER_ENTRIES`` line entries, stage 1 compare and admission, allocate, release
     - flops
   * - ``migration_copier``
     - ``u_copier``
     - copy state machine, issue and done pointers, copy write identifiers, matrix registers
     - four two-port macros
   * - ``channel_queues``
     - ``u_queues``
     - 16 queues of 32 commands, four write FIFOs, credit counters, four bus arbiters
     - four two-port macros, FIFOs in flops
   * - ``ring_slave``
     - ``u_ring``
     - ring protocol and access handshake, in the ring domain
     - flops
   * - ``config_bridge``
     - ``u_bridge``
     - core side of ring accesses, table accesses in stage 1 bubbles, control registers, error log
     - flops

Every macro and special cell stands behind a wrapper: ``region_table_ram`` (fakeram7_256x32),
``hash_table_ram`` (fakeram7_64x256), ``two_port_ram`` (fakeregfile_128x64), ``clock_gate``
(the kit's ICG cell, test enable on ``scan_en``) and ``synchronizer`` (two flops). The macro
inside each wrapper is the instance ``u_ram``.

``TRACKER_ENTRIES`` is the sizing parameter of the block, between 40 and 64, and is set to 48,
the value whose synthesis came nearest the planned 50,000 cells (49,764 cells, against 53,227 at
64). Half of the entries form the copy window and half hold demand writes. The copy buffer has one
slot for each copy entry. The value is fixed at RTL freeze.

Address map
-----------

A request carries a 40-bit byte address of a 128-byte line.

.. list-table::
   :header-rows: 1

   * - address bits
     - use
   * - 39:32
     - region (256 regions of 2\ :sup:`25` lines)
   * - 31:7
     - line index within the region (25 bits)
   * - 34:7
     - hash input (28 bits, the line index and the low three region bits)
   * - 6:0
     - zero

A region entry in the region table holds 32 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - valid
   * - 4:1
     - owner instance
   * - 10:5
     - old color (generation in bit 10, color in bits 9:5)
   * - 16:11
     - new color
   * - 18:17
     - migration state: 0 stable, 1 migrating, 2 and 3 reserved
   * - 26:19
     - frame
   * - 31:27
     - zero

A color of six bits addresses one of the 64 rows of the hash table: 32 colors in two
generations, so that software can load new matrices while the old ones are in use. The mapping
of a request uses the old color and the frame. The new color and the migration state are kept
for software and are not read by the pipelines, which take the migrating region and its new
color and frame from the copier.

A hash table row holds 256 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 28k+27 : 28k, for k = 0 to 7
     - matrix row k
   * - 251:224
     - pivot mask over the hash input
   * - 255:252
     - spare, zero

Hash output bit k is the parity of matrix row k ANDed with the hash input. Outputs 3:0 give the
channel, 5:4 the bank group and 7:6 the bank. The compactor removes the eight line-index bits
that the pivot mask marks and packs the remaining 17 bits in order, lowest first. Packed bits
6:0 are the column and packed bits 16:7 the low ten row bits. The frame gives row bits 17:10.

The map is a bijection when software keeps three rules: every pivot lies in the line index (mask
bits 27:25 are zero and exactly eight of bits 24:0 are one), the columns of the matrix at the
pivot positions form an invertible 8 x 8 matrix, and every region has its own frame. The
partitioner does not check these rules.

Commands
--------

A command is a 64-bit word. The bus number is channel bits 3:2, so each command bus serves four
channels, and the word carries the channel within its bus.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - channel within the bus
   * - 3:2
     - type: request type for a demand command (0 read, 1 write, 2 and 3 as received), 0 for a
       copy read and 1 for a copy write
   * - 5:4
     - bank group
   * - 7:6
     - bank
   * - 25:8
     - row
   * - 32:26
     - column
   * - 48:33
     - tag: the request tag, or the copy slot in bits 37:33 for a copy read
   * - 52:49
     - instance: the requester, or for a copy command the owner that the region entry holds when
       the command word is built at stage 4
   * - 53
     - fault: the memory side must not perform the command
   * - 54
     - tracked: the memory side returns exactly one completion
   * - 61:55
     - completion identifier: bit 61 is 0 for a demand-write entry and 1 for a copy write,
       bits 60:55 are the entry or the copy write identifier
   * - 62
     - copy: the command belongs to a migration
   * - 63
     - zero

Fields that a command does not use are zero. These are tag bits 15:5 (command bits 48:38) and
the completion identifier of a copy read, the tag of a copy write, and the completion identifier
of an untracked command.

A request is faulted when its instance does not own the region (or the region entry is not
valid), when its type is reserved, when its bits 63:62 or 6:0 are not zero, or while the tables
are not marked ready. A faulted command is issued like any other, so that the memory side can
answer the requester, and it is never tracked unless it is a demand write that allocated an
entry at stage 1 (the owner check comes a stage later). Copy commands are never faulted, even
when the region entry is not valid.

Map pipeline
------------

Each port has its own pipeline with its own copy of both tables. Edge 0 is the clock edge at
which a request is accepted into the ingress register.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - 0
     - edge 0 to 1
     - region table address driven from the ingress register
   * - 1
     - 1 to 2
     - region entry out; hazard compare against every tracker entry, the other port and the
       copier; pointer compare; admission and tracker allocation (one cycle, fixed); entry and
       mapping decision registered
   * - 2
     - 2 to 3
     - owner check, color and frame select, hash table address driven
   * - 3
     - 3 to 4
     - matrix out, AND-XOR trees; compaction controls decoded from the pivot mask
   * - 4
     - 4 to 5
     - compaction, command word built
   * - 5
     - 5 to 6
     - command into the write FIFO of its queue macro
   * - 6
     - 6 to 7
     - queue macro write, at edge 7 at the latest without contention

A request needs at most seven cycles from its acceptance to the queue macro write when nothing
holds it. Stages 2 to 6 never stall. Stage 1 admits a request only when the write FIFOs and
channel queues have room for every command that could reach them, as the channel queues section
gives, so a full queue or a lack of credits stops traffic at stage 1 and never inside the SRAM
stages. While stage 1 holds a request, its region entry is kept in a register and replaced by
every region table write to its region. A request whose table read was taken by a table access
reads again before it is admitted.

Table writes from the ring and the copier's region updates take a bubble at stage 1 of both
pipelines in the same cycle, so the two copies of a table are written together. A table write
takes effect at a clock edge, and the copier's end update goes before a ring write waiting in the
same cycle. Every region
table write also replaces the captured entry of any request in stages 1 and 2 of both pipelines
whose region matches, so no request leaves with an entry older than the table. A hash table
write gives no such replacement: software must not rewrite a row that a region or a running
migration uses, which the two generations allow.

Hazards and migration
---------------------

One region migrates at a time. The copier holds the migrating region, its old color and frame,
its new color and frame, the old and new hash rows, and two 26-bit line pointers. The issue
pointer is the next line to copy. The done pointer is the lowest line whose copy write has not
completed. The migration starts at a start line written by software (zero for a full migration)
and ends when the done pointer reaches 2\ :sup:`25`, the exclusive end of every region. The
pointers are 26 bits wide so that the end fits without wrapping.

For a request into the migrating region, the decision is made at stage 1 and registered:

.. list-table::
   :header-rows: 1

   * - line index
     - outcome
   * - below the done pointer
     - new color and new frame
   * - at or above the issue pointer
     - old color and frame from the region entry
   * - from the done pointer up to the issue pointer
     - held at stage 1 until the done pointer passes it

Requests into every other region use the entry's old color and frame.

Every demand write (type 1) into the migrating region at or above the issue pointer allocates a
demand-write entry at stage 1 and is tracked, whatever its fault (the owner, bits 6:0 or 63:62, or
``tables_ready`` clear). The command carries the entry's identifier, and the entry is released by
its completion. While the demand-write half is full, such a write waits at stage 1. Demand reads
are never tracked.

Every request is compared at stage 1 against every valid tracker entry of its line and against
the other port's request. A match against an entry holds the request until the entry is
released. Two requests to one line in one cycle, at least one of them a write, are settled by
priority: port 0 goes on and port 1 is held, unless port 1 lost such a collision in an earlier
cycle and has not been admitted since, in which case port 1 goes on and port 0 is held. Port 1
has lost a collision only in a cycle in which port 0 was admitted, so a collision in which both
ports are held for other reasons sets nothing. So a stream of reads on one port never starves a
write on the other. The losing port is held even when the winner is held for a reason of its own,
which keeps the order. Two reads never hold each other. When both ports present writes that need
a demand-write entry and one entry is free, port 0 takes it. Port 1 also waits for that cycle when
port 0's write is held for another reason, which keeps port 0's entry compare out of port 1's
admission. The pipeline model lets port 1 take the entry in that case, so it covers a superset of
the admissions that the RTL makes.

A request and the copier's allocation for the same line in the same cycle are settled in favour
of the request, and the copier tries again. A request present on the issue line makes the copier
yield whether it is admitted or held. Once the copier has yielded its issue line, stage 1 holds
requests to that line until the copier has allocated it, so the copier loses at most one cycle
to requests on a line. The room check of stage 1 stalls both ports and the
copier together. The copier issues at most one command a cycle, a copy write before a new
allocation, and none in a stage 1 bubble. A copy write takes the lowest free identifier.

The copier allocates a copy entry for the line at the issue pointer only when no entry matches
it, and advances the issue pointer. It issues the copy read under the old mapping, with the copy
slot in the tag, and collects the four 256-bit beats of the return into the slot. The copy read's
pass through stage 3 also hashes the line under the new row, and the slot keeps that new channel.
Once the beats are in, the copier takes a free copy write identifier when stage 1 grants the copy
write, starts sending the beats on the copy write bus with the identifier and the new channel in
the next cycle (the first beat is offered at the port four cycles after the grant at the
earliest), and issues the copy write under the new mapping as a tracked command. The beats
and the command may reach the memory side in either order. The channel queues report each copy
write, by its identifier, in the cycle that it is written into its queue macro. The copy entry and
its slot are released once that write is reported and the beats have been sent.

The beats leave through a two-entry output buffer. Each beat is written into the buffer a cycle
after its read from the copy buffer, whatever ``copy_wr_ready`` does, and the port shows the entry
at the buffer's read pointer. ``copy_wr_ready`` advances the read pointer and the count, marks the
slot as sent with its last beat, and lets the next read start when the buffer and the beat being
read fill both entries. A beat is read only while the buffer has room for it and for the beat
already being read. While ``copy_wr_ready`` stays high, the four beats of a copy write leave in beat
order and in consecutive cycles, each two cycles after its read, and a gap of at least one cycle
separates the last beat of a copy write from the first beat of the next. After a cycle with
``copy_wr_ready`` low, the buffer can hold the last beat of one copy write and the first beat of the
next, and these can then leave in consecutive cycles. The beats of different copy writes may leave
in any order, whatever the order of their commands, but the beats of one copy write are never
interleaved with another's.

A copy write identifier is held from the copy write until its completion, so the data and the
completion of two outstanding copy writes can never be confused. There are 64 identifiers.
When none is free, the entry with the collected data waits. Completions of copy writes mark
their lines in a 128-line window above the done pointer, and the done pointer advances over
marked lines in order. The copier allocates no line 128 or more above the done pointer.

At the start of a migration the copier makes a bubble at stage 1 of both ports, reads the region
entry and both hash rows through the configuration bridge, and allocates nothing until every
request that passed stage 1 before the start has been written into its queue macro. The start
takes effect at the clock edge of the bubble. The copier's commands can reach the write FIFO
sooner after allocation than a port's, so order into the queues is kept for commands to one
location only, which is all the memory side relies on. When the
done pointer reaches the end, the copier writes the region entry into both region tables in one
bubble and then goes idle. The old color and frame take the new values and the state becomes
stable. The entry's other fields are those it holds at the update, including a new color (bits
16:11) or owner that software wrote during the migration.

Copy entries are tracker entries 0 to ``TRACKER_ENTRIES``/2 - 1 and demand-write entries the
rest, so a demand completion names an entry of the upper half. With ``TRACKER_ENTRIES`` at 48
(24 copy entries) and a read round trip of about 200 cycles, the copier moves one line in about
9.8 cycles.

Channel queues
--------------

Each of the four queue macros holds the queues of one command bus: four channels of 32 commands,
channel c at addresses 32 (c mod 4) to 32 (c mod 4) + 31. Each macro has one write port and a
16-entry write FIFO in flops in front of it. The FIFO takes up to three commands in a cycle, in
the order port 0, port 1, copier, and writes one a cycle into the macro, so commands reach each
channel queue in the order in which they left stage 1.

A command admitted at stage 1 in cycle t is pushed into its write FIFO at the end of cycle t+4,
and a FIFO that holds a command writes one into its macro in every cycle. Stage 1 admits only
while, for every FIFO, the commands it holds, the commands in stages 4 and 5 that go to it, every
command in stages 2 and 3 (whose destination is not yet known) and the commands of the cycle (two
requests, and one more when the copier is granted) add up to at most 21: the depth of 16 and the
five writes that the FIFO makes in cycles t to t+4. If the FIFO stays busy over those cycles it
holds at most 16 after the push. If it runs empty in between, it holds only what was pushed since,
at most three a cycle less one written, which is less. A channel's free count is 32 less the
commands of the channel that were pushed and not yet read from the queue macro by its bus
arbiter, and stage 1 admits only while it covers every command in stages 2 to 5 that may go to
the channel and those of the cycle, so no channel queue ever holds more than 32. The rule is
evaluated one cycle ahead and registered as threshold bits, to keep it off the stage 1 compare
path. After the copier has been refused for room, requests must also leave room for it in the
next cycle, so a request stream into one bus group cannot shut the copier out.

Each channel has a credit counter that starts at zero after a core reset, gains one for each
pulse of its ``credit_return`` bit, and saturates at 16. A credit beyond 16 is dropped and
recorded in the error log. Each bus arbiter grants, round robin, one of its channels that has a
queued command and a credit, reads the command from the macro and presents it, registered, on
the bus for one cycle. A two-port macro is never read and written at one address in one cycle.

Configuration
-------------

The ring slave forwards flits that are not for this node and performs the others as accesses
to the core through a four-phase request and acknowledge handshake with ``synchronizer`` cells.
The ring slave holds the address and data stable while its request is up, and these registers
have no reset, so a ring reset that drops a request in flight can never change the data that the
core captures.

The configuration bridge captures each ring write once, into core registers that survive a
reset of either domain alone, and finishes it before the next one: a table write is done in a
single bubble on both ports, so both copies change in the same cycle. A write that was captured
is completed even when a core reset falls between the capture and the bubble, and a write that
was not captured is not done at all. So every ring write ends complete or not at all. Ring reads
of the tables use port 0's copy.

The ``tables_ready`` bit of the control register faults every request while it is clear. It is
cleared with the migration registers, only when both resets are low together, and software sets
it after loading the tables and restoring the memory contents.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 1.0 ns, 0.909 ns in the fast grade (func), 10 ns (shift)
     - everything but the ring slave, all macros
   * - ``ring_clk``
     - 10 ns (func and shift)
     - ``ring_slave``

Setup uncertainty is 3% of the period (27.27 ps in the fast grade) and hold uncertainty 8 ps in
both modes. The paths between the two clocks are bounded at 909 ps in both modes and both grades. Derates are 5%
on cells and nets, and 10% on the macros, whose Liberty views are typical only.

``rst_n`` and ``ring_rst_n`` are active low and synchronous to their own clocks, and each is
registered once at the port before it fans out. ``rst_n`` resets the whole ``clk`` domain of
this memory side, the channel controllers included, so every command, return, completion and
credit in flight is dropped on both sides of the interface. A reset of either domain alone
leaves the other running. A handshake cut by a ring reset is abandoned on both sides, with a
write that the core has captured completed as the configuration section says. The ring slave
stays busy until the core's acknowledge of a cut handshake can no longer reach it, so that
acknowledge never completes a later access. A handshake in flight during a core reset alone
waits and finishes after it. The request ports' ready is low from the edge after the one that
first samples ``rst_n`` low, when the ingress is already in reset.

A table access that the hazard tracker has granted is performed in the cycle or two after the
grant with its own requester's address, data and write, even when a core reset begins in
between, or it is not performed at all. The copier's table request follows its phase, which a core
reset keeps, so the bridge's table port keeps the copier's fields through the reset's first
cycles, and a read whose data the reset drops is requested again after it.

These registers survive a reset of either domain alone and are cleared only when the core reset
and the synchronized ring reset are active in the same cycle: the migration registers (active,
region, colors, frames, hash rows, done pointer), ``tables_ready``, and the bridge's captured
write, and the migration target and start registers of the bridge. Table contents survive both
resets. After a core reset a running migration resumes at the
done pointer with an empty window, which is safe because no demand write has reached the new
location of a line at or above it.

The modes are ``func`` and ``shift``. Scan is full scan with 16 chains: chains 0 to 14 hold
``clk`` registers and chain 15 the ``ring_clk`` registers, and no chain mixes clocks or ends on
a synchronizer's first stage. ``scan_en`` selects shift and opens every clock gate. The scan
ports stand in the RTL with ``scan_out`` tied low, and the chains are stitched by location after
the first global placement.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - size (um)
     - count
     - ports
   * - region table, one per port
     - fakeram7_256x32
     - 8.36 x 42.0
     - 2
     - one read/write
   * - hash table, one per port
     - fakeram7_64x256
     - 33.25 x 46.8
     - 2
     - one read/write
   * - copy buffer, 32 slots of four beats, 64 bits of each beat per macro
     - fakeregfile_128x64
     - 8.36 x 33.6
     - 4
     - one read, one write
   * - channel queues, four channels of 32 commands per macro
     - fakeregfile_128x64
     - 8.36 x 33.6
     - 4
     - one read, one write

All macros are clocked by ``clk``. Their Liberty views are typical only, so figures that rest on
them are estimates. The kit ships no usable Verilog model of these macros, so the project keeps
its own in macros/, with the pins of the kit's LEF and Liberty.

Floorplan
---------

The outline is a rectangle of 1.6:1 with the long edges north and south, sized for 52% starting
utilization (standard cells and macros over the core). Requests enter from the north and
commands leave from the south, so logic flows downward. Each port's hash table and, below it,
its region table stand in one column against the west (port 0) and east (port 1) edges, pins
facing the core. The hash tables fill the north half. A column needs 93.1 um with its halos and
the south band 40.1 um, more than the core height of about 124 um, so the region tables reach
down beside the south band and each pair of queue macros stands inward of its region table. The tracker lies in the middle of the north half between the
two stage 1 registers, and the copier with its mapper in the middle of the south half. The eight
two-port macros stand in the south band: the four copy-buffer macros in the middle under the
copy bus pins, and two channel-queue macros at each end under their command bus pins. The ring
slave lies under the ring pins. Macros keep R0 or MY orientation, since their pins are M4 shapes
on one edge.

Signals route on M1 to M7, and M8 and M9 carry power only. A third of the M7 tracks is reserved
for the top's crossbar-to-memory buses as 36 full-height channels, one midway between each two M5
strap pairs, each 32 M7 pitches (2.048 um) wide with 30 tracks that the top can use, as the
technology setup places them. The block puts no metal of its own on M7 inside a channel, signal or
supply. Pins stand on M5 and M7 in the middle two thirds of the north and south edges, M7 pins
outside the channels, and on M4 and M6 on the sides.

The grid has M1 and M2 rails, M5 strap pairs at the technology setup's pitch and phase tied to the
rails, and an M8 and M9 mesh whose M9 straps are the block's supply pins. Every M5 strap reaches
M8 through a via stack at each M8 strap it crosses, and each memory has a mesh of its own on M5 to
M7, tied to its M4 supply pins, with its M7 straps between the channels and tied to the M8 straps
above it. Static IR drop is held to 2.5% of the supply (17.5 mV) on each of VDD and VSS with each
SRAM at 5 mW at full activity. The sign-off run adds a fixed power to each macro's own Liberty
power, and the Liberty of these macros already carries clock-pin energy of 1.345 pJ an edge, which
is 2.8 mW for a single-port RAM and 5.5 mW for a register file with its two clocks at 1 GHz,
leakage included. The limits therefore add 2.2 mW to each RAM and leave the register files out of
the added power, so that they count at their own 5.5 mW, 0.5 mW above 5 mW. The clock enters at the middle of the north edge. The macros' clock pins are
joined to the register tree after it is built, and the tree uses the clock-tree cell list of the
technology setup.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - request input path
     - 1000 - 550 - 30 = 420 ps to the ingress register (909 - 550 - 27.3 = 331.7 ps in the fast
       grade)
   * - command and copy write output path
     - 1000 - 350 - 30 = 620 ps from the output register, or from the copy write's output buffer
       through a select on its registered read pointer (531.7 ps in the fast grade)
   * - copy return and completion input path
     - 1000 - 400 - 30 = 570 ps to the first register (481.7 ps in the fast grade)
   * - other inputs in functional mode (credits, ``copy_wr_ready``, reset)
     - 1000 - 500 - 30 = 470 ps (381.7 ps in the fast grade)
   * - SRAM clock to data
     - 218 ps typical, 240 ps with the 10% derate; setup 50 ps
   * - stage 1
     - 25-bit line index against every entry for two ports and the copier, OR into the stall;
       SLVT cells on this path
   * - copy rate
     - 24 copy entries over a life of about 228 cycles (a 200-cycle round trip, the copy read's
       path and the write side): one line in about 9.6 cycles. The requirements' one line in six
       cycles assumes 32 copy entries living one bare round trip; at 48 entries the same relation
       gives one line in 8.3 cycles
   * - write FIFO depth
     - 16: at two requests a cycle, four commands in stages 2 and 3 of unknown destination, about
       one in stages 4 and 5 and two or three new ones are covered by the five writes the FIFO
       makes before they arrive, so random traffic is admitted while a FIFO holds up to 13
   * - copy write identifiers
     - 64: a copy write is outstanding from its queue write to its completion, about 200 cycles
       at one line in six cycles, so about 35 are in use
   * - completion window
     - 128 lines: 32 copy entries and up to 64 outstanding copy writes lie above the done pointer
