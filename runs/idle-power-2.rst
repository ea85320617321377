Idle power of the release
=========================

Run idle-power-2 is ``make check-idle-power`` in the release run (commit
aad8308, the layouts of part-signoff-4 and chip-signoff-4). It reports the
standard cells with their clock trees, SRAMs and pads left out, at the
typical and the slow corner. Idle is the chip bench's idle test (ports
disabled, SPI polling a status register), with the partitions' clocks seen
to stand still at the root gates. Peak is the chip's own workload on the
four routed partition netlists, which now stands in for the partition
testbench's workload of idle-power-1.

.. code-block:: text

   typical corner (1.20 V, 25 C), in mW
     level                 idle      peak
     chip top            6.5750   20.3999
     u_core.u_part0      0.0054   19.7484
     u_core.u_part1      0.0054   17.4486
     u_core.u_part2      0.0054   19.7894
     u_core.u_part3      0.0054   19.0608
   typ: idle 6.5965 mW, peak 96.4470 mW, ratio 6.84%
   slow: idle 5.3714 mW, peak 78.1067 mW, ratio 6.88%
   PASS: idle standard-cell power is within 15% of peak: 6.84% at the typ corner and 6.88% at the slow corner

.. list-table::
   :header-rows: 1

   * - Figure
     - idle-power-1
     - idle-power-2
   * - Peak workload
     - partition testbench
     - chip workload
   * - Ratio, typical corner
     - 5.65%
     - 6.84%
   * - Ratio, slow corner
     - not run
     - 6.88%

A partition draws 17 to 20 mW on the chip's workload against 25.3 mW on its
own testbench's, whose carrier period is 64 samples against the chip's 16,
so the chip's workload gives the lower peak and the higher ratio. The
partition testbench's peak would give 5.43%.

Not measured: glitch power, since activity comes from a run without cell
delays, and the configuration toggles at the partitions' pins at idle,
which the partitions' leakage-only figure leaves out. The fast corner was
not run. Each run of the chip's workload on the four partition netlists
takes about 10 minutes on one thread.
