Release notes
=============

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
