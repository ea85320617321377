CI in lanes
===========

Release 1.0's CI ran its 18 steps one after another in about 53 minutes.
The steps now run in three lanes side by side: the function checks of both
levels (the sign-off command's bench, mutants and coverage), the flow with
the checks of each routed level, and the RTL simulations and proofs. The
partition's checks start as soon as the partition is routed, beside the
chip's flow, and the chip's checks run in two lanes of their own. Every
step keeps its log and writes its result, and a step without a result
fails. Each run below is ``bash .ci/run`` on a clean clone with an empty
``HOME`` and ``THREADS=4`` for the flow.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit 3adc71c (s)
     - Commit f52a5f8 (s)
   * - chip_function
     - 1710 (4 jobs)
     - 1165 (8 jobs)
   * - idle_power
     - 894
     - 827
   * - part_function
     - 558
     - 483
   * - latency
     - 248
     - 240
   * - mutant_proofs
     - 6 (one proof)
     - 193 (four proofs)
   * - flow_part, flow_chip
     - 65, 89
     - 54, 71
   * - part_early, chip_early
     - 95, 66
     - 67, 63
   * - every other step
     - under 30 each
     - under 40 each
   * - Wall time
     - 1710
     - 1165

The chip's function checks are the longest step, and with four jobs they
set the whole run, so they now take eight. At commit f52a5f8 all 20 steps
passed in 19 minutes 25 seconds. The last own checks of the release run of
that commit (the hand-off constraints, the flat timing and the latency
cases, two to four cores) ran beside the first quarter hour of it, so the
figure is on the high side. The first run was made beside a full sign-off
run of the chip.
