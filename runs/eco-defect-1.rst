Period reference walking at a half-frame tie on release 1.0.1
==============================================================

The specification of release 1.0.1 listed a limit of the period reference:
where two ports' frame markers lie about half a frame apart, each alignment
decision can go either way, and alternate realignments of such a pair move
it against the other partitions. Four latency cases show it. They are part
of the ECO's test patch (``eco/1_tie_test.patch``), and ``make eco-defect``
runs them on a copy of the released sources with only that patch applied,
and fails unless they fail.

Every case runs at M = 16 with the default window ends 3, 7, 11 and 15, on
the chip testbench's workload traffic, and probes each partition's frame
count. After each realignment it compares the counts of the realigned pair
with those of the other partitions, and a shift of half a frame or more is
a move. The latency of every axis is checked against 33 cycles as in the
other cases.

.. list-table::
   :header-rows: 1

   * - Case
     - Sequence
     - Release 1.0.1
     - Changed RTL
   * - ``tie_walk``
     - port 1 39.6 ns after port 0; partitions 0 and 1 reset in turn, M
       written again, 20 times
     - moved in 20 of 20 realignments
     - no move
   * - ``tie_enable``
     - the same ports; ports 0 and 1 disabled and enabled in turn, 20 times
     - moved in 20 of 20
     - no move
   * - ``tie_chain``
     - ports at 0, 40, 70 and 20 ns, brought up as 1, 2, 0, 3; three rounds
       of resets and a write of partition 2's window end
     - 9 moves against partition 3 in 3 rounds
     - no move
   * - ``tie_all``
     - ports 0 and 2 in phase, 1 and 3 half a frame off; every port
       disabled and then all enabled in one write, 20 times
     - 32 moves of a pair in 20 rounds
     - no move

On release 1.0.1 the pair walks one frame a realignment: partition 0's
count stood 15.04 frames ahead of partition 2's after the first
realignment and 5.96 frames after the nineteenth, ten frames of drift in a
16-frame period. On the changed RTL it stays within 0.04 frames.

.. code-block:: text

   release 1.0.1
   tie: realignment 1 of partition 0, 0 on 2 15.04, 0 on 3 15.52, 1 on 2 15.52, 1 on 3 0.00 frames, moved
   tie: realignment 19 of partition 0, 0 on 2 5.96, 0 on 3 6.48, 1 on 2 6.48, 1 on 3 7.00 frames, moved
   CASE tie_walk: 2950 words, worst 29 cycles, 27 after the last step, fail (alignment moved in 20 of 20 realignments)
   changed RTL
   tie: realignment 1 of partition 0, 0 on 2 0.04, 0 on 3 0.52, 1 on 2 15.52, 1 on 3 0.00 frames
   tie: realignment 20 of partition 1, 0 on 2 0.00, 0 on 3 0.48, 1 on 2 15.48, 1 on 3 15.96 frames

The latency bound was not exceeded in any case on either design: the worst
axis took 29 cycles against 33 while the window ends drifted, because the
transform's queue absorbed the planes that came together. The drift itself
breaks the spacing that the bound rests on, so the cases judge the
alignment.

The chip testbench's reference run carries two scenarios of the same kind
(tie and tie_near) that judge only the output bus. On release 1.0.1 that run
fails in the tie scenario (axis 0 at 988131.2 ns, valid 0 value -204 against
the model's 65), and it passes on the changed RTL.
