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

All 21 steps passed in 57 min 43 s, with the machine carrying the release
run beside it. A second run on commit 7e04c13, which holds the mended own
checks and the release's records, ran alone and passed all 21 steps in
48 min 21 s:

.. code-block:: text

   === pass: chip_function (2901 s)
   wall time: 2901 s
   failed steps: none
   21 passed, 0 failed

Both are over the 30 minutes that CI aims at, and under its limit of 180.
The chip's function step sets the time: its sign-off bench took 22
minutes, most of it in compiling one large generated file, and the mutants
followed on eight jobs, for 48 minutes in all. Release 1.1.1 ran the same
step in 21 minutes with its bench, before the relation's checks were added
to it. The other steps ended within 20 minutes of the start.
