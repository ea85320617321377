repairs-2: the pair relations walk when ports are enabled in turn
=================================================================

With ports 0 to 3 at 0, 30, 60 and 15 ns (port 3's clock 5 ns late), M = 16
and the port enables written one at a time around port 3, release 1.2.1
moved partitions 0, 1 and 2 a frame against partition 3 at each pass. Each
pair kept the relation that it took while both ran, at different times, and
a realigning partition restored only its relation with the lowest-numbered
eligible partition. Relations taken while a third partition was down need
not add up: 0 to 1 and 1 to 2 were each +30 ns, while 0 to 2, taken while 1
was down, was the nearest frame start the other way.

The top now takes as reference the elder of the related eligible
partitions, or of all eligible ones where none is related, and a partition
that is down while no eligible partition is related to it forgets its
relations, so every relation is taken from counts that ran together. A
review of these rules (specification's design review, row X1) then showed
that the near flag read far for 1 to 2 cycles at the first of a near pair's
two starts and at a port stop, so a partition one frame from its near
partner forgot its relation and came back a frame off. The flag is now
judged 2 cycles after each start, set where the other start came within 2
cycles, cleared only where it came 3 to 7 cycles before, and kept otherwise.

Every run below is the chip testbench of commit ea9b7e7 with ``+seed=1`` in
the simulator with the kit's SRAM models, once on release 1.2.1's RTL
(commit f81447f), once on the RTL of ea9b7e7, and for near_return once on
ea9b7e7's RTL with the near flag of the first rules (renewed at every start
while both partitions had a sample in the last 8 cycles).

.. list-table::
   :header-rows: 1

   * - Run
     - Earlier RTL
     - ea9b7e7
   * - ``+test=enable_order``
     - release 1.2.1: ``BENCH FAIL step 2 write 7 (0xd, port 0 on) moved
       partition 0 by 76.8 ns against partition 3, from -12.8 to 64.0 ns``;
       partition 0 then reads 537.6 ns from partition 3 after the last
       fixed write, 112 moves in all
     - ``BENCH PASS``; after every fixed write partition 0 reads -12.8 ns,
       1 reads 12.8 ns and 2 reads 38.4 ns from partition 3; 20 random
       writes, 20 returns to a former offset compared, 0 moves
   * - ``+test=near_return``
     - first rules' near flag: ``BENCH FAIL write 7 (0xb) moved partition
       0 by 76.8 ns against partition 3, from -89.6 to -12.8 ns``
     - ``BENCH PASS``; partition 0 at -89.6 ns from partition 3 after 0xD
       and again after 0xB
   * - ``+test=reference``
     - release 1.2.1: reference, tie and tie_near pass; choice fails with
       76 errors (partition 1 takes partition 2), enable_order with 62 and
       near_return with 42
     - ``BENCH PASS``; all six scenarios pass

With the same bench every other chip test (workload, idle, spi, resets,
sweep, bist, frame, pwm, weights, period, planes) passes with ``+seed=1``,
and reference, enable_order and near_return with seeds 2 and 3. The
bench's Verilator build took 62 minutes for the bench of 22:31, against 41
before. ``make sim-relation-gate`` (every chip test with the gate watch
bound), ``make check-bench-cases``, ``make sim-reset-registers``, its
bad-input cases and ``make sim-xcheck`` pass on ea9b7e7.

``make relation-search`` visits every order of single enables, disables
and frame errors under the rules, relations taken at once after each
change. In twelfths of a frame, with either outcome within a twelfth of a
half-frame tie, the widest spread of running partitions is 13/6 frames
(markers 0, 0, 1/6 and 7/12), with one frame error in quarter frames 5/2,
and under the former rules it fails (the partitions walk). It took 21
minutes on one core. The search with one frame error in eighths of a frame
was stopped after 57 minutes at 48 of 512 marker sets, with 2 5/8 frames
found so far.

Not repaired: relations are taken once a carrier period, so changes of the
port enables faster than that can leave pairs unrelated. A scratch
testbench that wrote the enables once a period, each 1/16 of a period after
frame 0, put two partitions 141 ns apart on ea9b7e7's RTL (166.4 ns on the
first rules), and a model with takes once a period has no limit. The
specification asks for a wait until every running plane gives valid axis
words again between changes. The bench's near flag model counts one more
sample than the top sends at a port disable, so for a pair whose starts
alternate between 2 and 3 cycles apart the flag it keeps while a partition
is down can differ from the top's; the checks still pass there, since both
relations of such a pair are known. No bench run tells the related-first
rule from the elder of all eligible partitions, since a related eligible
partition younger than an unrelated one does not arise in a safe set-up.
