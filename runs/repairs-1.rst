repairs-1: seven RTL faults of release 1.2, before and after
=============================================================

Each repaired fault has a check in the project's own testbench. Every check
was run once on release 1.2's RTL (commit af0831e) with the new testbench
and model, and once on the repaired RTL of commit b2d9951, with
``+seed=1``, in the simulator with the kit's SRAM models. The partition's
checks run inside the sign-off runs ``periods``, ``gaps_lock`` and
``state_writes``, and the chip's inside ``frame``, ``weights`` and ``bist``,
because the sign-off bench takes at most twelve runs. Each check also has a
run name of its own, used below. The chip's runs had the sample spacing
watch of ``make sim-sample-spacing`` bound in, unless the row says not.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Release 1.2
     - Repaired
   * - 1, a write of E meets a dump in flight
     - ``restart_dumps`` (partition)
     - ``BENCH FAIL P_WINDOW_END write 0 cycles after channel 0: channel 0
       dump of the sample at cycle 6211, before the write, is not good``
     - ``BENCH PASS``; for each write offset 0 to 23: "dumps within 8 cycles
       before it judged as usual, every channel broken once, then good"
   * - 3, phase loop a quarter turn off lock
     - ``phase_lock`` (partition)
     - ``BENCH FAIL model mismatch: result at cycle 5150: channel 4 data
       -9740 good 0, expected channel 4 data 3941 good 0 (... In 2179840, Qn
       745728)``
     - ``BENCH PASS``; "gain 10: every start phase locked, the slowest in 22
       windows"
   * - 7, write of the loop gain inside an update
     - ``gain_write`` (partition)
     - ``BENCH FAIL gain 6 to 9 written 6 cycles after channel 0: phase of
       channel 0 is 0x1099, neither 0x12f5 (gain 6) nor 0x1098 (gain 9)``
     - ``BENCH PASS``
   * - 2, weight set with port 0 disabled
     - ``weight_sets`` (chip)
     - ``BENCH FAIL axis 4 at 316572.8 ns: got valid 1 value -2081, model
       valid 1 value -1874``
     - ``BENCH PASS``; "ports 0xe enabled: set 1 written at 315678.2 ns,
       first read by plane 2 at 316466.2 ns", and likewise for 0xc, 0x8 and
       0xf
   * - 4a, realignment after a missing marker
     - ``realign_missing`` (chip)
     - ``BENCH FAIL axis 6 at 280451.2 ns: got valid 0 value -327, model
       valid 0 value -900``; "realignment 0 put partition 1 89.6 ns from the
       nearest frame start"
     - ``BENCH PASS``; "0 of 20 realignments of partition 1 and 0 of 20 of
       partition 3 off the nearest frame start"
   * - 4b, realignment after a core clock stop
     - ``realign_overflow`` (chip, no watch)
     - ``BENCH FAIL core clock stop 1 of 9 cycles at 288393.6 ns moved
       partition 1 by -51.2 ns against partition 0``
     - ``BENCH PASS``; "0 partitions moved in 20 core clock stops"
   * - 5, weight memory during BIST
     - ``bist_busy`` (chip)
     - ``BENCH FAIL read of 0x0114 6.8 us after BIST_START gave 0x00000000
       error 0 with STATUS 0x00010400 read after it, expected the error bit
       and 0xDEAD0000``
     - ``BENCH PASS``; "3 accesses during BIST judged"
   * - 6, two samples of one channel close together
     - ``early_markers`` (chip)
     - ``BENCH FAIL spacing watch: samples of channel 0 reach partition 3 1
       cycles apart``; without the watch ``BENCH FAIL read of 0x4040 gave
       0xffffbe21, expected 0xffffbc22``
     - ``BENCH PASS``; "spacing watch: partition 0, 10440 samples, closest
       12 cycles, 0 faults", and likewise for partitions 1 to 3

The sign-off runs that hold these checks fail on release 1.2 as well:
``periods`` on fault 1, ``frame`` on fault 6 (and, without the watch, on the
coefficient read of 0x4040), ``weights`` on fault 2 and ``bist`` on fault 5.
``gaps_lock`` and ``state_writes`` fail there on the model's new half-turn
rule before they reach the new checks, so their own runs above show faults 3
and 7. On the repaired RTL all twelve runs of each bench pass with seeds 1
and 2.

Causes and repairs are in the commit message of b2d9951. The partition's
fault 1 check found that the faulty design also reported the dumps still in
the pipeline at a write as not good, which the specification never allowed;
the repair judges them as usual. For fault 6, holding the early marker's
sample in the FIFO was tried first in a simulation of the port alone, with
the ADC clock at 27 phases against the core clock and early markers at
positions 1 to 7: it overflowed the FIFO at position 1 in 2 of 27 phases
with no clock stop. Dropping the early marker with the samples up to the next
one never engaged the hold without a stop and kept every partition's samples
of one channel at least 12 cycles apart, and at least 8 when the FIFO drains
after a core clock stop.

Not covered: the partition's ``restart_dumps`` check pauses the samples at
the write offsets where a channel-0 sample would reach the ports between a
write's request and its completion, because the bench's model notes that
sample while the design notes none until the write completes (the interface's
Partition registers section). A channel whose phase step rounds to zero
(below about 6 LSB of amplitude at g = 12 and M = 16) can stay at In < 0 under
the new half-turn rule, where the old rule turned it; no rule can lock a loop
whose step is zero. The model's self-test checks the half turn only with
Qn = 0.

Checks 8 and 9 of the same revision, measured on the routed layouts of
commit 8324aa3:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``core_clk`` to ``spi_miso``
     - bounded at 40 ns without clock latency (24 ns after the output
       budget), where the 40 ns lead left 4.8 ns; the path takes 7.97 ns from
       the core clock's edge with its latency
     - lead of 80 ns, bound 54.4 ns with latency (38.4 ns after the output
       budget); slack +30.233 ns at the slow corner on the flow's extraction
   * - capacitance at the segment SRAM's ``A_DOUT`` pins
     - waived at every corner; the platform's Liberty states the limit as
       6.4e-14 in pF
     - the kit's Liberty at both levels and in both flows, waiver removed;
       sign-off's electrical check passes every mode and corner, the worst
       SRAM read-data pin 8.8 fF against 64 fF
