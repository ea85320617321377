Chip sign-off of release 1.2
============================

Run chip-signoff-6 is the chip's full sign-off in ``make signoff`` with
``--record``, started from a clean checkout of commit e92fd9e with
``build/`` empty (4 flow threads, 12 sign-off jobs), after the partition's
run part-signoff-8. The top was built from synthesis in the same run and
came out as layout 13 of run chip-r12-1, figure for figure. It gave
``SIGNOFF OPEN``: 29 checks passed, and the goals check is open only on the
die area, which ``signoff/pending`` lists with its cause. The goals of
release 1.0.1's slack pass. The run took 62 minutes, most of them in DRC.

.. code-block:: text

   PASS  slack        72 of 72 items passed, 64 s
   PASS  clocks       45 of 45 items passed, 93 s
   PASS  lvs          20 of 20 items passed, 2009 s
   PASS  ir           2 of 2 items passed, 3107 s
   PASS  mutants      2 of 2 items passed, 3598 s
   PASS  drc          3 of 3 items passed, 3685 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 7.7986e+06 (at most 7e+06) [open: ...]
   figures: ... power_mw=123.09 period_ns=6.4 setup_slack_ns=0.33576 hold_slack_ns=0.10561 ...
   SIGNOFF OPEN ecd_chip (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1.1 (chip-eco-signoff-3)
     - Release 1.2
   * - setup slack, slow corner
     - +0.172 ns
     - +0.336 ns
   * - hold slack, fast corner
     - +0.102 ns
     - +0.106 ns
   * - clock slew at the clock pins, typical corner
     - 79.3 ps
     - 64.7 ps
   * - drop at peak, typical corner, worse rail
     - 0.537% (VSS)
     - 0.327%
   * - power on the workload
     - 124.6 mW
     - 123.1 mW
   * - cells as synthesized, cell area as routed
     - 21,646, 492,827 um2
     - 21,680, 478,180 um2
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 17 of 20
   * - line and branch coverage
     - 95.4%, 93.3%
     - 95.4%, 93.3%

The seven survivors are 0, 7, 27 and 30 of all mutants and 92, 94 and 105
of the control mutants. ``make check-mutants`` answers each: 0, 27 and 105
by the reset register check, 7 by the idle watch, 30 and 94 by proofs that
no output sees them, and 92 by the partition bench's BIST test (run
mutants-1). The flow's final slack read +0.286 ns of setup and +0.104 ns of
hold, 50 ps below and 2 ps below sign-off's.

Not run or not checked: the kit's stricter antenna deck that
``signoff help closing`` gives was not run on this GDS, and the chip's own
abstract and timing models are held by ``make check-chip-views`` only.
