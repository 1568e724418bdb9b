2026-12-24 bench check of the copy write beat rate
==================================================

The bench gained check ``beat_rate`` (commit ``b46bd37``), which closes design review DR-37: after a
copy write's beat is taken, the next cycle with ``copy_wr_ready`` high must offer the next beat of the
same identifier, and after a copy write sent at one beat a cycle the next copy write's first beat
must not leave in the following cycle with ``copy_wr_ready`` high. Before it, a copier that read a
beat only while its output buffer was empty passed every bench run.

The gap part, first checked whenever ``copy_wr_ready`` was high after a last beat, failed in five
runs (migrate, bus_group, core_reset, copy_ids, copy_hold), each time after a copy write whose beats
``copy_wr_ready`` had held back. The buffer then holds one write's last beat and the next write's
first, and they leave in consecutive cycles. The specification's sentence was read under "while
``copy_wr_ready`` stays high", and it now says so (specification, Hazards and migration), so the
check looks for the gap only after a copy write sent at full rate. No gap was missed at full rate.

Bench runs with the simulator at commit ``c3668fa`` (the counts are the closing notes' ``beat rate``
line):

.. list-table::
   :header-rows: 1

   * - run
     - copy writes
     - beat pairs checked
     - gaps checked
   * - tables
     - 0
     - 0
     - 0
   * - workload
     - 2048
     - 6144
     - 2048
   * - migrate
     - 1024
     - 2159
     - 248
   * - bus_group
     - 768
     - 1963
     - 398
   * - collide
     - 768
     - 2304
     - 768
   * - core_reset
     - 1132
     - 2726
     - 489
   * - ring_reset
     - 512
     - 1536
     - 512
   * - both_reset
     - 332
     - 994
     - 331
   * - copy_ids
     - 768
     - 1134
     - 53
   * - copy_hold
     - 2560
     - 7618
     - 2530

A run that sends copy writes and checks no beat pair fails the check. ``make bench-cases`` caught 11
of 11, two of them new: ``beat_read_when_empty`` (the sender reads a beat only while the buffer is
empty) and ``copy_write_without_gap`` (the sender picks the next copy write in the cycle of the last
beat's read), both failing ``beat_rate`` in ``test=workload``. With the first edit the copy rate of
``test=workload`` reads 9.73 cycles a line against 9.60, measured with the bench of ``c27d4b2``,
which runs to its end with that edit.

Sign-off on the release 1.5 build
---------------------------------

``signoff run signoff/partitioner.toml --only lock,design,bench,coverage,mutants,gatesim -j 3`` from a
checkout of ``c3668fa`` on the build of run 2026-12-24-release-1.5 (the RTL is the release's)::

    PASS  bench        14 of 14 items passed, 517 s
    PASS  coverage     3 of 3 items passed, 547 s
    PASS  gatesim      20 of 20 items passed, 639 s
    PASS  mutants      2 of 2 items passed, 834 s
    figures: bench_requests_per_cycle=2 bench_copy_cycles_per_line=9.59

Coverage is 99.5% of lines and 99.5% of branches, and the mutants 29 of 30 and 19 of 20 with the
same two survivors as the release run, so the new check caught no further mutant. The whole sign-off
run, with ``--release``, was not repeated for this change of the bench.
