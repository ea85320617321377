Partition sign-off of release 1.0.1
===================================

Run part-signoff-5 is the partition's full sign-off in ``make signoff`` with
``--record``, started from a clean checkout of commit f52a5f8 with ``build/``
empty (4 flow threads, 6 sign-off jobs). It gave ``SIGNOFF PASS``: 29 checks
passed, and frozen, rebuilt, levels, faults and record had nothing to judge
(the run wrote its figures to ``runs/signoff.csv``).

.. code-block:: text

   PASS  slack        63 of 63 items passed, 714 s
   PASS  gatesim      24 of 24 items passed, 887 s
   PASS  ir           2 of 2 items passed, 904 s
   PASS  mutants      2 of 2 items passed, 936 s
           note: survivor 28 (all): rtl/part/ecd_canceller.sv:307: u_canceller.override_pending stuck at 0
           note: survivor 95 (control): rtl/part/ecd_part_cfg.sv:338: u_cfg.temperature_read_grant stuck at 1
   PASS  drc          3 of 3 items passed, 987 s
   PASS  rtl          7 of 7 items passed, 1029 s
   SIGNOFF PASS ecd_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The partition's RTL and layout scripts did not change since release 1.0, and
its routed layout is the same (the DEF is identical). Its testbench gained
an idle window of 64 cycles at the end of each run, which ``make sim-idle``
judges, so the workload's power moved by 0.1 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - part-signoff-4
     - part-signoff-5
   * - Setup slack, slow corner
     - +0.270 ns
     - +0.270 ns
   * - Hold slack, fast corner
     - +0.087 ns
     - +0.087 ns
   * - Cells as synthesized, placed
     - 23,010, 27,022
     - 23,010, 27,022
   * - Power on the workload, typical corner
     - 26.39 mW
     - 26.30 mW
   * - Static drop at peak, VDD
     - 0.126%
     - 0.125%
   * - Line and branch coverage
     - 96.6%, 94.5%
     - 96.6%, 94.5%
   * - Mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The two survivors are answered outside the sign-off bench: the canceller's
held-write flag is proved to change no output (``make check-proofs``), and
the temperature table's read grant held on is seen by ``make sim-idle``,
which finds gated clock edges and SRAM enables in the partition's idle
window. The sign-off bench may not reach inside the design, so it cannot
see either.
