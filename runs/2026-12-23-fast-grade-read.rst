2026-12-23 Release 1.3 read at 909 ps
=====================================

Before any change for the fast grade, the routed and the placed layout of release 1.3 (commit
``db7a901``, build of run 2026-12-23-release-1.3) were timed against the fast grade's constraints:
``clk`` at 909 ps with 27.27 ps of setup uncertainty, the same port budgets in nanoseconds, derates and
crossings (``constraints/func_fast.sdc`` and ``constraints/func_interface.sdc`` of commit ``bfd1191``).

- Routed: ``signoff run signoff/partitioner_fast.toml --only sdc,slack,clocks,corners,parasitics,
  constrained,exceptions`` on a checkout of ``db7a901`` with the fast grade's constraint and
  configuration files added, on the release build, with its own ``--out``. Every endpoint's slack came
  from the check's own timing table at SS, and the worst path of each failing group was reported with
  OpenSTA on the check's database and SS extraction.
- Placed: ``placed.def`` of the same build in OpenSTA, with the SS Liberty, the technology setup's layer
  values and the flow's wire estimate, ideal clocks, the same constraints.

Result
------

The routed block fails setup at SS by 37.8 ps; 106 of 22,814 endpoints miss, by 629.3 ps in all. Hold
and the shift mode pass. The placed block misses by 36.2 ps (TNS -823.5 ps), on other groups, since the
port paths there carry neither their hold buffers nor a clock tree.

.. list-table:: Failing groups, routed, SS
   :header-rows: 1

   * - group (start to end)
     - endpoints failing
     - worst (ps)
     - what limits it
   * - ``req0_valid`` to ``u_ingress0.entry_data``
     - 14 (128 under +50 ps)
     - -37.8
     - fanout: ``request_valid`` enables all 128 entry flops through a NAND2, an OR2 and two inverters
       into 64 loads each (from 754.6 to 983.4 ps), after a port buffer that hold repair made an HB1
       (68.0 ps) and two hold buffers at the D pin (67.5 ps); 369.5 ps used against 331.7
   * - ``req1_valid`` to ``u_ingress1.entry_data``
     - 10 (125)
     - -22.9
     - the same enable tree on port 1
   * - ``u_queues`` ``head_q`` to ``channel_free_q``
     - 3 (27)
     - -14.4
     - logic levels: the eligible test, the round-robin grant and two carry chains of full adders (about
       25 cells, 837.5 ps from the clock pin)
   * - ``u_map0.u_hash_table`` read data to ``s4_offset``
     - 5 (31)
     - -12.5
     - the SRAM's clock to data (typical view, 10% derate) and the pivot count of stage 3
   * - ``copy_wr_ready`` to the copier's output register and skid entry (``out_*``, ``skid_*``, ``sent``)
     - 67 (about 550)
     - -9.9
     - fanout: the port drives the enables of about 550 flops through a three-level tree, behind a port
       buffer that hold repair made an HB3 (104.9 ps); 381.7 ps of budget
   * - ``u_copier.s3_pivot`` to ``u_copier.s4_offset``
     - 6 (27)
     - -8.3
     - logic levels: the copier's stage 3 decode, about 23 cells
   * - ``u_copier.s4_hash`` to ``u_tracker.channel_room_q``
     - 1 (5)
     - -3.7
     - logic levels: a chain of full adders over the channels' room

.. list-table:: Failing groups, placed, SS (ideal clocks)
   :header-rows: 1

   * - group
     - endpoints
     - worst (ps)
   * - ``u_copier.s3_pivot`` to ``u_copier.s4_offset``
     - 12
     - -36.2
   * - ``u_copier.done_q`` to itself, to ``u_ingress1``, ``u_map1`` stage 1 and 2 and the tracker
     - 30
     - -35.2
   * - ``u_copier.s4_hash`` to ``u_tracker.channel_room_q``
     - 4
     - -31.4
   * - ``u_queues`` ``head_q`` to ``channel_free_q`` and ``credit_count_q``
     - 15
     - -27.5
   * - ``u_copier.s5_channel`` to ``u_tracker.channel_room_q``
     - 1
     - -18.1

The tracker's compare and stall (``s1_request`` to ``u_tracker.entry_valid``) kept +10.5 ps in the routed
block at 909 ps and did not fail.

Two groups fail only because of their structure at a port, where no synthesis or placement setting
removes the load: every entry enable of the ingress and about 550 enables of the copier hang on an input
that arrives 550 or 500 ps into the cycle. The other groups are logic depth within the core, each short
by 4 to 36 ps, which synthesis at 909 ps and the layout's repairs at 909 ps are the first means to
close; release 1.3 was synthesized and laid out for 1000 ps.

Hold buffers
------------

``make hold-buffers`` (``runs/hold_buffers.tcl``, commit ``9820877``) traces each hold buffer of a routed
layout to the kind of path that it sits on, from the netlist, and fails unless its count equals the cell
check's. Run on release 1.3's ``6_final.odb`` and ``cts.odb``:

.. list-table:: Release 1.3, 2,202 hold buffers
   :header-rows: 1

   * - kind
     - routed
     - of them placed by the clock-tree stage
   * - memory inputs, from a register (directly or through logic)
     - 808
     - 612
   * - port buffers of a hold-buffer master (inputs)
     - 395
     - 237
   * - data into D from a port, or a port and a register, directly or through logic
     - 480
     - 171
   * - scan links, flop to SI and ``scan_in`` to SI
     - 517
     - 164
   * - scan enable
     - 2
     - 1

Counted by ports together (port buffers, port-to-register data and cones that start at a port and a
register), 875 buffers (40%) sit on port paths, 808 (37%) on memory inputs and 517 (23%) on scan links.
The ports' minimum input delay is 0 at the mean clock arrival, so a capture flop clocked later than the
mean needs delay on its input. The memories' Liberty views ask 50 ps of hold on every input, against
about 37 ps of clock to output for a flop at FF. Every buffered scan link joins flops on different leaf
clock nets (491 of 4,360 such links, none of the 6,378 links within a leaf), so the order of the chains,
stitched by location, is their cause, and one HB1 mends each. The scan links are the smallest of the
three kinds, so the chain order was left as it is. The worst paths at 909 ps show the cost of the port
kind: the ``req0_valid`` and ``copy_wr_ready`` paths carry 68 to 105 ps of hold cells.

Not done
--------

The placed read used the flow's wire estimate and ideal clocks, not a sign-off check. The hold-buffer
kinds come from netlist structure; for a buffer ahead of logic the kind follows the cone's endpoints, and
which launch point of a cone needs the hold delay was not timed.
