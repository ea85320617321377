Release notes
=============

Release 1.0.1
-------------

Release 1.0.1 is commit f52a5f8. Its layouts and figures come from one
``make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=6`` run on a
clean checkout of that commit with ``build/`` empty. Later commits of the
release add only documents and run records.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off run
     - Verdict
   * - ``ecd_part``
     - part-signoff-5
     - ``SIGNOFF PASS``, 29 checks passed
   * - ``ecd_chip``
     - chip-signoff-5
     - ``SIGNOFF OPEN``, 29 checks passed, the outline goal open

The partition is signed off. The chip passes every check of the sign-off
command but its outline goal, so the design is not signed off as a whole.
The project's own checks in the same run pass: floorplan and scan targets,
flat timing of both levels at every corner on both extractions, static drop
and current density at 1.25 times peak at the typical corner and over every
corner, the TopMetal2 spacing rule, the idle ratio at the typical and slow
corners, the idle clock and SRAM watch, the reset registers, scan shift
(with and without the layout's delays) and BIST on the final netlists, the
reset check in four states, equivalence of both levels, the canceller test
at every tap count, the mutant proofs, the hand-off constraints and the
latency cases. The run took 112 minutes.

What changed since release 1.0:

- The weight SRAM is clocked 0.36 ns ahead of its read registers, so its
  read path no longer sets the chip's setup margin, and the timing ECO
  repairs setup to 0.15 ns. The flat timing in CI fails under 0.1 ns of
  setup slack at the slow corner.
- The chip bench has a reference run and a planes run, which catch the two
  surviving mutants that the pins can show. ``make sim-idle`` checks that no
  gated clock runs and no SRAM is enabled while the design idles, and
  ``make sim-reset-registers`` that every register at the partition ports
  is known after a chip reset. Three more mutant proofs are in
  ``make check-proofs``.
- ``make handoff`` writes each mode's constraints of both levels so that
  they read alone, and ``make check-handoff-sdc`` times them against the
  project's.
- ``make report-ir-worst`` analyses drop and current density at every
  corner and at a bound that carries the fast corner's current in the metal
  at 125 C.
- CI runs its steps in three lanes side by side.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.0.1
   * - Chip setup slack, slow corner (sign-off)
     - +0.028 ns
     - +0.237 ns
   * - Chip hold slack, fast corner (sign-off)
     - +0.096 ns
     - +0.084 ns
   * - Partition setup and hold slack (sign-off)
     - +0.270 ns, +0.087 ns
     - +0.270 ns, +0.087 ns
   * - Flat timing, setup at the slow corner (flow's extraction)
     - +0.030 ns
     - +0.166 ns
   * - Chip mutants caught
     - 26 of 30, 16 of 20
     - 27 of 30, 17 of 20
   * - Static drop at 1.25 times peak, both levels, VDD
     - 1.027% (typical corner)
     - 1.027% (typical), 1.427% (slow corner), 1.402% (bound)
   * - Worst current density at 1.25 times peak
     - 22.7% of the limit (typical)
     - 22.6% of the limit (typical), 25.1% at the bound
   * - CI wall time on a clean clone
     - about 53 minutes
     - 19 minutes 25 seconds

Release 1.0
-----------

Release 1.0 is commit aad8308. Its layouts and figures come from one
``make signoff SIGNOFF_FLAGS=--record`` run on a clean checkout of that
commit with ``build/`` empty. Later commits of the release add only
documents and run records.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off run
     - Verdict
   * - ``ecd_part``
     - part-signoff-4
     - ``SIGNOFF PASS``, 29 checks passed
   * - ``ecd_chip``
     - chip-signoff-4
     - ``SIGNOFF OPEN``, 29 checks passed, the outline goal open

The partition is signed off. The chip passes every check of the sign-off
command but its outline goal, so the design is not signed off as a whole.
The project's own checks in the same run pass: floorplan and scan targets,
flat timing of both levels at every corner on both extractions, static drop
and current density at 1.25 times peak, the TopMetal2 spacing rule, the idle
ratio at the typical and slow corners, scan shift (with and without the
layout's delays) and BIST on the final netlists, the reset check in four
states, equivalence of both levels, the canceller test at every tap count,
the mutant proofs and the latency cases.

What changed since the last signed-off layouts (part-signoff-3 and
chip-signoff-3):

- Every partition aligns its frame count to a common period reference from
  the top, so the 33-cycle latency bound holds after a lone partition reset,
  ports enabled in any order and dropped frames. The partition has four new
  outputs and four new inputs.
- The canceller's update step is scaled by the tap count, so every count
  from 2 to 10 meets its residual bound.
- The rows run under the core ring, the partition is 911.04 um wide, and
  both levels hold their utilization targets on routed cells.
- The die is 2,792.6 um square, the smallest that the kit's seal-ring and
  pad rules allow around a 27-pad side.
- The top's scan segments are stitched by clock branch with lockup latches,
  and a timing ECO on the extracted routes ends the chip's flow.
- ``make handoff`` builds GDS, LEF, Liberty and SPEF for each corner, the
  netlist and the SDC of every mode for both levels, with a manifest.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Best figure
     - Cause
   * - Die area (``ecd_chip:goals:die_area_um2``)
     - 7.80 mm2 against under 7 mm2
     - The north side holds ADC port 0, the output bus and a supply pair, 27
       pads, and a side of 25 pads is the most that under 7 mm2 allows.

The known weaknesses of the release are listed in the README.
