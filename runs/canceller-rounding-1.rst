canceller-rounding-1: the update step's rounding at every step shift
=====================================================================

A one-line fault of the canceller passed every test that CI ran. In
``ecd_canceller`` the rounding of the update step, sym(g r, mu + 4), works
on ``ROUND_BITS`` = 16 + ``STEP_EXTRA`` bits. With the width cut to
16 - ``STEP_EXTRA`` the sum of the scaled reference and the rounding half
wraps once the shift is large. At ten taps (g = 3, ``STEP_EXTRA`` = 4) that
is 12 bits, and the step comes out wrong from mu = 7 on. At mu = 8 and up,
where every step rounds to zero, it becomes -1 for a negative reference,
so the coefficients walk where they should stand still.

Two things let it through. The canceller test ran at mu = 5 alone, and the
other partition tests that adapt run at mu = 5 or 6, below the shifts where
the width matters. And CI ran the partition testbench only at the built
tap count of two, where ``STEP_EXTRA`` is 0 and the fault changes nothing,
while ``make sim-taps`` ran only among the release's own checks.

The canceller test now goes on after its residual check and steps mu from
0 to 15. At each shift it runs 160 cycles of traffic at full rate (20
updates of every channel), drains, and reads every coefficient back
against the model. ``make sim-taps`` runs on the project's simulator and
counts the 16 shifts in the log of each tap count, and it takes the nine
counts in 4 seconds, where building the bench took about 5 minutes for
each count before. CI runs it, and runs two cases of ``make check-mutants``
beside it: the canceller test at ten taps on an unchanged copy, which must
pass, and on a copy with the short rounding, which must fail.

Canceller test on the short rounding, seed 1, 6.4 ns, on the project's
simulator. "Former" is the test of 60afae7.

.. list-table::
   :header-rows: 1

   * - Taps
     - Former test
     - New test
   * - 2
     - pass (``STEP_EXTRA`` = 0, so the width is unchanged)
     - pass, same reason
   * - 3, 6, 7
     - fail at a result in the first 4,500 cycles, at the reset mu of 8
     - fail, same result
   * - 4
     - pass
     - fail, coefficient 0x040 read back at mu = 14
   * - 5
     - pass
     - fail, coefficient 0x040 at mu = 10
   * - 8
     - pass
     - fail, coefficient 0x040 at mu = 12
   * - 9
     - pass
     - fail, a result at mu = 12
   * - 10
     - pass
     - fail, coefficient 0x046 at mu = 7

.. code-block:: text

   part_bench_round10: BENCH FAIL model mismatch: read of 0x046 at cycle 25397:
                       0xfffffed6 error 0, expected 0xfffffedc (cycle 25461)
   part_bench_good10:  [11] P_ID 0xecd1000a, CANCEL_TAPS 10 ... BENCH PASS

The same fault at ten taps failed in the same read when the bench was built
by Verilator, as the sign-off command builds it. On the unchanged RTL
``make sim-taps`` passes at every count from 2 to 10, with every
coefficient right at all 16 shifts and the residuals of the adapting part
as the specification's table gives them (0.259 at two taps, 0.142 to 0.160
from three). The canceller run grows from about
21,000 to about 30,000 cycles at ten taps.

``.ci/run`` on a clean clone of 6ebf2ca, with an empty HOME, passed all 25
steps in 1,001 s, the two new steps among them:

.. code-block:: text

   pass: canceller_taps (3 s)
   pass: canceller_taps_mutant (4 s)
   pass: part_function (840 s)

In the partition's function checks of that tree (`signoff run` with lock,
design, bench, mutants and coverage), bench, coverage and mutants passed,
with the survivors of run part-signoff-10 (29 and control 95).
