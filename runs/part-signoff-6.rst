Partition sign-off of release 1.1
=================================

Run part-signoff-6 is the partition's full sign-off in ``make signoff`` with
``--record``, started from a clean checkout of commit 1930aee with ``build/``
empty (4 flow threads, 12 sign-off jobs). It gave ``SIGNOFF PASS``: 29
checks passed, and frozen, rebuilt, levels, faults and record had nothing
to judge. The run took 12 minutes with 12 jobs, against 17 with 6.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 468 s
           note: survivor 28 (all): rtl/part/ecd_canceller.sv:307: u_canceller.override_pending stuck at 0
           note: survivor 95 (control): rtl/part/ecd_part_cfg.sv:338: u_cfg.temperature_read_grant stuck at 1
   PASS  rtl          7 of 7 items passed, 628 s
   PASS  drc          3 of 3 items passed, 690 s
   SIGNOFF PASS ecd_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ECO of release 1.1 does not touch the partition, and its routed layout
is that of release 1.0.1 (the DEF is identical to part-signoff-5's). Every
figure equals that run's: setup +0.270 ns, hold +0.087 ns, 29 of 30 and 19
of 20 mutants caught (survivors 28 and 95, both covered by
``make check-proofs`` and ``make sim-idle``), line and branch coverage
96.6% and 94.5%, 26.30 mW on the workload, 27,022 routed cells and
427,516 um2.
