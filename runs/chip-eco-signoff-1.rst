Chip sign-off of release 1.1, the ECO's layout
==============================================

Run chip-eco-signoff-1 is the full sign-off of ``signoff/ecd_chip_eco.toml``
(``ecd_chip-eco``) in ``make signoff`` with ``--record``, started from a
clean checkout of commit 1930aee with ``build/`` empty (4 flow threads, 12
sign-off jobs). The make run rebuilt both released levels, the ECO and its
GDS, and signed off the partition first (part-signoff-6). It gave
``SIGNOFF OPEN``: 30 checks passed, and only the outline goal fails, the
released die of 7.80 mm2 against under 7 mm2, listed in
``signoff/pending`` as ``ecd_chip-eco:goals:die_area_um2``.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 120 s
   PASS  clocks       45 of 45 items passed, 104 s
   PASS  bench        20 of 20 items passed, 2372 s
   PASS  lvs          20 of 20 items passed, 2870 s
   PASS  mutants      2 of 2 items passed, 2992 s
   PASS  drc          3 of 3 items passed, 3300 s
   OPEN  goals        7 of 8 items passed, 0 s
           fail die_area_um2: 7.7986e+06 (at most 7e+06) [open: ...]
   SIGNOFF OPEN ecd_chip-eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record

The ECO's own targets, from ``signoff/ecd_chip_eco.toml``:

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Release 1.0.1 (chip-signoff-5)
     - This run
   * - cells added
     - at most 1,600
     - n/a
     - 1,465
   * - cells removed
     - at most 60
     - n/a
     - 53
   * - cells moved
     - at most 20
     - n/a
     - 11 (34 resized)
   * - nets rerouted
     - at most 7,500
     - n/a
     - 6,624
   * - setup slack, slow corner
     - at least 0.236 ns
     - +0.237 ns
     - +0.273 ns
   * - hold slack, fast corner
     - at least 0.083 ns
     - +0.084 ns
     - +0.086 ns
   * - pins, port order, outline, placement
     - unchanged but the listed cells
     - n/a
     - unchanged (``frozen``, 6 of 6)

Other figures against release 1.0.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - This run
   * - clock slew
     - 60.8 ps
     - 110.7 ps (the new leaves, limit 150 ps)
   * - mutants caught, all and control
     - 27 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - line and branch coverage
     - 95.0%, 92.9%
     - 95.4%, 93.3%
   * - power on the workload
     - 122.9 mW
     - 125.1 mW
   * - top's static drop at peak, typical corner
     - 0.696% (VDD, the worse rail)
     - 0.724% (worse rail)
   * - synthesized and routed cells of the top
     - 21,031 and 26,358
     - 21,646 and 27,770
   * - cell area
     - 470,017 um2
     - 487,478 um2

The mutants are drawn from the changed RTL, so the sample differs from
release 1.0.1's. Seven survive: 7, 27, 30 and 31 of all, 90, 92 and 94 of
control logic. Two lie in the new relation logic and have no test that
catches them yet: 31 (the near flags without a reset) and 90 (the
reference choice with its priority broken, so that several references are
sent at once). They are listed as weaknesses in the README. The other five lie in
released logic. The proofs and simulations that release 1.0.1 matched to
its own survivors were not matched to these.

The make run then stopped in the project's own checks: the current density
check read ``build/signoff/ecd_chip``, the released chip's sign-off folder,
which release 1.1's ``make signoff`` no longer writes. Commit 6245fef points
the drop, current density and TopMetal2 checks at the ECO'd chip's run and
GDS, and the own checks, the ECO's checks, the flat timing on the sign-off
command's extraction and the latency cases were run from the same build on
that commit (``make own-checks-release``, ``make eco-checks``), with their
logs in ``build/handoff/reports``. The sign-off runs were not repeated.

Every own check passed but one. ``make report-ir-worst`` fails at the slow
corner: the top's VDD drop at 1.25 times peak reads 1.258% against its share
of 1.25%, while both levels add to 1.475% against the 2% limit (1.447% at
the bound). Its worst terminal is a clock leaf of the ECO in the spine,
756 um from the south VDD pad. It stands in ``signoff/pending``, as does the
top's utilization after the ECO, 66.7% of its rows against 64%, which no
script of the project judges on the ECO's layout. Because
``report-ir-worst`` stopped ``make own-checks-release``, the hand-off
constraint check that follows it in the list was run alone afterwards.

.. code-block:: text

   Both levels added, at 1.25 x peak, against 2% per rail
   net   ecd_part %  ecd_chip %   sum % limit %
   VDD        0.218       1.258   1.475   2.000
   VSS        0.077       0.924   1.001   2.000
   OVER: ecd_chip VDD drops 1.258% at 1.25 x peak, over its 1.250%

