ci-5: CI of release 1.2.1
=========================

``.ci/run`` ran on a clean clone of commit c062c7a with an empty ``HOME``,
as CI runs it, beside the release run of ffcedd2 (which differs from c062c7a
only in the hand-off constraints' writer, which CI does not run). It passed
22 of 22 steps in 5,528 s (92 min 8 s), within CI's limit of 180 minutes and
over its aim of 30.

.. code-block:: text

   pass: flow_part (65 s)
   pass: flow_chip (79 s)
   pass: flat_timing (38 s)
   pass: sample_spacing (29 s)
   pass: latency (380 s)
   pass: mutant_proofs (651 s)
   pass: idle_power (920 s)
   pass: part_function (928 s)
   pass: chip_function (5528 s)
   failed steps: none
   22 passed, 0 failed

The chip's function step sets the time. Its bench build compiles one
generated C++ file of 22 MB (``Vbench_ecd_chip_tb__1.cpp``), which took
about 45 minutes here with the release run's builds of the same file
beside it; release 1.2's took 22 minutes alone. The mutants follow on that
build. Every other step ended within 16 minutes of the start. The new step
``sample_spacing`` runs ``make sim-sample-spacing``. Its mutants reached 26
of 30 and 17 of 20, with the survivors of the release run.

A second run on a clean clone of fd266ca, alone on the machine, passed 22
of 22 steps in 4,798 s (80 min). Its chip bench build alone took 2,463 s,
where release 1.2's took 22 minutes, and the mutants followed.
