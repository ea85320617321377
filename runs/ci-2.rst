CI with the chip's ECO
======================

Release 1.1 adds five steps to CI. The flow lane starts an ECO lane once the
released chip is routed: the ECO through detailed routing (``make
eco-route``), its equivalence with the changed RTL (``make eq-chip-eco``)
and the sign-off command's lock, design and bench checks on the changed RTL
with two jobs. The RTL lane adds the latency cases on the changed RTL
(``make eco-latency``) and the tie cases on the released RTL, which must
fail there (``make eco-defect``). The runs below are ``bash .ci/run`` on
clean clones with an empty ``HOME`` and ``THREADS=4`` for the flow, at a
lower priority beside a release run of the same commit: commit 0ca741e and
the release commit 1930aee, whose ECO script builds the clock branch after
placement.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit f52a5f8 (s)
     - Commit 0ca741e (s)
     - Commit 1930aee (s)
   * - chip_function
     - 1165
     - 1195
     - 1290
   * - eco_function
     - not run
     - 1181
     - 1216
   * - idle_power
     - 827
     - 763
     - 964
   * - part_function
     - 483
     - 468
     - 567
   * - eco_latency, latency
     - not run, 240
     - 279, 227
     - 318, 242
   * - mutant_proofs
     - 193
     - 171
     - 146
   * - eco_route, eco_equivalence
     - not run
     - 104, 16
     - 99, 23
   * - eco_defect
     - not run
     - 95
     - 109
   * - every other step
     - under 80 each
     - under 80 each
     - under 80 each
   * - Wall time
     - 1165
     - 1439
     - 1452

All 25 steps passed at both commits, in 24 minutes. The ECO's bench step
took as long as the chip's mutants, with two jobs beside them; what it
spends that time on was not examined.

.. code-block:: text

   === pass: eco_route (99 s)
   === pass: eco_equivalence (23 s)
   === pass: eco_function (1216 s)
   === pass: eco_latency (318 s)
   === pass: eco_defect (109 s)
   wall time: 1452 s
   failed steps: none
   25 passed, 0 failed
