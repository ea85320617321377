Chip sign-off in the release run of release 1.2.2
=================================================

Run chip-signoff-9 is the chip's full sign-off in ``make signoff`` with
``--record``, after the partition's run part-signoff-10, from a clean
checkout of commit f257f69 with ``build/`` empty (4 flow threads, 12
sign-off jobs). That commit holds the design, benches, constraints and flow
of release 1.2.2 (c725747) and changes only documents. Both levels were
built from synthesis in the same run, and the chip's layout came out equal
to the one of runs chip-signoff-8 and chip-bench-1 (the same DEF). It gave
``SIGNOFF OPEN``: 29 checks passed, the lock check among them, and the
goals check is open only on the die area, which ``signoff/pending`` lists
with its cause. The run took 127 minutes, most of them in the bench's
build, the gate-level simulations and the mutants.

.. code-block:: text

   PASS  bench        20 of 20 items passed, 3974 s
   PASS  gatesim      24 of 24 items passed, 7160 s
   PASS  drc          3 of 3 items passed, 7340 s
   PASS  ir           2 of 2 items passed, 7476 s
   PASS  mutants      2 of 2 items passed, 7638 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 7.7986e+06 (at most 7e+06) [open: ...]
   SIGNOFF OPEN ecd_chip (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - chip-signoff-8 and chip-bench-1
     - This run
   * - setup slack, slow corner
     - +0.363 ns
     - +0.363 ns
   * - hold slack, fast corner
     - +0.108 ns
     - +0.108 ns
   * - drop at peak, typical corner, worse rail
     - 0.334%
     - 0.334%
   * - power on the workload
     - 125.15 mW
     - 125.15 mW
   * - cells as synthesized, cell area as routed
     - 21,971, 484,428 um2
     - 21,971, 484,428 um2
   * - mutants caught, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - line and branch coverage
     - 95.9%, 94.0%
     - 95.9%, 94.0%

The goals check also measured the bench's axis rate (100%), which
chip-signoff-8 had left to chip-bench-1. The survivors are those of
chip-bench-1: 0, 7, 27 and 30 of all mutants and 91, 93 and 104 of the
control mutants, which ``make check-mutants`` answers as in run mutants-1.

The own checks of the release list then ran three side by side on the same
build, and all 30 passed (``check-chip-views`` under its ``tool:`` row):

.. code-block:: text

   own: check-idle-power         PASS (680 s)
   own: check-mutants            PASS (1002 s)
   own: sim-latency              PASS (302 s)
   own: check-flat-timing-signoff PASS (17 s)
   own: check-chip-views         PASS, while signoff/pending still lists chip-views (1 s)
   own: PASS: every check passed or is listed in signoff/pending
   real	167m7.633s

Their figures equal those of chip-signoff-8: idle power 6.63% of peak at
the typical corner and 6.65% at the slow corner, flat timing +0.284 ns of
setup and +0.098 ns of hold on the sign-off command's extraction, the
flow's final slack 53 ps of setup below and 3 ps of hold above sign-off's,
and a worst latency of 29 cycles in the tie_walk case.

Not run or not checked: the kit's stricter antenna deck is not part of this
run; it was run by hand on this run's GDS (run antenna-1). The chip's own
abstract and timing models are held by ``make check-chip-views`` only.
