2026-12-24 trace of release 1.5's extra cells and hold buffers
==============================================================

Release 1.5 changed three small pieces of reset logic, yet its synthesized netlist has 783 more cells
than release 1.4's (52,132 against 51,349) and its layout 1,088 more hold buffers (2,910 against
1,822). This trace rebuilt release 1.4 from a clean checkout of commit ``31de027`` (``make synth``,
``make eco``, ``make cells figures`` at 4 threads) and compared it with the build of run
2026-12-24-release-1.5. The rebuild gave release 1.4's layout again (6_final.def sha256 baf4a079bd0e,
51,349 cells, 1,822 hold buffers, registers 173.0 to 191.0 ps). The technology setup is byte-identical
in both builds, and between the two commits the flow's stages are unchanged. The comparisons and the
experiments below ran in sessions outside the committed scripts.

Synthesis
---------

By cell type the growth is buffers (+446, BUFx2 alone +524), inverters (+307) and AO22 (+154), with an
exchange of about 440 OAI221 for AOI221 that nearly cancels. Credited to the registers and ports each
gate feeds, it sits in the buffer trees on the map pipelines' stage 1 request registers (79 to 319 in
``u_map0``, 143 to 310 in ``u_map1``) and in the gates that feed only ``copy_wr_data`` (477 to 712).
The units that the mends touched moved little: the ingress units by +3 and -2 gates, the ring slave by
+13 gates and 2 registers, the copier's own logic by -56.

The synthesis logs of both builds hold the same steps. Only the estimate of timing at the end differs:
release 1.4 missed the clock by 1 ps on ``u_ingress1.ready_q`` to ``req1_ready``, release 1.5 by 31 ps
on the core reset into ``req0_ready``, through the gate that DR-42 added. The two netlists agree to
within 20 of about 75,000 assignments up to the adders and part at technology mapping. Each mend
alone on release 1.4's RTL gives:

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - against release 1.4
     - estimated miss
   * - release 1.4
     - 51,349
     -
     - 1 ps
   * - with the ingress mend alone
     - 53,124
     - +1,775
     - 40 ps
   * - with the copier mend alone
     - 51,698
     - +349
     - 46 ps
   * - with the ring slave mend alone
     - 51,408
     - +59
     - 5 ps
   * - release 1.5 without the ingress mend
     - 52,032
     - +683
     - 16 ps
   * - release 1.5
     - 52,132
     - +783
     - 31 ps

The effects do not add, and the copier mend, which removes logic, adds 349 cells. The timing-driven
mapping moves by hundreds of cells either way on a small change of the RTL, so the 783 cells are
such a move and not the cost of the mends.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - group
     - release 1.4 (rebuild)
     - release 1.5
   * - port paths and port buffers
     - 527
     - 940
   * - memory inputs
     - 855
     - 948
   * - scan links and the scan enable
     - 437
     - 1,020
   * - between registers
     - 3
     - 2

The clock-tree stage added 1,389 against 1,051, the repair after global routing 1,365 against 593
(323 endpoints under its 10 ps margin against 62), and the repair on the routed database 156 against
178. The extra scan-link buffers lie mostly in the copier (147 to 433), the queues (144 to 293) and the
tracker (61 to 208); the extra port buffers on ``copy_rd_data`` into ``u_copier.return_data`` (265 to
546) and on ``req1_data`` into ``u_ingress1.entry_data`` (93 to 195).

They follow the clock tree. Release 1.5's tree has 450 leaf buffers against 274, about 23 registers a
leaf against 46, and 11.4 ps more register skew on the routed extraction (29.4 against 18.0 ps). A
scan link that crosses two leaves needs hold buffering once its clock term at FF exceeds about 8 ps,
and links above 12 ps went from 340 to 839. At the ports the capture register's clock at FF now lies
17.0 ps (``return_data``) and 20.0 ps (``u_ingress1``) behind the port reference, against 12.9 and
11.4 ps. The clock-tree stage run again on release 1.4's own placement with the tree built without
timing (a control run with the flow's settings gave baf4a079bd0e again) built 366 leaves and ended
with 2,697 hold buffers (824, 923, 936 and 14 by the groups above), so a different tree alone, with
the same netlist and placement, comes close to release 1.5's count.

Why the tree builder chose smaller leaves on release 1.5 was not traced. Its placement missed setup
before the tree (-27.0 ps, 28 endpoints within the 25 ps margin, against +9.6 ps), and the builder's
own estimate after the tree read 52.9 ps of skew against 33.9 ps. Built without timing on release
1.5's placement, the tree still has 451 leaves.
