Partition sign-off of release 1.1.1
===================================

Run part-signoff-7 is the partition's full sign-off in ``make signoff`` with
``--record``, started from a clean checkout of commit 85b28c6 with
``build/`` empty (4 flow threads, 12 sign-off jobs). It gave
``SIGNOFF PASS``: 29 checks passed, and frozen, rebuilt, levels, faults and
record had nothing to judge. The run took 11 minutes.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 566 s
           note: survivor 28 (all): rtl/part/ecd_canceller.sv:307: u_canceller.override_pending stuck at 0
           note: survivor 95 (control): rtl/part/ecd_part_cfg.sv:338: u_cfg.temperature_read_grant stuck at 1
   PASS  drc          3 of 3 items passed, 630 s
   PASS  rtl          7 of 7 items passed, 661 s
   SIGNOFF PASS ecd_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The first release run of 1.1.1 (run chip-eco-signoff-2, commit 6e7b7f5)
gave the same verdict and figures for the partition.

Release 1.1.1 does not touch the partition, and its routed layout is that
of release 1.0.1. Every figure equals part-signoff-6's: setup +0.270 ns,
hold +0.087 ns, 29 of 30 and 19 of 20 mutants caught, 26.30 mW on the
workload and 427,516 um2 of cells. Survivor 28 is answered by the proof
``canceller_held`` and survivor 95 by ``make sim-idle`` (run
mutants-eco-1, where both fail on the mutant or prove it unseen on the
changed tree too).
