chip-signoff-12: full sign-off of the chip laid out at 79d17b6
==============================================================

Run chip-signoff-12 is the chip's full sign-off with ``--record``
(`signoff run signoff/ecd_chip.toml --record -j 12`) on the layout of
attempt 3 of run chip-r123-2, built with ``make chip handoff THREADS=4``
on the tree of 33ed6ec (the layout's inputs are those of 79d17b6), with the
partition as built in part-signoff-11. It was not a clean checkout: the
build folder held the partition and the stages of the earlier attempts. It
gave ``SIGNOFF OPEN`` in 52 minutes: 29 checks passed, and the goals check
is open only on the die area, which ``signoff/pending`` lists.

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 130 s
   PASS  bench        20 of 20 items passed, 792 s
   PASS  gatesim      24 of 24 items passed, 1139 s
   PASS  lvs          20 of 20 items passed, 1674 s
   PASS  mutants      2 of 2 items passed, 1857 s
   PASS  drc          3 of 3 items passed, 3128 s
   OPEN  goals        3 of 4 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ecd_chip (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - chip-signoff-9 (release 1.2.2)
     - This run
   * - setup slack, slow corner
     - +0.363 ns
     - +0.349 ns
   * - hold slack, fast corner
     - +0.108 ns
     - +0.103 ns
   * - drop at peak, typical corner, worse rail
     - 0.334%
     - 0.335%
   * - power on the workload
     - 125.15 mW
     - 125.36 mW
   * - cell area as routed
     - 484,428 um2
     - 497,590 um2
   * - mutants caught, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - line and branch coverage
     - 95.9%, 94.0%
     - 95.9%, 93.9%

The survivors are 0, 7, 27 and 30 of all mutants, as before, and 91, 93
and 110 of the control mutants. Control mutant 110 (the demodulator's
``break_delay[0]`` stuck at 1) is new in this draw, and no own test or
proof answers it yet.

The own checks of the release list ran on the same layout in three lists
beside and after this run, not through ``make signoff``. Every one that
ended passed: the idle power (6.67% at the typical corner, 6.69% at the
slow one), the survivor cases, the timed scan shift, the strict antenna
deck on the partition, the hand-off constraints, the proofs, clock slew,
equivalence of both levels, scan (chains of 2,123 to 2,125) and BIST on
both netlists, flat timing (+0.255 ns of setup at the slow corner and
+0.107 ns of hold at the fast one on the flow's extraction, +0.348 and
+0.098 ns on the sign-off command's), the flow's prediction of sign-off's
slack, both floorplans, the idle, reset and sample spacing simulations,
the TopMetal2 spacing, the chip views, the current density (40.2% of the
DC limit at worst), and the drop over both levels (0.566% on VDD at 1.25
times peak) with every supply pad's share, and the strict antenna deck on
the chip's GDS (no item in 31 rules). Two had not ended when this record
was written: the latency simulation (its first case gave 29 cycles against
33) and the canceller tap counts.
