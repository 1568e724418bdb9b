Metal-only ECO cases
====================

The metal-only ECO stage is rehearsed on three late RTL fixes of different sizes. Each of these cases is a
folder with a changed copy of one RTL file, under the file's own name, and a description of the change.
The RTL in ``rtl/`` is never changed by them.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Case
     - File
     - Change
   * - ``one_gate``
     - ``migration_copier.sv``
     - The settling count after the start bubble is 21 cycles instead of 20 (one spare gate or two).
   * - ``control``
     - ``migration_copier.sv``
     - A region table write that moves the migrating region to another old frame restarts the settling
       count (an 8-bit compare and a load of the count, about 15 to 25 gates).
   * - ``flop``
     - ``hazard_tracker.sv``
     - The hold of requests after the copier was refused for room lasts one cycle longer (one spare flop).

A case is run on the routed block by the ECO stage:

.. code-block:: sh

   make metal-eco ECO_CHANGE=tests/cases/eco/NAME

The stage synthesizes the RTL list with the case's file in place of the file of the same name in ``rtl/``,
derives a patch of the changed registers' logic from that netlist, and makes it on the routed database
with spare cells. The spare cells
(inverters, a buffer, NAND2, NOR2, AOI21, OAI21, AOI22, OAI22, AO22, XOR2, XNOR2 and a scan flop) stand
on a grid of 18.9 by 15.12 um, as the block's spare plan places them (Layout, Spare cells).

Every change stays off the issue counter of the copier (``u_copier.issue_q``), which carries the block's
worst setup path, and off the wide datapaths. The cases are not run in the testbench. Each was linted and
synthesized with the project's synthesis script on its own file list (table below, cells that feed only
the changed registers, from the synthesized netlists).

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 18 20

   * - Case
     - Registers
     - Own cells, RTL
     - Own cells, case
     - Registers in the block
   * - ``one_gate``
     - ``u_copier.settle[4:0]``
     - 8
     - 11
     - 10,817 (unchanged)
   * - ``control``
     - ``u_copier.settle[4:0]``
     - 8
     - 24
     - 10,817 (unchanged)
   * - ``flop``
     - ``u_tracker.copier_waiting``, ``u_tracker.copier_waited``
     - 1
     - 2
     - 10,818 (one more)

Synthesis restructures a cone as a whole, so its cell counts are an upper bound on what a hand patch
needs. The shared logic that a change also touches (the room select of the ``flop`` case) is not counted.

State after release 1.3
-----------------------

``make eco-rehearsals`` runs the three cases on the release's routed database, each with its patch, its
proofs and its sign-off configuration, and then the bad cases. With the timed assignment of commit
``bc27a83`` (run 2026-12-23-eco-timed-rehearsals, each case's targets on a checkout of its own):

- ``one_gate``: made (four spares), proved and signed off;
- ``flop``: made (three spares and the spare flop), proved and signed off;
- ``control``: made (29 spares), proved and signed off, with +61.1 ps of setup at SS through the patch at
  sign-off. At commit ``04bd4fc`` it missed by 63.0 ps, with four spare inputs over the slew limit (run
  2026-12-23-release-1.3-rehearsals), and on the first candidate of release 1.3 it could not be made at
  all (too few spares within reach).

Bad cases (``make eco-cases``): ``spares_exhausted`` holds a hand-written patch of eight XOR2 gates at one
place, more than the XOR2 spares within reach of it, and the stage must stop with no free spare of that type within the plan's reach; the comparison of
the base with the scratch layout, whose held nets are special, must fail; and the proof of a difference
must find none on the release's own netlist.
