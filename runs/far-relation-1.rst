far-relation-1: the far relation as an offset of -2 to +1 frames
================================================================

A review of the near flag's repair (design review X4) found a pair that
the pair relation never held. With the clocks of ports 1 to 3 3.28, 6.56
and 9.84 ns after port 0's, M = 64, and the port enables written 0x2, 0x6,
0x7, 0xD and 0x9 in turn, partition 0 runs one frame and about 3 cycles
before partition 3. Their starts lie 3 or 4 cycles apart, so the pair is
never near, and the far relation was taken only at partition 0's step into
frame 0, where partition 3 stands in frame M-2. Port 0 disabled and enabled
again then found no related partition and took the nearest frame start, a
frame from its former one.

The far relation now holds the offset, the other count's frame at a
partition's frame start less its own, from -2 to +1. It is taken at the
step into frame 0 of either partition of the pair (0488b75), which covers
every pair up to two frames apart. The chip testbench models the new rule
and runs the case as the far_return scenario, inside the sign-off bench's
reference run and alone as `+test=far_return` (1bf50d3 to b1eee8d).

Bench runs (seed 1, 6.4 ns), with the new bench on the former relation
logic of dc6f77b and on 0488b75:

.. code-block:: text

   former: BENCH FAIL far_return return moved partition 0 by 76.8 ns against partition 3, from -102.4 to -25.6 ns
   former, +test=reference:
           BENCH FAIL far_return: far_return return moved partition 0 by 89.6 ns against partition 3, from -102.4 to -12.8 ns
   new:    partition 0 at -102.4 ns from partition 3, starts 3 and 3 cycles apart, near flag 0, far known 1, offset -2
           partition 0 at -102.4 ns from partition 3, -102.4 ns before
           BENCH PASS

On the new RTL the 12 sign-off runs and `+test=` far_return, near_wait,
near_stop, near_return and enable_order each gave BENCH PASS. The offsets
are read on the output bus, so they come in steps of 12.8 ns.

The relation search (`make relation-search`) was run again on the new rule.
Pairs now keep relations up to two frames apart, so chains of nearest frame
starts at half-frame ties reach further than before:

.. list-table::
   :header-rows: 1

   * - Search
     - Former rule
     - New rule
     - Time
   * - twelfths of a frame, no frame error
     - 7/4 frames
     - 7/3 frames
     - 67 minutes
   * - quarter frames, one frame error
     - 5/2 frames
     - 13/4 frames
     - 73 minutes
   * - the rules before release 1.2.2 (must fail)
     - 15/2, fails
     - 15/2, fails
     - under a minute

Without frame errors the partitions stay less than three frames apart, so
at most two window ends with E values two frames apart share a frame, as
before. After one frame error three can, which gives up to 31 cycles of
latency. A fourth can join them only where two E values lie exactly two
frames apart, so the specification now states that case.

Not done: the review of design review X5 (a frame error's stale start
setting the near flag) is answered by reasoning on the new rule, and no
bench scenario runs it. The bench notes that the near_stop and near_wait
scenarios now hold the far relation too (offset -2), which restores the
same frame start as the near one, so they no longer tell a top that reads
the flag wrongly. Lost far relations, now coded with four values, were
reached by no run. The change of the far relation was not reviewed by a
reviewer with no part in it.
