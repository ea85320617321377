Chip sign-off of release 1.2.2
==============================

The chip's layout of commit c725747, built with ``make chip THREADS=4``
from the partition of release 1.2.1, was signed off in runs of the sign-off
command on one build rather than in one clean ``make signoff`` run, because
the chip's bench now takes 62 minutes to build and the layout changed late
(run chip-r122-1). Run chip-signoff-8 took every check but the bench,
mutants and coverage (``--only`` with the other 28 names, 10 jobs, 71
minutes); run chip-bench-1 took lock, design, bench, mutants and coverage on
the same commit (5 jobs). The lock check passed in both.

.. code-block:: text

   PASS  slack        72 of 72 items passed, 64 s
   PASS  electrical   28 of 28 items passed, 62 s
   PASS  power        8 of 8 items passed, 3614 s
   PASS  ir           2 of 2 items passed, 3669 s
   PASS  gatesim      24 of 24 items passed, 3679 s
   PASS  lvs          20 of 20 items passed, 3805 s
   PASS  drc          3 of 3 items passed, 4284 s
   ERROR goals        2 of 4 items passed, 0 s
         error bench_axis_rate_pct: this run measured no figure bench_axis_rate_pct; ...
         fail die_area_um2: 7.7986e+06 (at most 7e+06) [open: ...]
   figures: synth_cells=21971 ... cell_area_um2=4.8443e+05 ... power_mw=125.15 period_ns=6.4 setup_slack_ns=0.3634 hold_slack_ns=0.10789 ...
   SIGNOFF FAIL ecd_chip (not signed off): 26 passed; failed: goals; not applicable: faults; not run: bench, coverage, mutants, frozen, rebuilt, record

26 checks passed. The goals check failed on two items: the die area, which
``signoff/pending`` lists with its cause, and the bench's axis rate, which
this run did not measure since its bench was left to chip-bench-1. The
goals of release 1.0.1's slack pass (+0.363 ns against +0.236 ns, +0.108
ns against +0.083 ns).

Run chip-bench-1 (the same commit, 127 minutes, most of them in building
the mutated bench) passed lock, design, bench (20 of 20, axis rate 100%),
coverage (lines 95.9%, branches 94.0%) and mutants (26 of 30 and 17 of 20).
Its survivors are 0, 7, 27 and 30 of all mutants, as in release 1.2.1, and
91, 93 and 104 of the control mutants, which are 92, 94 and 105 of release
1.2.1 (the same lines) under new numbers; ``make check-mutants`` answers
them under their old names and passed.

.. code-block:: text

   PASS  bench        20 of 20 items passed, 3723 s
   PASS  coverage     3 of 3 items passed, 3724 s
   PASS  mutants      2 of 2 items passed, 7599 s
   SIGNOFF PARTIAL ecd_chip (not signed off): 5 passed; not run: gatesim, size, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1 (chip-signoff-7)
     - Release 1.2.2
   * - setup slack, slow corner
     - +0.356 ns
     - +0.363 ns
   * - hold slack, fast corner
     - +0.109 ns
     - +0.108 ns
   * - drop at peak, typical corner, worse rail
     - 0.334%
     - 0.334%
   * - power on the workload
     - 125.3 mW
     - 125.2 mW
   * - cells as synthesized, cell area as routed
     - 21,930, 489,266 um2
     - 21,971, 484,430 um2
   * - mutants caught, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - line and branch coverage
     - 95.8%, 93.9%
     - 95.9%, 94.0%

Separately, a run of drc and lvs alone on the same layout (4 jobs) passed
both (drc 0 violations), and a run of slack and electrical alone gave the
slack above, which ``make check-flow-prediction`` compares with the flow's
(+0.310 and +0.111 ns, 53 ps below and 3 ps above).

The own checks of the release list ran on the same build. The checks of
the RTL, the benches and the partition (check-mutants, sim-taps,
check-proofs, sim-latency, eq-part, sim-scan-part, sim-bist-part,
check-part-floorplan, sim-xcheck, sim-idle, sim-sample-spacing,
sim-reset-registers) passed in a run on the chip layout before its clock
fix, which check-clock-slew failed there (255.4 ps at the weight SRAM's
clock pins). The chip's layout checks (check-idle-power, sim-scan-timed,
check-handoff-sdc, check-clock-slew, eq-chip, sim-scan-chip, sim-bist-chip,
check-flat-timing, check-chip-floorplan, check-slack, check-tm2-spacing,
report-weight-sram, check-chip-views) passed in a second run on the final
layout, report-ir-worst and check-current-density in a third, and
check-flow-prediction, check-flat-timing-signoff and report-ir by hand on
the sign-off runs above. report-ir failed once in the third run, because
chip-signoff-8 had not yet written its report.

Not run or not checked: no clean ``make signoff`` run of this release, so
the partition's sign-off is release 1.2.1's run part-signoff-9, whose
inputs this release leaves unchanged; the kit's stricter antenna deck that
``signoff help closing`` gives was not run on this GDS; the chip's own
abstract and timing models are held by ``make check-chip-views`` only.
