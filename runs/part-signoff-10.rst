Partition sign-off in the release run of release 1.2.2
======================================================

Run part-signoff-10 is the partition's full sign-off in ``make signoff``
with ``--record``, started from a clean checkout of commit f257f69 with
``build/`` empty (4 flow threads, 12 sign-off jobs). That commit holds the
design, benches, constraints and flow of release 1.2.2 (c725747) and
changes only documents. The partition's layout came out equal to that of
release 1.2.1 (the same DEF), as its inputs are unchanged. It gave
``SIGNOFF PASS``: 29 checks passed, the lock check among them, since this
checkout has ``../shared/lock`` beside it. The run took 11 minutes.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 541 s
           note: survivor 29 (all): rtl/part/ecd_canceller.sv:307: u_canceller.override_pending stuck at 0
           note: survivor 95 (control): rtl/part/ecd_part_cfg.sv:338: u_cfg.temperature_read_grant stuck at 1
   PASS  drc          3 of 3 items passed, 594 s
   PASS  rtl          7 of 7 items passed, 675 s
   SIGNOFF PASS ecd_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1 (part-signoff-9)
     - This run
   * - setup slack, slow corner
     - +0.415 ns
     - +0.415 ns
   * - hold slack, fast corner
     - +0.098 ns
     - +0.098 ns
   * - cells as synthesized, cell area as routed
     - 23,138, 427,469 um2
     - 23,138, 427,469 um2
   * - power on the workload
     - 26.76 mW
     - 26.76 mW
   * - drop at peak, typical corner
     - 0.118%
     - 0.118%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - line and branch coverage
     - 96.6%, 94.6%
     - 96.6%, 94.6%

The survivors are those of release 1.2.1, which ``make check-mutants``
answers as in run mutants-1.
