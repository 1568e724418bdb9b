2026-12-23 Closing the fast grade at 909 ps
==========================================

The read of release 1.3 at 909 ps (run 2026-12-23-fast-grade-read) left two kinds of failing paths:
the ingress entry enables and the copier's output enables, which hang on an input port, and logic depth
in the channel queues, the two stage 3 decodes and the tracker's room counters. Each was taken at its
cause, in the order synthesis settings, floorplan and placement, clock tree, RTL. One layout attempt
closed the grade; a first RTL form of the copier's change failed the bench and was replaced before any
sign-off run.

Synthesis settings
------------------

Synthesis reads the period from the functional constraints, so the fast grade's file (909 ps) is now
its input, and every layout stage reads the same file. On release 1.3's RTL, synthesis at 909 ps with
its default goal and effort estimated the clock met with 2 ps to spare (51,389 cells, against 50,739 and
1 ps at 1000 ps). The speed goal, and the speed goal at high effort, gave the same netlist, cell for cell,
since the speed goal frees the period only where the constraints give none; the default stays. This
closes the logic-depth groups without an RTL change: in the closing layout the channel queues' free
counts have +75.0 ps, the map pipeline's stage 3 decode +28.5 ps, the copier's +36.4 ps and the
tracker's room counters +42.2 ps at SS in sign-off.

Synthesis cannot remove a load from a port: the entry enables of the ingress and the copier's output
enables depend on the port's value in the same cycle.

RTL
---

Both port changes keep every cycle count and the ports' behaviour.

- ``request_ingress``: the free entry is written on the registered ready alone, which says exactly
  that the entry at the write pointer is free, and only the write pointer and the count see
  ``request_valid``. Before, ``request_valid`` gated the 128 entry enables (-37.8 ps).
- ``migration_copier``: the beats leave through a two-entry output buffer, written a cycle after each
  read from the copy buffer whatever ``copy_wr_ready`` does, and shown at the buffer's read pointer.
  ``copy_wr_ready`` moves the read pointer and the count, marks a slot's last beat as sent, and starts
  the next read when the buffer and the beat being read fill both entries, the same rule the output
  register and skid entry had. Before, the port drove the enables of about 550 flops (-9.9 ps).

The first form of the copier's change was a three-entry buffer that read a beat whenever the buffer had
room for it, so that ``copy_wr_ready`` reached no read enable. Under back-pressure it read ahead of the
release, which moved the copier's timing in ``test=copy_hold`` by 10 cycles and made the bench's check
``hot_issue_line`` fail: ``copy read of line 1ffff38 came 11 cycles after its slot's last beat, with a
read of the line meeting the copier, 0 copy writes before it and 0 commands on its bus; 10 allowed``.
Its layout (attempt 1 below) also missed by 0.5 ps on the flow's extraction, with the three-way select
of 273 output bits as synthesis's worst estimate (32 ps short). The two-entry form starts reads exactly
as the release did; in the sign-off bench its ``test=copy_hold`` notes give the release's cycles and
counts (104 lines in 1000 cycles, 98 alone), and every run passes.

Floorplan and grid
------------------

Outline, macros, pins and placement settings are unchanged: with the port loads gone, the request ports'
paths hold +104.2 ps (port 0) and +112.3 ps (port 1) at SS, so the ingress needed no move toward its pins.
The grid's M8 and M9 strap pairs went from a 21.6 um to a 10.8 um pitch, keeping every strap of release
1.3 (Layout, Supply grid), for the static drop at 91.8 mW.

Clock tree
----------

Unchanged. The registers' insertion at SS is 173.0 to 191.0 ps (skew 18.0 ps), the memories' 178.4 to
195.5 ps, within the port-skew limit of sign-off's ``clocks`` check.

Attempts
--------

.. list-table:: Setup at SS on the flow's own reports (ps), and sign-off
   :header-rows: 1

   * - attempt
     - synthesis estimate
     - placed
     - tree
     - routed
     - final
     - sign-off, fast grade
   * - 1: 909 ps everywhere, ingress change, three-entry copier buffer, grid
     - -32
     - -27.1
     - -4.8
     - -2.4
     - -0.5
     - not run (bench failed)
   * - 2: as 1 with the two-entry copier buffer
     - -1
     - +9.6
     - +4.2
     - +1.4
     - +24.2
     - +28.5 (hold +6.9 at FF)

Attempt 2's build was made from the working files that commit ``31de027`` holds; its ``6_final.def``
(sha256 baf4a079bd0e) equals that of the release run, run 2026-12-23-release-1.4. Each layout took 2 to 3
minutes from synthesis to the stream at eight threads, and each sign-off run about 13 minutes.

.. list-table:: Failing groups of release 1.3, and in attempt 2 (sign-off, fast grade, SS, ps)
   :header-rows: 1

   * - group
     - release 1.3
     - attempt 2
     - fixed by
   * - ``req0_valid`` to the ingress entries
     - -37.8
     - path gone; ``req0_data`` to the entries +104.2, ``req0_valid`` to the write pointer +107.9
     - RTL
   * - ``req1_valid`` to the ingress entries
     - -22.9
     - path gone; ``req1_data`` to the entries +112.3
     - RTL
   * - ``head_q`` to ``channel_free_q``
     - -14.4
     - +75.0
     - synthesis at 909 ps
   * - ``u_map0`` hash table to ``s4_offset``
     - -12.5
     - +28.5 (the worst path of the block)
     - synthesis at 909 ps
   * - ``copy_wr_ready`` to the output register and skid entry
     - -9.9
     - path gone; ``copy_wr_ready`` to a copy buffer's read enable +42.6, to ``sent`` +50.8
     - RTL
   * - ``u_copier.s3_pivot`` to ``s4_offset``
     - -8.3
     - +36.4
     - synthesis at 909 ps
   * - ``u_copier.s4_hash`` to ``channel_room_q``
     - -3.7
     - +42.2 (``u_map1.s5_channel``, now the worst start)
     - synthesis at 909 ps
   * - tracker compare and stall (``s1_request`` to ``entry_valid``)
     - +10.5
     - +36.3
     - synthesis at 909 ps

Hold buffers
------------

``make hold-buffers`` on attempt 2 counts 1,822 hold buffers (2,202 in release 1.3): 854 on memory
inputs, 436 on scan links, and the rest on port paths (235 of them port buffers of a hold master). The
port kind fell most (from 875 to 528).
The scan links stay the smallest kind, so the chain order is unchanged.

Not done
--------

The ingress, tracker and copier were not moved toward their pins, and no clock skew was spent on a path,
since neither was needed. The chain order was not changed (see above).
