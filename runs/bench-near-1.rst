bench-near-1: the chip testbench's frame starts at a port stop
==============================================================

The chip testbench noted a ``CONTROL`` write only when its SPI frame ended,
40 ns after the write is issued, and judged each sample by the port enable
at its own launch. The register takes the write on the fifth core edge after
the 48th rising ``spi_sclk`` edge, and the port drops every sample launched
on or after that edge. A sample launched up to about 8 ns after the
register changed was therefore counted as sent, and where it was a sample
of channel 0 it became a frame start that the top never sent. For a pair
whose starts alternate 2 and 3 cycles apart, the near flag that the bench
kept while a partition was down could then differ from the top's.

The bench now notes a write at the SPI edge that issues it and dates it to
the core edge at which the register takes it, and applies the port's
enable synchronizer, FIFO flush and partition reset to every sample.
Choices, relation takes and forgets read the enables as the register holds
them. A probe in a scratch copy of the bench compared its frame starts and
near flags with the top's own registers:

.. list-table::
   :header-rows: 1

   * - Test, seed 1 unless given
     - Frame starts only in the bench, before and after
     - Cycles with the bench's near flag off the top's, before and after
   * - reference
     - 5, 0
     - 3,905, 0
   * - reference, seed 3
     - 3, 0
     - 2,975, 0
   * - enable_order
     - 5, 0
     - 6,010, 0
   * - resets
     - 27, 0
     - 0, 0
   * - sweep
     - 66, 0
     - 0, 0

In the frame and spi tests the bench and the top still differ (103 and 0
starts, 40,292 and 19,508 flag cycles), on ports that the bench does not
follow and on arrivals after the core clock stop, not at port stops. No
check reads the flag there.

The near_stop scenario, in the reference run and alone as
``+test=near_stop``, places ports 1 to 3 at 32, 64 and 16 ns from port 0
with M = 64, so that partitions 0 and 3 start 2 and 3 cycles apart in turn
and hold the near relation alone. It disables port 0 so that its last
start is one 2 cycles apart, reads the kept flag, and enables port 0 again
2 cycles before partition 3 starts frame 63 or 0. On the former model the
bench kept the far flag and expected a frame's move:

.. code-block:: text

   [526879000] near flag of partitions 0 and 3 kept as far, pair unrelated
   BENCH FAIL near_stop: write 6 (0x9) returned partition 0 0.0 ns from its former offset ...

and on the new one it passes with the near flag, partition 0 back at -89.6
ns from partition 3.

The near_wait test (``+test=near_wait``, ``make sim-near-wait``) returns at
frame 21 of partition 3 instead. Partition 0 then waits for frame 0 or 1,
its next start lies 3 cycles after partition 3's, the flag reads far, the
pair is unrelated, and partition 0 forgets its relations and takes the
nearest frame start. The top and the bench agree on this, which the
specification's Pair relation rules give, and it contradicts the claim that
a partition enabled again returns to its former frame start:

.. code-block:: text

   [526879000] near flag of partitions 0 and 3 kept as near, pair related
   [532368000] partition 0 is down with no related partition eligible and forgets its relations
   [537207000] write 6 (0x9), partition 0 at -12.8 ns from partition 3, -89.6 ns before
   BENCH FAIL write 6 (0x9) moved partition 0 by 76.8 ns against partition 3 with the near flag kept

The test stays in the project as a listed miss (``near-wait`` in
``signoff/pending``). It is not in the sign-off bench's runs. No change of
the rules was made for it.

Runs on the bench of commit b03566a, in the simulator with the kit's SRAM
models: reference with seeds 1, 2 and 3, near_stop, enable_order,
near_return, workload, idle, spi, resets, sweep, bist, frame, pwm, weights,
period and planes with seed 1 gave ``BENCH PASS``, and near_wait
``BENCH FAIL`` as above. ``make sim-sample-spacing``,
``make sim-relation-gate``, ``make sim-idle``, ``make sim-reset-registers``,
``make sim-xcheck``, ``make check-bench-cases`` and the latency run
(``LATENCY PASS 29 cycles, bound 33``) passed on the same tree.

Run chip-bench-2 took the sign-off command's lock, design, bench,
mutants and coverage checks on a clean checkout of b03566a (6 jobs, beside
the release run of f257f69), and all passed in 161 minutes, with the
figures of chip-bench-1:

.. code-block:: text

   PASS  bench        20 of 20 items passed, 4845 s
   PASS  coverage     3 of 3 items passed, 4856 s
   PASS  mutants      2 of 2 items passed, 9667 s
   coverage lines 95.894 % (at least 90), 1775 of 1851 covered
   coverage branches 93.976 % (at least 90), 624 of 664 covered
   mutants all 86.667 % (at least 85), 26 of 30 caught
   mutants control 85 % (at least 70), 17 of 20 caught

The survivors are 0, 7, 27, 30, 91, 93 and 104, as before. The bench's
build took 81 minutes there, against 62 alone.

Not repaired, and found by the probe: the bench's forgets still differ
from the top's where no output shows them. After near_stop's return the top
forgets partition 0's relations at 530,646.4 ns, when the flag reads far at
the next start 3 cycles apart, and the bench, which counts partition 0 as
eligible about 11 cycles earlier, does not. The top forgets at 2,127,715.2
and 2,713,366.4 ns in the reference run and three times for partition 3 in
the frame run without the bench, which was not analysed. Where one write
enables port 1 and disables port 0, the bench forgets 48 cycles after the
top. No test puts a ``CONTROL`` write inside the 4 cycles of a decision, so
the new decision timing is not exercised there.
