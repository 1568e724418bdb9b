2026-12-21 dropped-credit error path
====================================

The first run of the CI target on a clean clone, at commit ``e60ee90`` (the copier's issue-line
flag, the port-1 flag rule and the stray early completions in the RTL), placed with one endpoint
past the goal of -50 ps. The flow and settings were those of run 2026-12-21-tracker-48, on 8
threads with placement seed 1, with the clock gates taken from the R flavour.

::

    Startpoint: u_queues.gen_bus[3].head_q[23]$_DFFE_PP_
    Endpoint: u_queues.credit_error_q$_DFF_P_
     9   15.3   75.7   64.4  439.6 v _077490_/Y (OR2x2_ASAP7_75t_L)
     1   13.2  169.9   87.6  600.3 ^ rebuffer5918/Y (INVx1_ASAP7_75t_L)
     1   10.8  201.9  125.2  741.4 v _086036_/Y (NAND2xp5_ASAP7_75t_L)
     1    8.0  128.5   99.5  901.1 ^ _086238_/Y (AND3x1_ASAP7_75t_R)
                                 -55.3   slack (VIOLATED)

The path runs from a queue's head pointer through the bus arbiter's grant into the check for a
credit that arrives while its counter holds 16, and then through the OR of the 16 channels'
drops into the error flop, across the four buses of the south band. The next endpoint had
+49.7 ps, so the rest of the block was not near the goal.

The fix, in commit ``b90ea0d``, registers each channel's dropped credit before the OR. The error
log bit is set one cycle later, which no port or register timing depends on, and the grant no
longer reaches the error flop in one cycle.

.. list-table::
   :header-rows: 1

   * - figure
     - 2026-12-21-ci-clone (e60ee90)
     - 2026-12-21-credit-error (b90ea0d)
   * - cells after synthesis, registers
     - 50,985, 10,730
     - 51,158, 10,746
   * - core
     - 198.13 x 124.20 um
     - 198.40 x 124.20 um
   * - setup WNS, TNS
     - -55.3 ps, -55.3 ps
     - +81.3 ps, 0
   * - endpoints under the 25 ps margin
     - 1
     - 0
   * - hold WNS, ideal clocks
     - +22.1 ps
     - +21.6 ps
   * - cells, area after placement
     - 55,871, 8,042 um\ :sup:`2`
     - 55,949, 8,063 um\ :sup:`2`
   * - utilization after placement
     - 57.3%
     - 57.3%
   * - SLVT share of cells
     - 2.1%
     - 2.1%

Both runs passed the checks of the placed design in both modes (12 of 12) and the equivalence
proof. At ``b90ea0d`` the worst endpoints are the compaction offsets of map pipeline 0, behind the
hash table's read, and the tracker's room thresholds. The whole CI target on the clean clone took
18.6 minutes, with the bench, its mutants, the flow, the check cases and the early sign-off run
all passing.
