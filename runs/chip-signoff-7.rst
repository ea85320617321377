Chip sign-off of release 1.2.1
==============================

Run chip-signoff-7 is the chip's full sign-off in ``make signoff`` with
``--record``, started from a clean checkout of commit ffcedd2 with
``build/`` empty (4 flow threads, 12 sign-off jobs), after the partition's
run part-signoff-9. Both levels were built from synthesis in the same run.
It gave ``SIGNOFF OPEN``: 28 checks passed, and the goals check is open only
on the die area, which ``signoff/pending`` lists with its cause. The goals
of release 1.0.1's slack pass. The lock check found no ``../shared/lock``
beside that checkout; it passes in CI. The run took 92 minutes, beside a CI
run of the same tree (run ci-5), most of them in the bench's build, DRC and
mutants.

.. code-block:: text

   PASS  slack        72 of 72 items passed, 68 s
   PASS  sdc          34 of 34 items passed, 106 s
   PASS  exceptions   3 of 3 items passed, 107 s
   PASS  bench        20 of 20 items passed, 2624 s
   PASS  lvs          20 of 20 items passed, 2813 s
   PASS  ir           2 of 2 items passed, 5046 s
   PASS  drc          3 of 3 items passed, 5368 s
   PASS  mutants      2 of 2 items passed, 5498 s
   figures: ... synth_cells=21930 ... cell_area_um2=4.8927e+05 ... power_mw=125.35 period_ns=6.4 setup_slack_ns=0.35551 hold_slack_ns=0.10896 ...
   SIGNOFF OPEN ecd_chip (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (chip-signoff-6)
     - Release 1.2.1
   * - setup slack, slow corner
     - +0.336 ns
     - +0.356 ns
   * - hold slack, fast corner
     - +0.106 ns
     - +0.109 ns
   * - drop at peak, typical corner, worse rail
     - 0.327%
     - 0.334%
   * - power on the workload
     - 123.1 mW
     - 125.3 mW
   * - cells as synthesized, cell area as routed
     - 21,680, 478,180 um2
     - 21,930, 489,266 um2
   * - mutants caught, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - line and branch coverage
     - 95.4%, 93.3%
     - 95.8%, 93.9%

The seven survivors are those of release 1.2, under the same numbers: 0, 7,
27 and 30 of all mutants and 92, 94 and 105 of the control mutants, which
``make check-mutants`` answers as in run mutants-1. The exceptions check
accepts the new bound from ``core_clk`` to ``spi_miso``, which keeps its
clock latency, and the slack check times it; on the flow's extraction of
this layout the path takes 7.63 ns of its 38.4 ns. The electrical check holds the weight SRAM's
read-data pins to the kit's 64 fF. The flow's final slack read +0.302 ns of
setup and +0.114 ns of hold.

Not run or not checked: the kit's stricter antenna deck that
``signoff help closing`` gives was not run on this GDS, and the chip's own
abstract and timing models are held by ``make check-chip-views`` only.
