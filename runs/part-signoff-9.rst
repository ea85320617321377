Partition sign-off of release 1.2.1
===================================

Run part-signoff-9 is the partition's full sign-off in ``make signoff`` with
``--record``, started from a clean checkout of commit ffcedd2 with
``build/`` empty (4 flow threads, 12 sign-off jobs). It gave
``SIGNOFF PASS``: 28 checks passed, and lock, frozen, rebuilt, levels,
faults and record had nothing to judge. The lock check found no
``../shared/lock`` beside that checkout; it passes in CI, which has it. The
run took 11 minutes.

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 301 s
   PASS  slack        63 of 63 items passed, 301 s
   PASS  bench        15 of 15 items passed, 305 s
   PASS  mutants      2 of 2 items passed, 572 s
           note: survivor 29 (all): rtl/part/ecd_canceller.sv:307: u_canceller.override_pending stuck at 0
           note: survivor 95 (control): rtl/part/ecd_part_cfg.sv:338: u_cfg.temperature_read_grant stuck at 1
   PASS  drc          3 of 3 items passed, 655 s
   PASS  rtl          7 of 7 items passed, 688 s
   figures: ... synth_cells=23138 ... cell_area_um2=4.2747e+05 ... power_mw=26.763 period_ns=6.4 setup_slack_ns=0.41468 hold_slack_ns=0.097695 ...
   SIGNOFF PASS ecd_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (part-signoff-8)
     - Release 1.2.1
   * - setup slack, slow corner
     - +0.270 ns
     - +0.415 ns
   * - hold slack, fast corner
     - +0.087 ns
     - +0.098 ns
   * - cells as synthesized, cell area as routed
     - 23,010, 427,516 um2
     - 23,138, 427,469 um2
   * - power on the workload
     - 26.30 mW
     - 26.76 mW
   * - drop at peak, typical corner
     - 0.125%
     - 0.118%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - line and branch coverage
     - 96.6%, 94.5%
     - 96.6%, 94.6%

The electrical check now holds the segment SRAM's read-data pins to the
kit's 64 fF at every mode and corner, with no waiver, and finds no pin over
its limit. The survivors are the same two mutants as before under a new
number (29 for 28): ``make check-mutants`` answers 29 by the proof
``canceller_held`` and 95 by ``make sim-idle``. The flow's final slack read
+0.347 ns of setup and +0.120 ns of hold (run part-route-2).
