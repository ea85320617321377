Latency after resets, enables and dropped frames
================================================

Run latency-2 is ``scripts/latency_sim.sh`` in the release run (commit
aad8308). It measures every axis word from its carrier period's last sample
at a partition input register to the word at the framer input, with M = 16
and the four ports' frames starting together, so that partitions counting
from their own start would queue their planes at the weight memory. Each
case must see every partition end at least 8 windows after its last step.

.. list-table::
   :header-rows: 1

   * - Case
     - Without the period reference
     - latency-2
   * - workload
     - 31
     - 27
   * - lone reset of partition 0 to 3
     - 35 for partition 2, 31 for the others
     - 27
   * - ports enabled one at a time, all 24 orders
     - 35 in every order
     - 27
   * - one dropped frame in each partition
     - 31
     - 27
   * - three partitions lined up, then the fourth by dropped frames
     - 31
     - 27

.. code-block:: text

   running 37 cases on 6 threads
   CASE enable_1032: 244 words, worst 27 cycles, 27 after the last step, pass
   CASE drops_p2: 284 words, worst 27 cycles, 27 after the last step, pass
   LATENCY words 808 min 26 max 27 cycles
   LATENCY PASS 27 cycles, bound 33

The figures before the fix come from the same cases run on the older RTL
while the period reference was written, and are the check seen to fail.
