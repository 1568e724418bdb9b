2026-12-21 tracker of 48 entries
================================

The RTL of commit 1b212ea sets ``TRACKER_ENTRIES`` to 48 and changes the admission count and the
release of copy entries. The flow is that of run 2026-12-21-hold-buffers-barred, on 8 threads with
placement seed 1, and the technology setup is unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 2026-12-21-hold-buffers-barred (efa529b)
     - 2026-12-21-tracker-48 (1b212ea)
   * - cells after synthesis, registers
     - 53,227, 11,280
     - 50,123, 10,665
   * - core
     - 200.45 x 125.55 um
     - 197.75 x 123.66 um
   * - setup WNS, TNS
     - +19.2 ps, 0
     - +6.1 ps, 0
   * - endpoints under the 25 ps margin
     - 2
     - 3
   * - hold WNS, ideal clocks
     - +23.6 ps
     - +23.3 ps
   * - cells, area after placement
     - 58,474, 8,391 um\ :sup:`2`
     - 55,241, 7,958 um\ :sup:`2`
   * - utilization after placement
     - 57.4%
     - 57.3%
   * - checks, func and shift
     - 12 of 12 each
     - 12 of 12 each
   * - shift endpoints behind open clock gates
     - 2,595
     - 2,195

The check cases gave 10 passed and 0 failed, the equivalence check EQUIVALENT in 23 s, and the early
sign-off run passed lock, placement (taps), exceptions, constrained and sdc.

Worst path
----------

The goal of -50 ps is met. The worst path now runs from map pipeline 1 to the tracker's admission
count. Its launching flop stands at (125, 91) um and its endpoint, which the placer drew towards
the channel queues, at (74, 34) um, some 110 um of wire apart.

::

     2   16.3  213.1  137.7  137.7 ^ u_map1.s3_valid$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    0.6   85.4   60.5  218.2 v _069562_/SN (FAx1_ASAP7_75t_SL)
    13   25.4   81.3   67.4  345.6 v rebuffer3473/Y (BUFx3_ASAP7_75t_L)
     1    1.9   72.5   34.3  436.3 v _070048_/SN (FAx1_ASAP7_75t_L)
     1    1.8   94.9   69.2  505.5 ^ _081443_/CON (FAx1_ASAP7_75t_R)
     1    1.5   85.1   65.2  623.2 ^ _081447_/CON (FAx1_ASAP7_75t_R)
     1    0.6   62.4   30.4  703.1 ^ _081448_/SN (FAx1_ASAP7_75t_R)
     1    0.6   22.1   53.9  894.3 ^ _089522_/Y (AND4x1_ASAP7_75t_R)
                               922.6   data arrival time
                                 6.1   slack (MET)

Of its 16 cells, six full adders take 414 ps, and the launching flop, an ``SDFHx1`` with 16.3 fF of
wire and pins, takes 137.7 ps at a slew of 213 ps. The placement stage has no timing repair, so the
flop was not sized up. Adding the in-flight counts of each channel a stage earlier, or keeping them
as running counts, would take most of the adder chain out of this cycle.

The next groups are the hash table reads of both map pipelines into ``s4_offset`` (+65.4 and +74.7
ps, 19 cells, with the memory's 239.8 ps clock to output).

Open and unchecked
------------------

- The RTL now holds 58 ``ICGx1_ASAP7_75t_R`` clock gates, which the dont-use lists bar.
- No clock tree, routing or extraction, as in the earlier runs.
