Chip sign-off of release 1.1.1, the ECO's layout
================================================

Run chip-eco-signoff-3 is the full sign-off of ``signoff/ecd_chip_eco.toml``
(``ecd_chip-eco``) in ``make signoff SIGNOFF_FLAGS=--record THREADS=4
SIGNOFF_JOBS=12``, started from a clean checkout of commit 85b28c6 with
``build/`` empty. The make run rebuilt both released levels, the ECO and its
GDS, and signed off the partition first (part-signoff-7). It gave
``SIGNOFF OPEN``: 30 checks passed, and two goals fail, both listed in
``signoff/pending``: the released die of 7.80 mm2 against under 7 mm2, and
the ECO's own setup goal.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 166 s
   PASS  clocks       45 of 45 items passed, 1420 s
   PASS  lvs          20 of 20 items passed, 1873 s
   PASS  bench        20 of 20 items passed, 2878 s
   PASS  mutants      2 of 2 items passed, 3438 s
   PASS  drc          3 of 3 items passed, 3635 s
   OPEN  goals        6 of 8 items passed, 0 s
           fail die_area_um2: 7.7986e+06 (at most 7e+06) [open: ...]
           fail setup_slack_ns: 0.17245 (at least 0.236) [open: ...]
   SIGNOFF OPEN ecd_chip-eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record

The ECO's own targets, from ``signoff/ecd_chip_eco.toml``:

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Release 1.1 (chip-eco-signoff-1)
     - This run
   * - cells added
     - at most 1,800 (1,600 in release 1.1)
     - 1,465
     - 1,695
   * - cells removed
     - at most 60
     - 53
     - 53
   * - cells moved
     - at most 20
     - 11 (34 resized)
     - 19 (43 resized)
   * - nets rerouted
     - at most 8,000 (7,500 in release 1.1)
     - 6,624
     - 7,580
   * - setup slack, slow corner
     - at least 0.236 ns
     - +0.273 ns
     - +0.172 ns, open
   * - hold slack, fast corner
     - at least 0.083 ns
     - +0.086 ns
     - +0.102 ns
   * - pins, port order, outline, placement
     - unchanged but the listed cells
     - unchanged
     - unchanged (``frozen``, 6 of 6)

Other figures against release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This run
   * - clock slew
     - 110.7 ps
     - 79.3 ps (the new registers legalized before their leaves are grouped)
   * - mutants caught, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 18 of 20 (mutant 90 caught by the choice scenario)
   * - line and branch coverage
     - 95.4%, 93.3%
     - 95.4%, 93.3%
   * - power on the workload
     - 125.1 mW
     - 124.6 mW
   * - static drop at peak, typical corner
     - 0.724% of VDD
     - 0.476% of VDD, 0.537% of VSS
   * - placed cells, cell area
     - 27,770, 487,478 um2
     - 28,000, 492,827 um2

The survivors are 7, 27, 30 and 31 of all mutants and 92 and 94 of the
control sample, each answered on the changed RTL by ``make
check-eco-mutants`` (run mutants-eco-1), which passed in the same make run.
The setup goal stays open with the cause that run chip-eco-2 gives. The
chip's own abstract and timing models are not judged by this run, since no
level places the chip; ``make check-chip-views`` stands in.

The make run then ran the project's own checks on the ECO'd chip, three side
by side, and ended with one verdict line each (``build/handoff/reports``):
all 28 passed or stand in ``signoff/pending``.

.. code-block:: text

   own: check-idle-power         PASS (887 s)
   own: check-eco-mutants        PASS (130 s)
   own: sim-scan-timed           PASS (552 s)
   own: report-ir-worst          PASS (130 s)
   own: eq-chip-eco              PASS (14 s)
   own: sim-scan-eco             PASS (30 s)
   own: check-flat-timing-signoff PASS (25 s)
   own: check-chip-floorplan     FAIL listed in signoff/pending under key eco-utilization (1 s)
   own: check-chip-views         PASS, while signoff/pending still lists chip-views (1 s)
   own: PASS: every check passed or is listed in signoff/pending

The floorplan check reads 67.4% of the top's rows (492,827 of 730,858 um2)
against 64% +- 2 on the ECO's layout. The drop over corners at 1.25 times
peak is at most 1.045% of VDD over both levels (slow corner), and the top's
own at most 0.934% (VSS, slow) against its share of 1.25%. The idle ratio is
8.05% at the typical corner and 8.08% at the slow one. The scan chains hold
2,110 or 2,111 flops, shifted on the netlist and with the layout's delays at
both corners. Flat timing reads +0.179 and +0.090 ns on the flow's
extraction and +0.172 and +0.088 ns on the sign-off command's. The whole
make run took 99 minutes.
