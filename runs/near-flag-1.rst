near-flag-1: a near pair's flag kept while its starts alternate
==============================================================

A partition of a near pair whose samples of channel 0 reach the top 2 and 3
core cycles apart in turn came back a frame from its former frame start
after its port was disabled and enabled again. The near flag was cleared
wherever the other partition had started 3 to 7 cycles before, so the pair
read near and far at alternate starts. Partitions 0 and 3 of the near_stop
placement (ports 1 to 3 at 32, 64 and 16 ns from port 0, M = 64) lie one
frame and 2.5 cycles apart and hold only the near relation, since the far
relation is taken only where the other count is in frame 0 or M-1. At
every far reading the pair was unrelated, and partition 0, down or waiting
for its reference's frame 0 or 1, forgot its relations and took the
nearest frame start of partition 3.

The flag is now cleared only where the other partition started 5 to 7
cycles before, and a frame error of either port clears it (commit 9264b86).
The crossing moves each start by up to one cycle, so a pair whose markers
stay in place spans at most three adjacent spacings and never clears a flag
that it has set. The chip testbench's model follows the rule, and the
near_wait scenario runs in the sign-off bench's reference run after
near_stop's return on the same pair.

.. list-table::
   :header-rows: 1

   * - Run, seed 1
     - RTL of 2c3d41b, bench of 69444da
     - RTL of 9264b86, bench of 69444da
   * - ``+test=near_wait``
     - ``BENCH FAIL write 6 (0x9) moved partition 0 by 76.8 ns against partition 3``
     - ``BENCH PASS``, partition 0 at -89.6 ns from partition 3, as before
   * - ``+test=reference``
     - not run
     - ``BENCH PASS``, near_return, near_stop and near_wait passed
   * - sign-off bench, 20 runs
     - not run
     - 20 of 20 passed (chip-bench-3)

.. code-block:: text

   [526879000] write 6 (0x9): near flag of partitions 0 and 3 kept as near, pair related
   [532207000] write 6 (0x9): first frame start of port 0 at 532247.1 ns, 2 cycles from partition 3's in its frame 21
   [537207000] write 6 (0x9): partition 0 at -89.6 ns from partition 3, -89.6 ns before

``make relation-search``'s search now counts pairs up to 3 cycles apart
as near (2 steps of a twelfth of a frame). Without frame errors it gives
7/4 frames at most (22 minutes), and with one frame error in quarter
frames 5/2 (20 minutes). The former rules give 13/6 frames.

A review of the changed rule with models of the rules and one module-level
simulation found two cases that the change leaves open, both listed in
the specification's Pair relation limits and the README:

- With the clocks of ports 1 to 3 3.28, 6.56 and 9.84 ns after port 0's
  and the near_wait writes, partition 0 lies one frame and 3.1 cycles
  before partition 3, their starts 3 and 4 cycles apart. The pair is
  never near and the far relation cannot be taken, so partition 0 came
  back a frame off in 60 of 60 runs of the model. Any relation range
  leaves such pairs; a far relation that carries a count difference of -2
  to +1 would cover this one. Not mended, and not in the chip testbench.
- A frame error can reach the relation a cycle after the port's last
  start under its former marker. That start set the flag again in 4 of 8
  core phases of the module simulation, with an early marker at channel
  1. Not mended.

The review also found that a set flag is never cleared with the markers in
place over spacings of 0 to 12.5 cycles in steps of 0.1, while the former
rule cleared it in 528 cases, and that the near command serves pairs up to
5 cycles apart. The chip testbench itself was not run in the review.
