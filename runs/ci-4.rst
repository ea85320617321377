CI of release 1.2
=================

Release 1.2 takes the ECO lane out of CI: the chip's flow from synthesis is
the flow lane's chip step, and its equivalence, bench, latency and mutant
proofs run on the main tree. CI now has 21 steps. The run is ``bash
.ci/run`` on a clean clone of the release commit e92fd9e with an empty
``HOME`` and ``THREADS=4`` for the flow, beside the release run of the same
commit, whose chip sign-off and own checks were then running with 12 jobs.

.. code-block:: text

   === pass: chip_function (3463 s)
   wall time: 3463 s
   failed steps: none
   21 passed, 0 failed

All 21 steps passed in 57 min 43 s. That is over the 30 minutes that CI
aims at: the machine carried the release run beside it, and a dry run of
commit abcef1a beside a full chip sign-off took 53 min 42 s as well. A run
alone was not made before the release was recorded.
