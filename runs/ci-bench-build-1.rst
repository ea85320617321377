ci-bench-build-1: the chip bench's build and the landing's time limit
=====================================================================

The landing of c0aba2d did not finish within its 180 minutes. The step
that held it was the chip's function checks (`signoff run` with bench,
mutants and coverage on eight jobs), which had not ended when the limit
came. The partial sign-off run of the same tree shows why:

.. code-block:: text

   PASS  bench        20 of 20 items passed, 7329 s
           note: the runs took 56 s in all
   PASS  mutants      2 of 2 items passed, 15088 s

The runs themselves took under a minute. The simulator copies every task
of the chip testbench into its caller, so the bench's main process became
one C++ routine of 395,846 lines (27 MB). Its compile at `-O1` took two
hours on one core for the bench, and four for the mutant bench beside it.
Every other routine of the model compiled within minutes.

Each test of the dispatch and each scenario of the reference run now runs
in a fork of its own (dc6f77b), which the simulator builds as a routine of
its own. The largest test routine is then 27,840 lines, and the largest of
all 141,277 lines (the ADC feed process, unchanged). Every one of the 12
sign-off runs printed the same log as before, apart from the file paths in
the simulator's report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (c0aba2d)
     - After (dc6f77b)
   * - Largest C++ routine
     - 395,846 lines
     - 141,277 lines
   * - Bench build alone, 4 threads
     - 2 hours
     - 7 minutes
   * - Function checks, 6 jobs: bench, coverage, mutants
     - 7329 s, 7335 s, 15088 s
     - 551 s, 588 s, 1392 s (23 minutes in all)

The landing's own time with this change was not measured before the
landing. The partition's bench was not split, and its function checks took
25 minutes in the last landing's report.
