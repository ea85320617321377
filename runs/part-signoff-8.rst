Partition sign-off of release 1.2
=================================

Run part-signoff-8 is the partition's full sign-off in ``make signoff`` with
``--record``, started from a clean checkout of commit e92fd9e with
``build/`` empty (4 flow threads, 12 sign-off jobs). It gave
``SIGNOFF PASS``: 29 checks passed, and frozen, rebuilt, levels, faults and
record had nothing to judge. The run took 11 minutes.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 341 s
   PASS  mutants      2 of 2 items passed, 494 s
           note: survivor 28 (all): rtl/part/ecd_canceller.sv:307: u_canceller.override_pending stuck at 0
           note: survivor 95 (control): rtl/part/ecd_part_cfg.sv:338: u_cfg.temperature_read_grant stuck at 1
   PASS  drc          3 of 3 items passed, 602 s
   PASS  rtl          7 of 7 items passed, 654 s
   SIGNOFF PASS ecd_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release 1.2 rebuilds the partition from the same RTL and scripts, and its
layout is that of release 1.0.1. Its bench's BIST test now also checks that
the period bits fall two cycles after a BIST start, which catches chip
mutant 92 (run mutants-1). Every figure equals part-signoff-7's: setup
+0.270 ns, hold +0.087 ns, 29 of 30 and 19 of 20 mutants caught, line and
branch coverage 96.6% and 94.5%, 26.30 mW on the workload and 427,516 um2
of cells. Survivor 28 is answered by the proof ``canceller_held`` and
survivor 95 by ``make sim-idle``, both in ``make check-mutants``.
