CI of release 1.1.1
===================

Release 1.1.1 adds one step to CI: the runner cases of the release's own
checks (``make check-own-release-cases``), in the RTL lane. The ECO lane now
builds the ECO with its scan chains, repeaters and pad joins, and the chip
bench on the changed RTL carries the choice scenario. The run is ``bash
.ci/run`` on a clean clone of the release commit 85b28c6 with an empty
``HOME`` and ``THREADS=4`` for the flow, beside the release run of the same
commit, whose chip sign-off was then in its equivalence, LVS and DRC checks.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit 1930aee (s)
     - Commit 85b28c6 (s)
   * - chip_function
     - 1290
     - 1239
   * - eco_function
     - 1216
     - 1389
   * - idle_power
     - 964
     - 764
   * - part_function
     - 567
     - 496
   * - eco_latency, latency
     - 318, 242
     - 287, 245
   * - eco_route, eco_equivalence
     - 99, 23
     - 110, 15
   * - mutant_proofs
     - 146
     - 126
   * - release_runner_cases
     - not run
     - 0
   * - wall time
     - 1452
     - 1669

All 26 steps passed in 27 min 49 s, under the 30 minutes that CI aims at.
The longest lane is the ECO's: the ECO through detailed routing, its
equivalence, then the sign-off bench on the changed RTL with two jobs, which
is 14% longer with the choice scenario and ran beside the release run.

.. code-block:: text

   === pass: eco_function (1389 s)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        20 of 20 items passed, 1389 s
   wall time: 1669 s
   failed steps: none
   26 passed, 0 failed
